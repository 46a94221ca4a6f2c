Integration notes
=================

``mlsd`` is one flat hard block. It sits between the channelizer on its west
edge and the packet assembler on its east edge, and it needs four clocks,
three resets and one supply pair from the chip. Every clock tree, reset
synchronizer and scan chain is inside the block, so the chip drives the pins
and sees the block through the views listed under *Hand-off views*. The ports,
fields and budgets are tabled in the Fuyuel-MLSD interface.

Figures that depend on the layout are from rel-279945c, the layout of
release 1.0 (commit 279945c, the RTL with per-state copies of the ACS loop
registers). Its final netlist passes sign-off's RTL comparison against that
RTL. It is not signed off: it misses setup at the slow corner by 0.70 ns, and
the clk_adc skew at the slow corner is 0.627 ns against 0.6 ns (figures in
Fuyuel-MLSD, section *Why it is not signed off*). Its views were written by
``make handoff`` within its ``make signoff`` run, and excerpts of the reports
are in ``runs/rel-279945c/handoff/``. Other figures are taken from the Fuyuel-MLSD
specification or the floorplan and clocking notes, or name the run that gave
them.

Clocks
------

========== ========= ============ ======================================================
clock      period    source       what the chip must provide
========== ========= ============ ======================================================
clk_core   8.333 ns  chip clock   120 MHz, the engine and the write side of the output
                                  FIFO
clk_adc    25.000 ns chip clock   40 MHz, from the same source as clk_core at 1:3,
                                  rising edges aligned at the block's pins
clk_pkt    20.000 ns host side    50 MHz, with no relation to the other two
clk_scan   40.000 ns test pins    25 MHz, used only with ``test_mode`` high
========== ========= ============ ======================================================

- Paths between clk_adc and clk_core are timed as ordinary synchronous paths,
  and the block balances the two trees at the flops that exchange data. Any
  skew that the chip adds between the clk_adc and clk_core pins comes out of
  the 0.6 ns skew budget at those flops, so the two pins should be fed from one
  point.
- clk_pkt meets clk_core only in the output FIFO. Each crossing path is held to
  8.333 ns inside the block, and hold is not checked across it.
- The clocks must run while the resets are asserted, because most flops are
  reset on clock edges.

Insertion at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock pin drives its own tree through a root mux, and the trees share no
cells. The chip sees each tree as a latency from its pin to the register clock
pins. That insertion is held to 3.0 ns for every clock, in both modes and at
every corner, to match the channelizer's, and the skew to 0.6 ns over every
clock sink of a tree, the SRAM clock pins among them. The tree leads the SRAM
clock pins by about 0.3 ns for their read paths, and the skew is not met
(README, *Targets and results*). On rel-279945c at the slow corner the
clk_adc macros run 0.26 to 0.33 ns ahead of the mean flop of their domain,
and the clk_core macros 0.28 to 0.40 ns ahead (own clock check).

The mean in the table is taken over the flops of the clock, each midway
between its early and late arrival. It is the reference from which the port
budgets below count.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - clock
     - mode
     - insertion at the flops, min / mean / max
     - skew at the flops
   * - clk_core
     - func
     - slow 1.814 / 2.091 / 2.337, typ 1.164 / 1.341 / 1.533, fast 0.804 / 0.926 / 1.086
     - 0.322, 0.241, 0.194
   * - clk_adc
     - func
     - slow 1.850 / 2.213 / 2.682, typ 1.173 / 1.416 / 1.779, fast 0.800 / 0.974 / 1.263
     - 0.627 (over 0.6), 0.477, 0.376
   * - clk_pkt
     - func
     - slow 0.832 / 0.907 / 0.996, typ 0.531 / 0.588 / 0.651, fast 0.364 / 0.410 / 0.458
     - 0.070, 0.061, 0.053
   * - clk_scan
     - shift
     - slow 1.847 / 2.138 / 2.678, typ 1.166 / 1.368 / 1.772, fast 0.798 / 0.947 / 1.260
     - 0.627 (over 0.6), 0.477, 0.376

Figures in ns, from rel-279945c's hand-off timing reports
(build/flow/handoff/timing/MODE_CORNER.txt, keys
insertion_CLOCK_flops_min_ns, _mean_ns, _max_ns and _skew_ns; excerpts in
``runs/rel-279945c/handoff/``). The latest clk_adc leaves are the sample
buffer's write-data registers at its first macro pair
(``u_sbuf.u_ram_0_even.a_din[13]``, 2.682 ns at the slow corner). The macro clock pins have the same keys with
``macros`` in place of ``flops``.

Port timing at the pins
-----------------------

The port budgets count from the mean clock arrival at the port registers,
which is the mean insertion ``L`` of the clock from the table above. At the
pins the chip therefore sees each budget moved by ``L`` of its clock. The handed
SDC states each delay against a reference register near that mean, so a timer
that reads it applies ``L`` at every corner by itself.

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - ports
     - clock
     - budget from the mean arrival
     - at the block's pins, after the clock edge at its clock pin
   * - ``s_axis_*`` inputs
     - clk_adc
     - input delay 11.0 ns max, 1.0 ns min
     - data stable by L + 11.0 ns, and changing no earlier than L + 1.0 ns
   * - ``s_axis_tready``
     - clk_adc
     - output delay 12.0 ns max, 0 ns min
     - valid by L + 13.0 ns after its launch edge, held until L
   * - ``m_axis_*`` outputs
     - clk_pkt
     - output delay 9.0 ns max, external hold 0.5 ns
     - valid by L + 11.0 ns after its launch edge, held until L + 0.5 ns
   * - ``m_axis_tready``
     - clk_pkt
     - input delay 9.0 ns max, 0 ns min
     - stable by L + 9.0 ns, and changing no earlier than L
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out`` in func
     - clk_core
     - 2.083 ns max, 0 ns min (25% of the period)
     - as the inputs and outputs above, with L of clk_core
   * - every port in shift
     - clk_scan
     - 10.0 ns max, 0 ns min (25% of the period)
     - as above, with L of clk_scan
   * - ``rst_adc_n``, ``rst_core_n``, ``rst_pkt_n``
     - none
     - asynchronous
     - no input delay, see *Resets*

Every port is timed with a ``sg13g2_buf_4`` driver and a 10 fF load. The
worst port slacks of rel-279945c (keys setup_wns_ns_in2reg, hold_wns_ns_in2reg,
setup_wns_ns_reg2out and hold_wns_ns_reg2out of the hand-off timing
reports), in ns:

====== ======= =============== ============== ================ ===============
mode   corner  in2reg setup    in2reg hold    reg2out setup    reg2out hold
====== ======= =============== ============== ================ ===============
func   slow    2.631           0.430          3.325            0.863
func   typ     3.950           0.186          4.449            0.380
func   fast    4.680           0.069          5.086            0.050
shift  slow    18.562          0.340          25.824           0.859
shift  typ     22.566          0.131          27.074           0.489
shift  fast    24.872          0.019          27.786           0.289
====== ======= =============== ============== ================ ===============

Resets
------

``rst_adc_n``, ``rst_core_n`` and ``rst_pkt_n`` are active low and may be
asserted and released in any order. At power-up we expect all three to be
asserted together and released once the clocks are stable.

============ ============================ =============== ==========================
reset        domain                       minimum length  cycles in that time
============ ============================ =============== ==========================
rst_adc_n    input side (clk_adc)         100 ns          4 clk_adc
rst_core_n   engine and context           100 ns          12 clk_core
             (clk_core, taken on clk_adc
             as well)
rst_pkt_n    output side (clk_pkt)        100 ns          5 clk_pkt
============ ============================ =============== ==========================

- Each reset must stay low for its minimum length with its clocks running.
  That covers both synchronizers of the reset and its crossing into the other
  domains.
- After ``rst_core_n`` rises the core clears its context for 480 core cycles
  (4 us). ``s_axis_tready`` stays low for that time and the channelizer holds
  its beat, as AXI4-Stream requires.
- The input then accepts and discards beats until the next frame start, and
  the engine starts on that frame. The first blocks sent are flagged.
- A reset of one domain alone is allowed at any time. What each does at the
  ports is given in the Fuyuel-MLSD interface, section *Resets at the ports*.
- Inside the block each reset pin reaches its synchronizers within 8.333 ns.
  Hold is not checked on the reset pins, because they are asynchronous.

Latency
-------

Each block leaves a fixed number of core cycles after its last sample enters.
That number is ``LATENCY_CYCLES``, a constant set by the RTL. It is
``ENGINE_OFFSET`` + 3,861 cycles, which is 3,888 cycles (32.4 us) with
``ENGINE_OFFSET`` at 27, as the workload run measures, with no spread between
blocks. It is the same for every channel, rate and packet, and the
specification limits it to 6,000 cycles.
The output crossing adds three clk_pkt cycles (60 ns) in zero-delay
simulation. On the layout a beat can take up to the write pointer's delay
into its first synchronizer stage beyond that, 2.54 ns at the slow corner,
1.60 ns typical and 1.09 ns fast on rel-10c7d21 (own clock check).

The fixed part is removed downstream by subtracting 3,888 x 8.333 ns from the
arrival time of the first beat of a block. The residue is the crossing, 0 to
about 63 ns. The block index in ``m_axis_tuser`` counts input frames, so a block can
also be tied to the input frame that carried its samples.

The latency stays constant only while ``m_axis_tready`` is high. The assembler
must keep it high. The output FIFO holds 16 beats, about five blocks, so a stall
delays the blocks behind it, and a longer one drops whole blocks. The next
block sent after a drop carries the drop flag.

Test
----

============ ========= =========== ===========================================
mode         test_mode scan_en     clocks
============ ========= =========== ===========================================
func         0         0           clk_core, clk_adc and clk_pkt
shift        1         1           clk_scan into all three trees
============ ========= =========== ===========================================

============ ==== =========================================================
pin          dir  use
============ ==== =========================================================
test_mode    in   selects clk_scan at the three root muxes and bypasses the
                  reset synchronizers
scan_en      in   selects the scan input of every scan flop
scan_in      in   16 chain inputs, ``scan_in[i]`` starts chain ``i``
scan_out     out  16 chain outputs, ``scan_out[i]`` ends chain ``i``
clk_scan     in   shift clock
============ ==== =========================================================

- Every flop except the synchronizer first stages is a scan flop on one of
  16 chains, whose lengths are within 5% of each other. In rel-279945c
  each holds 414 or 415 flops (6,632 scan flops) with 2 lockup latches. Every
  chain shifts in a simulation of rel-279945c's final netlist (own scan
  shift run). The lengths are written when the chains are stitched
  (build/flow/reports/scan_chains.txt), and the chain order is in
  build/flow/scan_chains.txt.
- Where a chain passes from one tree to another it has a lockup latch
  (``sg13g2_dllrq_1``), because in shift the three trees carry clk_scan from
  separate roots.
- ``test_mode`` also bypasses the reset synchronizers, so the reset pins reach
  the flops directly. They must be held high during shift.
- Only shift is a constrained test mode. Capture with ``test_mode`` high and
  ``scan_en`` low is not timed, and hold between the clock trees in capture is
  not checked.
- The BIST ports of the SRAM macros are tied off inside the block. There is no
  memory test access at the boundary.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2 in a
ring around the core. The ten ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros have
their ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. ``VDD!`` and
``VDDARRAY!`` are joined to ``VDD`` and ``VSS!`` to ``VSS`` by the grid of the
block, and the chip connects only the block pins. Signals use Metal1 to Metal5,
and TopMetal1 and TopMetal2 carry power only.

IR drop
~~~~~~~

The share of static IR drop that the block takes on each rail is measured
from its TopMetal2 pins. The limit in the table below is 36 mV at 1.20 V and
32 mV at the 1.08 V of the slow corner. The drop in the chip grid up to those
pins adds to it, and the chip must budget that drop against the rest of the
supply margin.

============ ================================================================
figure       value
============ ================================================================
limit        3% of the supply on each rail (specification)
measured     0.16% (1.9 mV) on VSS and 0.18% (2.2 mV) on VDD, route-7
             sign-off, with ideal supplies at the 25 TopMetal2 pin shapes
============ ================================================================

Hand-off views
--------------

``make handoff`` (or ``make views``) writes the views from the final routed
database (``build/flow/6_final.odb`` and ``6_final.gds``) into
``build/flow/handoff/``. Make builds any stage that is out of date first, and
each view is written again only when the content of its inputs changes.

================================ ===========================================================
file                             content
================================ ===========================================================
``mlsd.gds``                     layout of the block, a copy of ``6_final.gds``
``mlsd.lef``                     abstract with pins, obstructions and supply pins
``mlsd.v``                       netlist for simulation and timing, with the scan chains
                                 stitched. Fill and decap cells are left out, antenna
                                 diodes kept, since the SPEF names their pins
``mlsd_pg.v``                    netlist with every instance and its supply connections,
                                 for LVS
``mlsd_slow.lib``, ``_typ``,     Liberty timing model of the block in the func mode, at
``_fast``                        1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C (the SRAM's
                                 fast view is at -55 C)
``mlsd_slow.spef``, ``_typ``,    extracted parasitics of the routed block
``_fast``
``mlsd_func.sdc``,               constraints of the two modes as read by the timer, with
``mlsd_shift.sdc``               propagated clocks and the port delays referenced to a
                                 register
``timing/MODE_CORNER.rpt``       timing report of one mode at one corner
``timing/MODE_CORNER.txt``       the figures of that report, one ``KEY value`` per line
``summary.txt``                  setup and hold WNS with the violator count, one line for
                                 each mode and corner
================================ ===========================================================

The Liberty model and the SPEF of a corner are written in one OpenROAD session,
and each timing report in another, in which only that corner's Liberty is
loaded. A second corner in the same session leaks its delays into the first
one's arcs, which hides hold misses at the top.

The models are written from the func SDC without its ``set_driving_cell``
line, because ``write_timing_model`` adds the input's driving cell into
every arc from that input. The chip's own clock buffers would then be
counted twice. On route-7, the layout of record before the release, at the
fast corner this took 16 to 22 ps off the clock tree arcs (``clk_core``
minimum rise 0.805 to 0.786 ns), measured on the fast model written before
and after the change. The timing reports keep
the driving cell, as sign-off does.

The kit's OpenRCX rules hold one nominal corner. The views are extracted
once, and the slow and fast SPEF files carry that RC with the capacitance
scaled by 1.12 and 0.88 (``RC_CORNER_SCALE``), which is how sign-off extracts
its corners. The typical SPEF is nominal.

Each timing report holds, for its mode and corner:

- setup and hold summaries with WNS, TNS and the count of violating endpoints
  for each clock group
- the ten worst setup and hold paths of each group
- a port summary and the ten worst paths from input ports to registers
  (in2reg), from registers to output ports (reg2out) and from input ports
  straight to output ports (in2out)
- the insertion at the flops and at the macro clock pins of every clock
  (min, mean, max and skew), with the latency and skew reports of OpenSTA

Clock groups are named after the capturing clock. Recovery and removal
checks form the group ``asynchronous``, and the bounded crossings and reset
paths the group ``path delay``.

A report session stops, and ``make handoff`` fails, when the SPEF is missing,
empty or holds no net, when a clock of the mode has no setup or hold path, or
when a report section is empty. The summary step fails when a report lacks a
figure or the reports come from different databases.

The summary of rel-279945c, in ns:

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - slow, typ, fast
     - -0.701 (1,187 endpoints), 2.696, 3.298
     - 0.088, 0.052, 0.024
   * - shift
     - slow, typ, fast
     - 8.271, 12.565, 14.947
     - 0.088, 0.052, 0.019

The block is signed off only when one full sign-off run passes at every corner
in both modes, together with the project's own checks. Until then any hand-off
is from the best routed database, and the open items stand in the sign-off
pending list with their figures.

Not checked
-----------

- The views are from rel-279945c, which is not signed off. They show the
  block as it stands, with its setup miss in the ACS loop and its clk_adc
  skew over the limit at the slow corner.
- The three SPEF files come from one nominal extraction. The slow and fast
  files carry the capacitance scales of their corners (1.12 and 0.88) in
  their unit line, as the maximum and minimum RC of sign-off do. Resistance
  is nominal in all three.
- The Liberty models cover the func mode only. Shift is timed from the
  netlist, the SPEF and the shift SDC. No model has been compared against
  the flat timing of the block.
- The handed SDC fixes the reference register of each port delay. It is the
  register nearest the mean arrival at all three corners of the final
  layout, and a later layout needs the SDC written again.
- Capture in test mode is not timed, as noted under *Test*.
- Static IR drop is the only power-integrity figure. Dynamic drop and
  electromigration are not analysed.
