Detailed routing of the context-row layout
==========================================

Guides with Metal2 crowded (route-5a)
-------------------------------------

route-4c's repaired global route (Metal2 derated to 0.4, Metal3 to 0.3,
Metal4 and Metal5 to 0.1) was routed in detail at 8 threads. The first pass
ended after 32 minutes with::

    [INFO DRT-0199]   Number of violations = 47248.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  10085      0    183      0    224      0     42
    Short                0    115  16750    148   4220      9   1202      6   1326

The second pass stood at 36,186 after another 20 minutes and the run was
stopped. Metal2 carries the pin access of every cell, and global routing had
been given 60% of its tracks. In route-2, with Metal2 derated to 0.65, the
first pass left 27,022 and the second 6,970.

Guides from a second global route
---------------------------------

The stage now repairs on a global route with the lighter derating, which
gives the shorter routes that the repairs are judged on, and then routes
every net globally once more for the guides with Metal2 held back further
(GRT_GUIDE_ADJUSTMENTS). Two such routes of route-4c's database:

========= ======================================= ========== ================ =========
run       guide adjustments                       overflow   WNS / TNS (ns)   Metal2 use
========= ======================================= ========== ================ =========
route-5b  Metal2 0.65, Metal3 0.3, 0.1 above       5          -2.142 / -450.2  44.6%
route-5c  Metal2 0.55, Metal3 0.35, 0.1 above      8          -1.696 / -354.6  41.8%
========= ======================================= ========== ================ =========

Both were routed in detail side by side at 6 threads. After two passes
route-5b stood at 9,926 violations and route-5c at 12,123, and route-5c was
stopped. route-5b routed clean in 1 hour 10 minutes of router time (about
1 hour 25 minutes with pin access)::

    pass                 0       1      2     3    4    5    6
    violations      32,123   9,926  9,806   327   55   11    0

The routed database has no router violation. check_antennas reports 250
nets (262 pins) over the ratio, which the ECO stage repairs. The guides'
adjustments of route-5b (Metal2 0.65, Metal3 0.3, Metal4 and Metal5 0.1)
are the flow's GRT_GUIDE_ADJUSTMENTS.

Sign-off of route-5b without the ECO stage
------------------------------------------

route-5b's routed database went through the finish (OpenRCX, final timing)
and the GDS, without the ECO stage, whose run started beside it (route-5e,
below), and then through ``signoff run signoff/mlsd.toml -D build=...
--record -j 7``. The finish read the extracted design at -2.821 ns and
-530.3 ns at the slow corner, and -0.091 ns of hold at the fast corner.

=============== ===========================================================
check           result
=============== ===========================================================
lock, design,   pass
size, bench,
structure,
placement, grid,
crossings,
coverage,
equiv, macros,
parasitics,
corners,
constrained,
exceptions, sdc,
power, gatesim,
rtl, mutants
routing         pass: no router violation (the old pending row was removed)
lvs             pass (the old pending row was removed)
slack           open: setup -3.57 ns at the slow corner (504 of 10,232
                endpoints), hold -0.27 ns slow, -0.16 ns typical, -0.10 ns
                fast at sample-buffer ``A_DIN`` pins in both modes, output
                hold -0.02 ns on 3 ``m_axis`` ports
electrical      open: 62 pins over slew and 12 over capacitance at the slow
                corner
antenna         open: 250 nets
clocks          open: clock slew 295 ps at typical on 7 of 4,860 pins
ir              fail: 9.5% on VSS and 8.2% on VDD against 3%
=============== ===========================================================

The gate-level workload runs of the final netlist report a latency of 3,888
core cycles with a spread of 0 in all four of its runs, as the RTL bench does.

The own checks on sign-off's SPEF:

- hold-fix cells 235, 3,837.5 um2, 0.31% of the cell area (145 macro, 0 scan
  shift, 0 cross-domain, 90 at the ``m_axis`` outputs): pass
  (``runs/route-5/holdfix.txt``);
- clock insertion at most 2.82 ns (clk_scan, shift, slow): pass; skew of
  clk_core 0.59 ns: pass; exchange skew 0.75 ns (func, slow) and clk_scan
  skew 0.84 ns (shift, slow): fail;
- starting utilization 51.94%, final 57.67%: pass; TopMetal2 spacing: pass;
  floorplan check on the placed database: pass; scan shift through 16
  chains of 302: pass.

``make handoff`` on the same database wrote every view and the timing
reports of both modes at three corners (``runs/route-5/handoff/``).

The stricter antenna deck of the sign-off's closing notes (the kit's
``antenna.drc`` with a driver that only a higher metal joins no longer
counted as a diode) ran on the same GDS in 31 minutes. It flags 544 gates in
2,436 items, 432 of them over a ratio of 220 on Metal5 and above, with a
worst cumulative ratio of 1,675 against 200. The sign-off's own antenna
check finds 250 nets on this layout. Neither has been run on a layout with
the ECO stage's diodes.

The ECO stage on route-5b (route-5e)
------------------------------------

``make layout`` from route-5b's routed database, at 10 threads: the
shift-mode hold pass (121 cells new or resized, 222 nets changed, shift hold
-0.18 to +0.08 ns at the slow corner on placement parasitics), then the
functional pass, which repaired slew, capacitance, setup and hold on the
global routes (-2.142 to -1.384 ns, hold -0.038 to +0.063 ns), added the
diodes for the routed antenna violations, rerouted 240 nets and routed them
in detail to no router violation in eight passes (57 minutes). A first try
stopped when the incremental global route ended with overflow (GRT-0116);
the second stopped in the diode round after a clean route (DRT-0352,
congested guides). Both are fixed in the stage script. 12 nets remain over
the antenna ratio.

The finish read -1.392 ns (TNS -233.7 ns) at the slow corner with
extracted parasitics, and -0.003 ns of hold at the fast corner. A partial
sign-off (``signoff run ... --only slack,electrical,antenna,clocks``) on it:

================================== ================ ================
item                               route-5 (no ECO) route-5e (ECO)
================================== ================ ================
setup, slow corner (ns)            -3.570           -1.900
endpoints missing setup            504              490
hold, slow / typical / fast (ns)   -0.273 / -0.160  -0.0001 / -0.016
                                   / -0.100         / -0.022
m_axis output hold (ns)            -0.021           passes
shift-mode hold, fast (ns)         -0.100           -0.022
pins over slew, slow corner        62               36
pins over capacitance, slow        12               11
antenna nets                       250              12
================================== ================ ================

The remaining hold misses are one to four endpoints at the parameter
macro's ``A_DIN[0]`` by up to 22 ps, inside the 0.06 ns margin that the
repair used on global-route parasitics. The full sign-off run, the own
checks and the hand-off views have not been run on route-5e.

Full sign-off of route-5e
-------------------------

``signoff run signoff/mlsd.toml -D build=... --record`` on route-5e's GDS
and database (the stage scripts of 5aee72c), at the default core count, in
1 hour 15 minutes: SIGNOFF OPEN, 25 checks passed; open: antenna, ir,
slack, clocks, electrical. ``runs/signoff.csv`` holds its figures.

=============== ===========================================================
check           result
=============== ===========================================================
routing, lvs,   pass (DRC in 74 minutes; the macros are black boxes to DRC
drc             and LVS, and density is not checked)
gatesim, power  pass; latency 3,888 core cycles, spread 0; 95.6 mW
slack           open: setup -1.900 ns at the slow corner, 490 of 10,233
                endpoints (``u_acs.pm_n[26]_reg`` to
                ``u_acs.g_state[0].g_pred[0].tracker[0]_reg``); hold
                -0.0001 ns slow, -0.016 ns typical, -0.022 ns fast, at
                ``u_ctx.u_ram_parameter.u_macro/A_DIN[0]``
electrical      open: 36 pins over slew and 11 over capacitance at the slow
                corner, 2 sample-buffer ``A_ADDR[7]`` pins over slew at
                typical (0.495 ns against 0.476 ns)
antenna         open: 12 nets (worst ratio 288 against 200)
clocks          open: clock slew 295.6 ps at typical on 7 of 4,860 pins
                (``u_sbuf.capture[47]_reg/CLK``, a register hung directly on
                the non-leaf net ``clknet_7_0_0_clk_core_root``, whose
                buffer stands about 500 um away)
ir              open: 9.52% on VSS and 8.15% on VDD, at the diodes above
                the south-east macro's pin edge (cause below)
=============== ===========================================================

The own checks on its SPEF (``make own-checks`` targets run one by one):
hold-fix cells 354, 5,780.8 um2, 0.47% of the cell area (193 macro, 0 scan
shift, 0 cross-domain, 161 other: 94 on paths to the ``m_axis`` outputs,
59 on paths from clk_adc input ports, 1 from a clk_scan input port, 7
register to register): pass. Clocks: clk_core skew
0.59 ns and insertion at most 2.80 ns pass; exchange skew 0.712 ns (func,
slow) and 0.773 ns (shift, slow) and clk_scan skew 0.820 ns (shift, slow)
fail. Utilization 51.94% at the start and 57.80% at the end, TopMetal2
spacing and the floorplan check pass. The scan-shift run in that batch
read route-5's netlist (a path slip in the batch file), so it does not
count for route-5e.

Cause of the IR drop
--------------------

The drop is not spread over the grid: the mean drop is 1.2 mV. Sign-off's
voltage file shows the VSS rails at y = 245.7 and 253.3 um rising steadily
from 0 at x = 1,100 um to 114 mV at the east edge, while the rail at
y = 260.6 um stays under 1 mV. A probe of the grid's shapes found no via
stack from those rails to the TopMetal1 straps east of x = 1,316 um, and
the rails not joined to the ring at the east end. pdngen trims the core
grid's stacks by each macro's halo; the south row is mirrored, and the
trimming reached 20 um beyond its pin edge, where the floorplan's rows
start at 5 um. Trial pd1 (pdngen alone on route-4's floorplan): with the
stored halos 15 VSS stacks east of x = 1,300 um and below y = 258 um; with
the halos moved into the design's frame, still 15; with the halos set to
zero for pdngen, 215. The grid script now sets them to zero while the grid
is built and restores them after (``flow/pdn.tcl``); route-6 is the first
layout with it.
