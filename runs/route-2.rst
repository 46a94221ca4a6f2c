Routed layout of the RTL at freeze
==================================

The netlist of commit b1dd9ab (the RTL frozen at 82feaf2), synthesized,
floorplanned and placed by ``make place`` at that commit (place-9), then
taken through the back end with the stage scripts as they stood in the
working tree at 04:04: ``cts.tcl`` of 7f1ca9d, ``global_route.tcl`` and
``detail_route.tcl`` of 1fe7a42, ``finish.tcl`` and ``def_to_gds.py`` of
2a0b645. It predates the clock-net fanout split (53db070), the fitted layer
RC (90179e1) and the ECO stage (996ceac), none of which it has.

======================== ========= ========= ========= ===========================
stage                    WNS (ns)  TNS (ns)  hold (ns) other
======================== ========= ========= ========= ===========================
placement (ideal clocks) -0.966    -164.7    -0.270    1,155,112 um2, 0.5649
clock tree               -1.113    -220.8    -0.036    placement RC
global route             -1.725    -422.4    -0.449    overflow 2,279; 166 antenna nets
detailed route                                         1,383 markers; 153 antenna nets
final, extracted         -1.751    -357.3    -0.120    1,210,755 um2, 0.5767
======================== ========= ========= ========= ===========================

Setup is at the slow corner and hold at the fast corner, in functional mode.
The extracted figures come from OpenRCX with the platform's nominal rules.

Detailed routing
----------------

The first detailed route ran with the flow's 64 iterations at 4 threads. It
stood at 1,266 markers after nine iterations and 80 minutes, losing about 20
an iteration, and was stopped::

    Start 27022. 6970. 6311. 1545. 1410. 1383. 1321. 1305. 1286.

The same global route was then routed again at 12 threads with
``DRT_END_ITERATION=5`` on the command line, which ended after 33 minutes
with 1,383 markers (1,160 shorts and 223 Metal spacing). These are what the
global route left: 2,279 overflows, against 192 in route-1, with most of
them in the sample-buffer column's middle channel, at both of its mouths
(x 600 to 800 um and x 0 to 200 um, y 800 to 1,000 um). Every net between
the input strip and the engine passes the column through its channels, and
the timing-driven placement at a density of 0.65 (place-6 on) packs the
engine band against the column more tightly than route-1's placement did.

Next: wider back gaps between the pairs, so the column gets more passages
(place-8b tried them together with blockages, which stalled repair), the
fitted layer RC and the ECO stage of 996ceac, and a shift-mode clock and
hold repair.

.. image:: route-2/layout.png

Sign-off
--------

``signoff run signoff/mlsd.toml -D build=<route-2 folder> --record`` with
every check but the DRC deck, which ran as a second ``--only drc`` run beside
it and had not ended at the last commit. Verdict, before the pending rows
were brought to this layout::

    SIGNOFF FAIL mlsd (not signed off): 22 passed; failed: rtl, routing,
    lvs, record; open: antenna, slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels; not run: drc

rtl and record failed only on their old pending rows, so the final netlist
matches the RTL at freeze and the figures are in ``runs/signoff.csv``.
Routing and LVS fail on the shorts that the stopped detailed route left, and
slack, antennas, electrical limits and clock slew are open (see
``signoff/pending``). Placement, macros, grid, IR drop, power, corners,
parasitics, structure, crossings, equivalence, gate-level simulation,
constraints, exceptions and the SDC check pass.

The own checks on sign-off's extracted SPEF: hold-fix cells 287, 0.39% of
the cell area (204 macro, 35 scan shift, 0 cross-domain, 48 other); TM2.bR
clean; starting utilization 52.05%; clock insertion within 3.0 ns in both
modes (2.95 ns for clk_scan at the slow corner), but skew over 0.6 ns for
clk_core (0.73 ns) and at the exchange flops in func mode at the slow
corner, and for clk_scan in shift mode (1.05 ns slow, 0.77 ns typical).
