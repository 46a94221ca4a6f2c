Floorplan and clocking
======================

The data flow runs west to east. Samples enter on the west edge, pass the
sample-buffer macros, cross the engine, swap through the context macros at
the east end and leave through the output FIFO in the middle of the east
edge. We lay the block out in that order, as a
1.6:1 rectangle with the long side west to east, so that no wide bus has to
double back.

Figures that rest on Liberty values before real loads are known are marked as
estimates. Measured figures name their run. The layout of release 1.0 is
rel-279945c, the first routed layout of the RTL in which every ACS state
keeps its own copies of the loop registers (``runs/rel-f57e671.rst``). It
was placed, given clock trees and routed by a clean run of f57e671, and then,
with the ECO stage off, the routed ECO stage repaired it on the first
route's extraction and routed again only what it changed, and the last stage
mended what the reroutes left. Its sign-off misses only setup (-0.70 ns), and
the own clock check reads 0.627 ns of clk_adc skew over the flops at the
slow corner, more with the macro clock pins (Fuyuel-MLSD, section *Why it is
not signed off*). The repaired RTL has no routed layout yet. Many figures below are
from route-7, the layout of record before it (the retimed RTL of c2dba93,
placed as place-19 and taken through all three ECO stages; run record
*Place-19 to place-22*, sections *Route-7* and *ECO stages of route-7*), and
name it. The ECO stages were worked out on the frozen RTL, from route-6
through route-6e and route-6f to route-6l, the layout of record before
route-7.

Outline
-------

Starting utilization is 52%, counted as standard-cell area after scan
replacement plus macro area, over the core area.

- Macros: 10 x 685.49 x 219.77 um = 1.507 mm2.
- Standard cells: 0.838 mm2 after scan replacement, tie cells included, for
  58,446 instances at ``TRACKERS`` = 4 (synthesis of place-5). The plan
  assumed 0.70 mm2 for about 32,000 instances.
- Core area: (0.838 + 1.507) / 0.52 = 4.51 mm2.
- Core height: sqrt(4.51 / 1.6) = 1,678 um. Core width: 1.6 x 1,678 = 2,685 um.

The floorplan script rounds the sides to whole rows and sites. The last run
before the freeze (place-5) gave a core of 2,685.1 x 1,678.3 um. At RTL
freeze (027f1f3) the outline was fixed from the frozen netlist, 0.963 mm2 of
standard cells after scan replacement, and the limits hold it as the die
area (2,793.6 x 1,761.5 um die, 2,758.1 x 1,723.7 um core).

The ACS retime that followed (c2dba93) registers the branch terms and adds
1,048 flops. The floorplan therefore sizes the core for the freeze
netlist's cell area (``OUTLINE_CELL_AREA``, 2,469,086 um2 with the macros)
and not for the netlist at hand, so the outline stays as the limits hold it.
The retimed netlist starts at 53.8% in it (place-19) and ends at 60.7% on
route-7 after the ECO stages (own utilization check). The floorplan and
utilization checks hold the outline to 52% of the freeze netlist and report
the netlist's own figures.

Sample-buffer column
--------------------

The six sample-buffer macros form a column of three face-to-face pairs at the
west end, beside a 60 um strip for the input logic along the west edge. Every
macro pin is on its bottom edge in Metal2, so the lower macro of a pair is
placed ``MX`` and the upper one ``R0``. Both pin edges then face a 60 um channel
that holds the capture flops, the write registers and their hold delay cells.
Pairs stand back to back, 20 um apart.

- Halo 5 um on the pin side and 20 um on the other sides.
- Column: 3 x (2 x 219.77 + 60) + 2 x 20 = 1,539 um, or 1,579 um with the end
  halos, which leaves 99 um of the 1,678 um core height.
- Channel rows: (60 - 2 x 5) / 3.78 gives 13 rows, or 13 x 3.78 x 685.49 =
  33,700 um2 per channel.
- Channel contents per pair: about 140 flops (64 capture, about 76 write data,
  address and control) at 63.5 um2 and 110 to 200 delay cells, about
  11,000 um2 (estimate). A channel is then about a third full.
- The channels carry no placement blockage. Each capture flop is placed within
  50 um of its ``B_DOUT`` pin, to keep the pin load under its 0.064 pF limit.

The column stops fitting when the core is shorter than 1,579 um, which is a
core area of 1.6 x 1,579^2 = 3.99 mm2 and a cell area of 0.52 x 3.99 - 1.507 =
0.57 mm2, well below the 0.795 mm2 of the last synthesis. In that case we
shrink the channels to 44 um (8 rows, about 20,700 um2 and half full) and the
back-to-back gaps to 10 um. The column is then 1,471 um, 1,511 um with its halos, and fits down to
about 0.39 mm2 of cells.

Each channel opens west onto the input strip and east onto the engine band, so
write data enter and read data leave along the channel without crossing a
macro.

Channels of 100 um
~~~~~~~~~~~~~~~~~~

The 60 um channels did not route. In route-2, global routing overflowed 2,279
times, most of it at both mouths of the middle sample-buffer channel, and the
detailed route left 1,383 markers there. Every pin of a pair (372 per macro)
leaves through its channel, and the input pins, which place_pins had packed
at mid-height, sent their nets through the same channel. With 100 um
channels alone, global routing of the same netlist overflowed 438 times, all
still at the middle channel's mouths (run route-3a in the run table).

The channels are therefore 100 um wide (CHANNEL), in both columns, and the
input pins are spread evenly along the west edge over the height of the
column, so that their nets cross it straight east on Metal5 over the
macros. The cell area came in above the plan (0.95 mm2 after scan against
0.70 mm2), so the core is 1,716 um tall and the column of 3 x (2 x 219.77 +
100) + 2 x 20 = 1,659 um fits. The fallback of 44 um channels and 10 um gaps
stays for a core that is too short.

Context rows and engine band
----------------------------

The four context macros stand in two rows at the east end of the core, two
macros in each, flush with the north and south core edges and with the east
core edge. The north row is placed ``R0`` and the south row ``MX``, so both pin
edges face the engine between them. From west to east the north row holds the
phase and timing macro and the parameter macro, and the south row the path
metric macro and the survivor macro (MACROS_NORTH, MACROS_SOUTH).

- Each row is 2 x 685.49 um of macro with 40 um between the two, so its west
  macro starts at core x 1,346.5 um and its halo at 1,326.5 um.
- The pin edges are 1,723.68 - 2 x 219.77 = 1,284.1 um apart, 1,274 um
  between the 5 um pin-side halos. The ACS fence (727 um) and the tracker
  fence (507 um) fit between them side by side or above one another.
- The middle of the east edge, the 1,274 um between the rows, holds the
  output FIFO, the clk_pkt domain and the ``m_axis`` pins.
- Between the sample-buffer column and the rows the core is open from the
  south edge to the north edge, from x 783 um to x 1,344 um (die
  coordinates). The clock pins and the test pins enter there.

We chose this layout over the former east column because the column walled
the engine off from the east edge. In route-3 every net between the engine
and the output logic, and every cell that the placer put east or north of the
column, had to pass over a macro on Metal5 or through a channel mouth, and
global routing overflowed 2,736 times at the west mouth of the column's lower
channel. With rows, the output path runs straight east between them, and no
channel is left between context macros.

The engine fills the band from the sample-buffer column to the east edge, in
data-flow order: interpolator, trackers and branch metrics, ACS and
survivors, context swap. Its units are not fenced apart. The ACS loop loses
more to wire than to logic, so global placement runs twice. After the first
pass, the fan-in cone of the ACS path metric registers and their state
copies (``u_acs.pm_n`` and ``u_acs.pm_copy``, ``u_acs.pred_tracker_copy``)
is fenced into a square at the cone's centroid, sized for a density of 0.6
and kept inside the band between the rows, and the second pass places from
there. The fence is then removed, so repair and legalization move cells
freely. A fence takes a list of register patterns, each of which must match
a register.

With the state copies the ACS fence holds about 40,600 cells in 856 um. The
tracker update had a fence of its own beside it until place-27. That fence
stood east of the ACS fence, and the update read -0.78 to -1.05 ns in
detailed placement with it (place-24 to place-26), against -0.23 ns
without it (``runs/place-24.rst``). On the RTL before the copies, three other
changes to the fences read worse (``runs/place-19.rst``): the ACS cone
formed first (place-22), the ACS fence cut into one box per trellis state
(place-20 and place-21), and the branch term registers, which stand west of
the ACS fence, fenced with it (place-23).

The timing-driven repair inside the fenced pass stopped once with
RSZ-2008 (wire step options empty) while it rebuffered the inverter of
``acs_valid``, whose buffer tree reaches into the fence and out of it. For
that pass, every register output whose buffer and inverter tree reaches more
than 40 sinks keeps the tree that the first pass built (about 2,170 nets),
and detailed placement repairs these trees.

Track budget
~~~~~~~~~~~~

Signals use Metal2 to Metal5. The tracks follow the cells' grid: 0.48 um on
the vertical layers (Metal2, Metal4) and 0.42 um on the horizontal ones
(Metal3, Metal5). The core grid leaves these layers free outside the macros,
because it uses only the Metal1 rails and TopMetal1 and TopMetal2. Over each
macro the Metal5 straps (2.0 um every 25.2 um) take about 10% of Metal5, and
the macro obstructions take Metal1 to Metal4. Global routing derates the
layers (Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15), so the usable share
is 35%, 50%, 85% and 85%. The net counts below are from the netlist. Each
macro has about 90 working nets (address, data in and out, clock and
enables). Its other pins are tied.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - passage
     - nets that must pass
     - usable tracks
     - use
   * - east mouth of a sample-buffer channel (100 um)
     - 64 captured read bits, read address and enables, about 80
     - Metal3 119, Metal5 202
     - about 25%
   * - west mouth of a sample-buffer channel
     - write data, address and enables of the pair, about 50
     - Metal3 119, Metal5 202
     - about 16%
   * - over the sample-buffer column (1,659 um)
     - input pins to the engine and the configuration path, about 100
     - Metal5 about 3,400
     - about 3%
   * - open span, north to south (561 um)
     - clock trunks and test pins, about 40
     - Metal2 409, Metal4 994
     - about 3%
   * - engine band west to east (1,274 um)
     - sample-buffer read data, interpolator and configuration, about 400
     - Metal3 1,517, Metal5 2,578
     - about 10%
   * - pin edge of a context macro (685 um)
     - about 90 working nets, plus the tie cells of the other pins
     - Metal2 500, Metal4 1,214
     - about 6%
   * - east edge between the rows
     - 30 pins
     - Metal3 1,517
     - under 2%

No passage in this table is near full. Congestion can therefore only come from
local cell density, inside the fences or along the macro pin edges, and that
is judged at global route. In route-4 all 216 overflows were inside the ACS
fence, with Metal2 and Metal3 derated to 35% and 50% of their tracks. With
60% and 70% left (route-4a) the same placement routed with none, so these are
the flow's adjustments (GRT_ADJUSTMENTS).

Distances and read budget
~~~~~~~~~~~~~~~~~~~~~~~~~

Every context read is captured by a flop in the first rows in front of its
pin, because a read ends 6.60 ns after the clock at the slow corner and
leaves 0.84 ns, plus the 0.3 ns lead of the macro clock. The live registers
then take the captured word one cycle later, with a whole period for wire.
The live registers sit where placement puts their loops: the ACS metric
registers in the ACS fence, above the path metric macro, and the tracker
registers in the tracker fence. From the north pin edge (y 1,517 um) to the
tracker fence the distance is up to about 900 um, and from the south pin edge
to the far side of the ACS fence about 730 um. At the slow corner a buffered
wire takes about 0.1 ns per 100 um (estimate), so up to 1 ns of the 7.2 ns
left after clock-to-Q, setup and uncertainty. Writes go the other way, from
the live registers to the pins, with the same budget and the hold delays
that the pins need.

Fence sizes
~~~~~~~~~~~

The ACS cone holds about 33,600 cells of 317,000 um2, which gives a square of
727 um at a density of 0.6. The tracker cone holds about 14,600 cells of
154,000 um2 (507 um). At 0.7 (route-3d) placed timing was better, but global
routing overflowed inside the fences. At 0.6 a side of 727 um offers about
1,700 horizontal and 1,500 vertical tracks on each layer, and the fence is
placed away from the macro pin edges so that the capture rows stay free.

- Macros are placed as ``R0`` or ``MX`` only, never rotated.
- Signals cross a macro on Metal5 only, because the macro obstructions cover
  Metal1 to Metal4.

Pins and layers
---------------

====== ==========================================================================
edge   pins
====== ==========================================================================
west   ``s_axis_*``, ``rst_adc_n``, ``rst_core_n``, evenly spaced over the
       height of the sample-buffer column
east   ``m_axis_*``, ``clk_pkt``, ``rst_pkt_n``, between the context rows
north  ``clk_adc`` and ``clk_core``, 20 um apart, 40 um west of the north
       row's halo, in the open span
south  ``clk_scan`` below ``clk_core``, and ``test_mode``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]`` west of it in the open span
====== ==========================================================================

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only, and
the signal pins stay on the signal layers.

Power grid
----------

- Metal1 follow-pin rails on every row.
- TopMetal1 vertical straps and TopMetal2 horizontal straps over the core.
- A core ring on TopMetal1 and TopMetal2, with the supply pins on TopMetal2.
- Over each macro a grid of horizontal Metal5 straps crosses the macro's
  vertical Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and is joined to
  TopMetal1.

TopMetal2 lines that are wider than 5 um and run side by side for more than
50 um must be 5 um apart (TM2.bR). Straps and ring lines run the whole core, so
every TopMetal2 line is either 5 um wide at most or kept 5 um from its
neighbours. The static IR drop must stay within 3% of the supply on each rail,
which is 36 mV at 1.20 V and 32 mV at the slow corner's 1.08 V.

The rails reach TopMetal1 through via stacks where the straps cross them.
pdngen trims those stacks by each macro's halo, and the floorplan keeps the
halo in the master's frame (5 um on the pin edge, 20 um on the others). Over
the mirrored south context row the trimming reached 20 um beyond the pin
edge, where the rows start at 5 um, so the four rows above the row's pin edge
had no stack east of x = 1,344 um and were fed only from their west ends.
That was route-5's 9.5% drop on VSS and 8.2% on VDD (sign-off's IR check; the
drop rose steadily along those rails from x = 1,100 um to the east edge). The
grid is now built with the halos set to zero, which adds the stacks (15 VSS
stacks east of x = 1,300 um and below y = 258 um before, 215 after, trial pd1
on route-4's floorplan); rows never enter a halo, since the floorplan cuts
them there.
On route-6, the first layout with this grid, sign-off reads 0.25% on VSS and
0.17% on VDD, and on route-7 0.16% and 0.18%.

Clock trees
-----------

Each functional clock is driven from its root mux (``u_clk_adc_mux``,
``u_clk_core_mux``, ``u_clk_pkt_mux``). clk_adc and clk_core enter side by
side in the open span on the north edge, clk_scan on the south edge below
them. ``flow/cts.tcl`` builds the trees in this order:

- The SRAM clock pins are taken off the roots, so that the tree builder
  balances the registers alone.
- Each root mux moves to the centroid of its sinks (clear of the macro
  halos), and each clock gets a tree of its own with leaf clusters of at most
  8 (the kit's fanout limit).
- A tree buffer whose loads see more than the slew target (CTS_SLEW_TARGET,
  0.12 ns at the slow corner) gets a twin beside it on the same input net,
  and its loads are split between the two, so every branch keeps its depth.
  The tree builder ignores the macros, and its buffers that land on one are
  legalized beside it, far from their loads; this is what left route-5 with
  295 ps of clock slew at typical.
- Each clock port reaches its mux through a buffered feed, and clk_scan
  reaches all three muxes through feeds of their own, so that the shift
  trees can be balanced at the mux inputs.
- Leaf buffers whose registers arrive more than CTS_SKEW_TARGET (0.25 ns)
  ahead of their domain's latest register get buffers at their inputs.
- Each SRAM clock pin hangs on an ancestor net of its nearest register leaf
  through a short buffer chain. The read ports' B_CLK aims at CTS_MACRO_LEAD
  (0.3 ns) ahead of the registers, for the read paths. The write ports'
  A_CLK aims at the registers (CTS_MACRO_WRITE_LEAD, 0 ns), since a write
  gains nothing from an early clock, and led A_CLK pins took the clk_adc
  skew over every sink to 0.730 ns on rel-10c7d21 (0.482 ns on
  rel-4655820).
- The earlier of clk_adc and clk_core is padded on its own port feed until
  their register means agree.
- The exchange flops (both ends of every flop-to-flop path between clk_adc
  and clk_core, found as the own clock check finds them) are balanced as a
  group: each leaf whose earliest exchange flop arrives more than
  CTS_EXCHANGE_TARGET (0.2 ns) before the latest one gets buffers at its
  input. The register means alone do not bound that spread.
- The five flops of the output FIFO's Gray write pointer hang on a branch of
  their own, from the ancestor net whose arrival comes nearest to
  CTS_WRITE_POINTER_LEAD (0.3 ns) ahead of the clk_core register mean. They
  launch only into the first stages of their clk_pkt synchronizers, so the
  lead comes off the output crossing, and their own inputs come from a short
  increment with most of the period to spare.
- Each shift tree is padded on its clk_scan feed, which only shift mode
  uses.
- Setup and hold are repaired with the built trees. Shift-mode hold is
  repaired in a session of its own on the shift constraints, with the nets
  into setup-critical endpoints (less than 1.0 ns of functional slack) kept
  out of it.

The targets:

- The trees share no cells, so OCV takes no common-path credit between them.
- Insertion is at most 3.0 ns for every clock, in both modes and at every
  corner.
- Skew is at most 0.6 ns over every clock sink of a tree, the macro clock
  pins among them, and between clk_adc and clk_core over the launching and
  capturing flops of the exchange paths. With 5% OCV on each side, 3.0 ns of insertion costs
  0.1 x 3.0 = 0.30 ns, so the built skew between the two trees there must stay
  under 0.30 ns.
- Clock slew at most 150 ps at typical at every clock pin (sign-off's limit).
- Macro clock pins are tapped up to about 0.3 ns ahead of the register leaves
  of their domain. That gives the read path the lead and takes it off every
  macro input hold requirement (0.85 ns on ``ADDR`` and 1.03 ns on ``DIN`` at
  the slow corner). It also widens the skew over all sinks past 0.6 ns, which
  the tables below, taken over the flops alone, do not show.

Measured on route-6 (the tree script above) by the own clock check on
sign-off's extracted parasitics, with route-5 (the former script, no slew
target, no feed balancing) at the slow corner for comparison:

================================== ======== ======== ======== ========= =======
figure (ns)                        slow     typical  fast     route-5   limit
================================== ======== ======== ======== ========= =======
clk_core insertion, max            2.36     1.55     1.10     2.31      3.0
clk_core skew                      0.46     0.32     0.25     0.59      0.6
clk_adc skew                       0.36     0.25     0.19     0.39      0.6
clk_pkt skew                       0.04     0.03     0.03     0.05      0.6
clk_adc/clk_core exchange skew     0.48     0.35     0.28     0.75      0.6
clk_scan insertion, max (shift)    2.59     1.72     1.23     2.82      3.0
clk_scan skew (shift)              0.65     0.48     0.38     0.84      0.6
exchange skew (shift)              0.65     0.48     0.38     0.77      0.6
================================== ======== ======== ======== ========= =======

Sign-off's clock checks pass on route-6, clock slew at typical included
(route-5: 295 ps on 7 pins). The clk_scan skew and the shift-mode exchange
skew at the slow corner are still over the limit by 46 ps; the tree stage
read 0.305 ns for them on placement parasitics, and the growth after routing
has not been traced.

The ECO stage routes the clock nets again with the rest. On route-6e the
own check reads clk_core skew 0.48, 0.35 and 0.27 ns, the exchange skew
0.48, 0.37 and 0.30 ns, clk_scan skew 0.657, 0.507 and 0.411 ns (slow,
typical, fast) and insertion at most 2.60 ns. Sign-off's clock slew check
fails there at one register, ``u_sbuf.capture[48]_reg``, with 161.9 ps at
typical in both modes.

On route-6f the shift-mode skew missed: clk_scan skew and the shift-mode
exchange skew read 0.632 ns at the slow corner. At the exchange flops,
shift mode added 0.242 ns to the clk_core tree's latest arrival and
0.069 ns to the clk_adc tree's earliest, against func, because after
routing the clk_scan feeds of the two roots no longer matched. The routed
ECO's shift round now pads the clk_scan feeds on the extraction (section
*Repairs after routing*): on route-6e's routed result it put one
``sg13g2_dlygate4sd1_1`` on the clk_adc feed, and the spread of the
registers' late arrivals fell from 0.657 to 0.484 ns at the slow corner.

On route-6l the shift-mode skew passed (clk_scan 0.45 ns and the exchange
skew 0.44 ns at the slow corner), and sign-off's clock checks passed with
clock slew at typical included. The register that had failed the slew
limit on route-6e and route-6f (``u_sbuf.capture[48]_reg``, at the end of a
500 um leaf net) was moved there by the routed ECO onto a leaf net whose
buffer stands 85 um away.

On route-7 the own clock check, on sign-off's extraction, reads:

================================== ======== ======== ======== =========
figure (ns)                        slow     typical  fast     limit
================================== ======== ======== ======== =========
clk_core insertion, max            2.28     1.50     1.06     3.0
clk_core skew                      0.39     0.28     0.21     0.6
clk_adc skew                       0.36     0.26     0.20     0.6
clk_pkt skew                       0.03     0.02     0.01     0.6
clk_adc/clk_core exchange skew     0.37     0.26     0.19     0.6
clk_scan insertion, max (shift)    2.49     1.63     1.15     3.0
clk_scan skew (shift)              0.43     0.29     0.21     0.6
exchange skew (shift)              0.40     0.27     0.19     0.6
================================== ======== ======== ======== =========

Sign-off's clock checks pass there too, with clock slew at most 73 ps at
typical (``u_sbuf.u_ram_0_even.a_din[7]_reg``). The routed ECO moved no
register clock pin for slew. Its shift round put one ``sg13g2_buf_2`` on
the clk_scan feed of the clk_adc root, and the spread of the late
shift-mode arrivals went from 0.442 to 0.429 ns at the slow corner on the
flow's extraction.

Scan
----

Every flop except the synchronizer first stages is replaced by a scan flop.
The 16 chains are stitched by location after global placement.

- Lengths within 5% of each other. The placement of route-7 (place-19) has
  5,880 scan flops in 16 chains of 367 or 368, with 2 lockup latches.
- Each chain stays within one clock tree as far as the lengths allow. The
  clk_adc and clk_pkt domains hold a few hundred flops each (estimate), so
  only a few links change tree.
- Where a chain changes tree it gets a lockup latch (``sg13g2_dllrq_1``,
  clocked by the launching tree, ``RESET_B`` tied high), because in shift mode
  the three trees carry clk_scan from separate roots.
- No chain ends on a synchronizer first stage.

Repairs after routing
---------------------

The flow has three stages of repairs after the detailed route: the ECO
stage, the routed ECO stage and the last stage. The ECO stage is off since
279945c (``ECO_STAGE = 0``), and the routed ECO stage starts from the first
route. On the clean run of f57e671 the ECO stage's repair took the first
route's extraction from -0.672 to -0.527 ns, but its whole-design reroute
ended at -0.787 ns, with chains of 9 to 16 of its rebuffer cells on the
worst paths, and the layout finished at -0.791 ns. The routed ECO alone on
the same first route finished at -0.701 ns (``runs/rel-f57e671.rst``). The
ECO stage stays in the flow, as described below, for layouts whose first
route leaves more to repair than the routed rounds can take.

With ``ECO_STAGE = 1``, hold, slew, capacitance and antennas are repaired
once the design is routed (``flow/eco_shift.tcl``, ``flow/eco.tcl``). The
shift-mode hold pass runs in a session of its own on placement estimates.
The functional pass then works from the routed wires:

- The antenna check reads the routed nets, and each gate over the ratio gets
  a diode beside it, legalized before anything else.
- The routed database is extracted at the corners' capacitance scales, as in
  the finish, so the repairs start from sign-off's own slack. Nets that a
  repair changes are estimated from their Steiner length times 1.25.
- ``repair_design`` with a 20% slew and capacitance margin, since the
  changed nets are routed only later, then setup repair (20 passes over 10%
  of the endpoints) and hold repair with a 0.06 ns margin at the fast corner.
- Every signal wire is removed and the whole design is routed again, first
  globally with the guide adjustments and no share of timing-critical nets,
  then in detail.

We route everything again because the detailed router does so anyway: on
route-6 an ECO route of a few hundred changed nets began with track
assignment of every guide, and the guides that an incremental global route
patched crossed the metric macro on Metal4, where the router stopped at 82
shorts with the macro's supply pins. The tries that led to this form are in
``runs/route-6e.rst``.

The whole reroute breaks some of what the repairs met, because they were
judged on the old wires. A routed ECO stage follows (``make eco-routed``,
``5_4_eco.odb``), which changes only what it must and keeps every other
wire:

- Each round's extraction runs in a session of its own
  (``flow/eco_extract.tcl``) and the round reads its SPEF: a database written
  after ``extract_parasitics`` has lost the router's patches, and the
  detailed router then stops on the wires left (DRT-1010).
- The shift round (``flow/eco_routed_shift.tcl``). Each root mux's clk_scan
  feed takes the delay cells that make the registers' late arrivals in
  shift mode spread least at the slow corner (only shift mode uses these
  feeds), and then shift-mode hold is repaired on the extracted wires at a
  0.05 ns margin.
- The functional round (``flow/eco_routed.tcl``): a buffer in front of each
  macro input pin over 0.45 ns of extracted slew at the slow corner (the
  sample buffer's write data run round the macro column, far longer than
  the Steiner estimate that ``repair_design`` rebuffers on), with every pin
  chosen before any buffer goes in; each register clock pin over 0.17 ns of
  slew moved to the nearest leaf net of its tree with room; ``repair_design``
  at a 20% margin; the next stronger cell for a driver still over its
  capacitance limit; functional hold at a 0.05 ns margin.
- The changed cells are legalized with every other cell locked, and the
  nets they touch lose their wires. The guides of every other net are saved,
  the whole design is routed globally as in the first pass, and the saved
  guides are put back, so only the nets without wires take new guides. The
  detailed router then stays close to the old routes: on route-6f it went
  from 3,050 violations to none in four passes, and setup moved from -2.542
  to -2.550 ns.
- Diode rounds in a session of their own (``flow/eco_routed_antenna.tcl``),
  each ``repair_antennas -allow_congestion`` and another detailed route,
  until no net is over the ratio or four rounds have run. Each reroute
  leaves a few nets over again: 125, 4, 2 and then none on route-6k.

The incremental global route did not serve here: started ahead of the
repairs it stopped the resizer, and started after them it kept the old
guides of the changed nets, so that a rerouted write-data net crossed a
macro on Metal4 and shorted with its supply pins.

A last stage (``make eco-last``, ``flow/eco_last.tcl``, ``5_5_eco.odb``)
reads the extraction of the routed ECO's result and mends what is left in
place. The routed round judges its changed nets on estimates, and its
detailed route moves a few wires: on route-6i and route-6k the hold repair
had left every endpoint at +0.024 and +0.055 ns or more, and sign-off read
-0.010 ns at the fast corner at ``u_sbuf.u_ram_2_odd`` ``B_ADDR[0]``, whose
clock pin arrives through a 181 fF net with 0.068 ns of wire delay (which
wire changed was not traced). Each functional hold endpoint under 0.02 ns with more than 1 ns of
setup slack gets a delay cell at its pin. A scan data input still over the
antenna ratio gets buffers along its link, one per 150 um: on route-6i two
links of 307 and 414 um kept their diodes joined to the net only above
Metal2, and read 246 and 303 against 200 there. One detailed route follows.

The routed rounds do not repair setup, so the last stage then sizes the
cells of the failing paths in place (``repair_timing -setup`` with buffering,
cloning, buffer removal and pin swaps off). The resizer's cell swaps crash
in the global router's callback unless an incremental global route is open,
so the sizing runs inside ``global_route -start_incremental`` and
``-end_incremental``. On rel-4655820 it sized 603 cells, the reroute of
their 1,588 nets left 4 over the antenna ratio, and one round of the routed
ECO's diode repair cleared them. Setup went from -0.65 ns after the routed
round to -0.31 ns (``runs/rel-4655820.rst``). On rel-3b530cc, the RTL with
the tracker mend, it sized 980 cells and took TNS from -411.9 to -180.8 ns,
but the worst path stayed at -1.05 ns (``runs/rel-3b530cc.rst``).

Last, every cell output whose net reaches its Liberty capacitance limit
less 2% at the slow corner gets the next stronger cell of its kind. On the
clean run of f57e671 the routed round had upsized the one driver over its
limit, and its diode rounds then left a 525 um scan link from
``u_sbuf.u_ram_0_even.b_addr[4]_reg`` at 0.3011 pF against 0.30, which
sign-off read as 301.1 fF. The limits are read from the slow Liberty files.
The driver of any SRAM input over 0.58 ns of slew at the slow corner also
gets the next stronger cell, against the views' 0.5952 ns. On rel-10c7d21 the
routed round's reroute had left ``u_sbuf.u_ram_1_odd`` A_DIN[11] at 0.610 ns
(``runs/rel-10c7d21.rst``).

Its runs are in ``runs/route-6f.rst``, ``runs/route-6i.rst`` and ``runs/rel-4655820.rst``.

Budgets
-------

Setup figures are for the slow corner (1.08 V, 125 C) with 5% OCV. The
clock-to-Q, setup and macro figures come from the kit's slow-corner Liberty at
typical loads.

.. list-table::
   :header-rows: 1
   :widths: 20 50 18 12

   * - item
     - derivation
     - budget
     - basis
   * - ACS loop logic
     - (8.333 - 0.25 uncertainty - 0.36 setup) / 1.05 - 0.49 clock-to-Q
     - about 6.9 ns
     - estimate
   * - macro read margin
     - 8.333 - (6.60 x 1.05 + 0.31 setup + 0.25 uncertainty) = 0.84 ns, plus
       0.3 ns from the early macro clock
     - 1.14 ns for wire and skew
     - estimate
   * - channel fill
     - 11,000 / 33,700 um2
     - about 33%
     - estimate
   * - macro hold delays
     - about 550 driven pins, one ``dlygate4sd3_1`` (16.3 um2) each, and a
       second cell on the 320 ``DIN`` pins if needed
     - 9,000 to 15,000 um2
     - estimate
   * - scan shift hold delays
     - a quarter of 4,306 links, one ``dlygate4sd1_1`` (14.5 um2) each
     - 15,600 um2
     - estimate
   * - cross-domain hold delays
     - about 100 clk_adc/clk_core bits, one or two cells each
     - 1,600 to 3,300 um2
     - estimate
   * - hold-fix total
     - sum of the three classes, against 8% of 0.851 mm2 = 68,000 um2
     - 26,000 to 34,000 um2
     - estimate
   * - clock insertion
     - every clock, mode and corner
     - 3.0 ns max
     - requirement
   * - clock skew
     - within a tree, and clk_adc to clk_core at the exchange flops
     - 0.6 ns max
     - requirement
   * - instances
     - planned 32,000, trial synthesis 62,359 at ``TRACKERS`` = 8 and 55,496
       at 4
     - ``TRACKERS`` = 4
     - synthesis

The ACS loop is one select of a registered state label, one adder, one of the
28 parallel comparators and one AND-OR select. The path metrics are modulo
numbers, so the loop has no normalization subtract. The hold-fix total leaves
34,000 to 42,000 um2 of the 8% budget.

Hold-fix cells measured on route-7 (own hold-fix check, fast corner,
sign-off's SPEF), after the clock-tree repairs, both passes of the first
ECO stage, the routed ECO stage and the last stage. Hold passes there in
both modes at every corner. The three delay cells that pad clock feeds (on
the clk_adc port feed and on the clk_scan feeds of the clk_adc and clk_pkt
roots) are clock-tree cells and not counted here.

============== ====== ========== ============ ================================
class          count  area (um2) share of std reason
============== ====== ========== ============ ================================
macro          369    6,020.3    0.44%
scan shift     5      81.6       0.01%
cross-domain   0      0.0        0.00%
other          77     1,257.4    0.09%        input port to a clk_adc register
other          1      16.3       0.00%        input port to a register in
                                              shift mode (``rst_pkt_n``)
other          98     1,600.3    0.12%        register to a clk_pkt output
                                              port (the 0.5 ns external hold
                                              of ``m_axis``)
other          9      147.0      0.01%        register to register in shift
                                              mode, ending at a data pin, not
                                              a scan input
total          559    9,123.0    0.66%        budget under 8% of
                                              1,379,947 um2
============== ====== ========== ============ ================================

route-6l had 514 cells (8,390.0 um2, 0.65%), route-6f 513 (8,377.3 um2),
route-6e 507 (8,279.3 um2, 0.65%), route-6, without the ECO stages, 439
(7,168.9 um2, 0.56%).

At the last placement (place-5) the slow-corner setup WNS was -6.65 ns
against the target of -0.42 ns (5% of the period). The worst paths run through
the ACS state and path metrics, from the decisions to the tracker update, around
the timing loop of the interpolator, and from the slot counter to the context
store data.
