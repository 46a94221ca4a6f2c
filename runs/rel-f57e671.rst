Rel-f57e671: the first routed layout of the state copies
=========================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f57e671, the
first commit whose RTL gives every ACS state its own copies of the loop
registers (``runs/place-24.rst``), in a build folder kept between working
sessions. Synthesis, placement and every stage after it were made by this
run, at the thread counts of ``flow/settings.mk`` (7, and 12 for the
detailed router). The first working session ended inside the routed ECO
stage's diode rounds. The next one ran the diode rounds again from
``5_4_routed.odb`` with the stage's own command (``flow/eco_routed_antenna.tcl``
reads that database so that its rounds can be taken again), and ``make
signoff SIGNOFF_ARGS=--record`` went on from there.

Stages
------

Slow corner, functional mode. Wall-clock times are for the stages while
other runs shared the machine.

=================================== ========== ========== =========== =================================
stage                               wns (ns)   tns (ns)   hold (ns)   other
=================================== ========== ========== =========== =================================
synthesis                                                             172,071 cells (83,297 without
                                                                      buffers), 6,658 flops, 30 min
global placement, before repair     -1.064     -106.8                 ACS fence 39,950 cells; 2,129
                                                                      nets held in the fenced pass
detailed placement                  -0.160     -0.5
clock trees                         -0.258     -11.1
guide route                         -1.352     -1242.9    -0.062      0 overflow; first route -1.366
detailed route, extracted           -0.672     -278.8     -0.112      0 violations in 6 passes, 40
                                                                      min; 191 antenna nets, 135 slew
                                                                      pins
ECO repair (extraction)             -0.527     -121.9     +0.064      789 cells new or resized, 208
                                                                      diodes
ECO whole-design global route       -1.601     -1073.0    +0.035      0 overflow; routed to 0
                                                                      violations, 100 antenna nets
routed ECO, first extraction        -0.787     -148.4     +0.054      15 shift-mode cells; 98 macro
                                                                      pin buffers; 180 nets rerouted
routed ECO diode rounds                                               99 and 5 nets to none; 0
                                                                      violations
last violations, finish             -0.791     -150.4     +0.054      no antenna pin left; utilization
                                                                      0.6308
=================================== ========== ========== =========== =================================

The finish reads no slew pin over its limit, one capacitance pin at its
limit (``u_sbuf.u_ram_0_even.b_addr[4]_reg/Q``, 0.30 pF, slack -0.00) and
20 drivers over Liberty's fanout of 8. Those 20 carry antenna diodes from
the routed ECO's diode rounds (``place73619`` drives 8 gates and 13
``sg13g2_antennanp``), which sign-off's electrical check leaves aside.

Where the slack went
--------------------

Read from ``5_4_shift.odb`` with the routed ECO's extraction
(``eco_routed_func``), the same point as the routed ECO's first figures
(-0.787 ns), by register group (worst slack at the D pins, failing D pins):

======================================= ========== ==========
registers                               worst      failing
======================================= ========== ==========
``u_acs.pm_copy``                       -0.547     337
``u_acs.pred_tracker_copy``             -0.489     215
``u_acs.pm_n``                          -0.265     7
``u_track.advance``                     -0.787     21
``u_track.advance_n``                   -0.775     31
``omega``                               -0.692     14
``theta``                               -0.434     8
``u_interp``                            -0.222     19
======================================= ========== ==========

The three worst paths into the tracker registers carry 9 to 16
``sg13g2_buf_1`` in series, named ``rebuffer93732`` to ``rebuffer93810``,
about 0.12 ns each. They are not in ``5_2_route.odb`` and are in
``5_3_eco.odb``: the ECO stage's setup repair strung them on side branches
(151 buffers inserted), as placement's repair does, but the ECO stage has no
step that removes such chains. The whole-design reroute then made the
branches critical. The worst path::

    u_track.g_state[0].phase_by_pred[21]_reg/Q ... 9 rebuffer cells
    (3.928 to 5.062 ns) ... u_track.advance[39]_reg/D   -0.787 ns

The ECO stage's reroute lost 0.26 ns against its repair (-0.527 ns) and
0.12 ns against the first route (-0.672 ns). On route-7 it lost 0.59 ns
against the repair but gained 0.29 ns on the first route.

Trials after the routed ECO
---------------------------

Each trial started from a copy of this run's build folder, in a clone of its
own commit, so that ``make`` redid only the stages whose inputs changed.

================================= ========== ========== =========== ==========================================
trial                             wns (ns)   tns (ns)   hold (ns)   change and result
================================= ========== ========== =========== ==========================================
e1, ECO repair                    -0.939     -67.1                  548ca69: the ECO stage removes its rebuffer
                                                                    chains (91 cells in one round) and repairs
                                                                    again without buffering. Removal read
                                                                    -0.545 ns, and the second repair traded
                                                                    WNS for TNS (-0.545 to -0.939 ns, TNS
                                                                    -143.9 to -67.1 ns)
e1, ECO whole-design global route -1.559     -911.6     +0.034      0 overflow
e1, routed ECO first extraction   -0.771     -70.8      +0.018      against -0.787 and -148.4 ns above
e2, routed ECO first extraction   -0.672     -278.7     -0.135      ``ECO_STAGE=0``: the routed rounds start
                                                                    from the first route; 42 shift-mode cells,
                                                                    216 macro pin buffers, 275 cells changed
                                                                    and 427 nets routed again, diode rounds
                                                                    from 194 nets
e2, finish                        -0.701     -279.3     +0.024      no slew or capacitance pin over; one hold
                                                                    cell in the last stage
e3, routed setup round            -0.682     -262.4                 a setup round by sizing and pin swaps only
                                  (est.)                            on e2's routed ECO (branch ``eco-sizing``).
                                                                    Its ``repair_design`` took -0.701 to
                                                                    -3.002 ns on estimates first, since it
                                                                    buffered the nets that the diodes had put
                                                                    over Liberty's fanout of 8; sizing came
                                                                    back to -0.682 ns (500 cells resized, 123
                                                                    pin swaps). Stopped before routing for the
                                                                    release run
================================= ========== ========== =========== ==========================================

A second try of the sizing round (branch ``eco-sizing2``, 7dce962, folder
rel5) left its ``repair_design`` out. Its repair started at -0.701 ns
(1,187 endpoints) and the resizer stopped on its first moves::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     4# odb::dbInst::swapMaster(odb::dbMaster*)
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
     6# rsz::SizeUpMove::doMove(sta::Path const*, float)

Why the global router's callback was live in that session, and not in e3's,
was not traced. Neither form of the round is on main.

e2 set ``ECO_STAGE = 0`` in ``flow/settings.mk`` (279945c), since it ended
0.09 ns better than this run, without chains on its worst paths. Its TNS is
worse (-279 against -150 ns), because the first route's 1,200 failing
endpoints never had the ECO stage's setup repair. A setup round after the
routed ECO needs its own ``repair_design`` left out, or kept from the
diode nets, before it is tried again.

The last stage's capacitance repair (8557f62) was first tried on this
run's ``5_4_eco.odb`` (folder c1). Its first form escaped the database name
twice and stopped with STA-0125. The second upsized
``b_addr[4]_reg`` and then stopped with EST-0104 (inconsistent parasitics
state) in ``insert_buffer`` for a scan link, because ``replace_cell`` had
come first. The repair now comes after the hold cells and link buffers
(0f1d11c).

Rel-279945c: the release layout
-------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 279945c (ECO stage
off, last stage with the capacitance repair), whose build folder held e2's
databases through the routed ECO stage. ``make`` redid the last stage, the
finish, the views and sign-off, since every earlier stage's inputs have the
same content at 279945c as at f57e671.

- Last stage: two drivers within 2% of their capacitance limit got the next
  stronger cell (``u_sbuf.capture[142]_reg``, 0.2972 pF, to
  ``sg13g2_sdfrbpq_2``; ``fanout93755``, 0.2945 pF, to ``sg13g2_buf_2``), and
  one hold endpoint at +0.001 ns (``u_ctx.u_ram_parameter`` ``A_ADDR[1]``)
  got a delay cell. Ten nets were routed again with no violation and no
  antenna pin.
- Finish: -0.701 ns, TNS -279.4 ns, hold +0.024 ns at the fast corner, no
  slew or capacitance pin over, 63.00% utilization.
- Sign-off (``signoff run`` within ``make signoff``, 6,426 s with the DRC
  deck last): ``SIGNOFF OPEN mlsd (not signed off): 28 passed; open: slack;
  not applicable: lock, frozen, rebuilt, levels, record``. Setup -0.701 ns
  at the slow corner from ``u_acs.pm_copy[520]_reg/Q`` to
  ``u_acs.pm_copy[620]_reg/D``, 1,187 of 13,833 endpoints, 279.4 ns in all.
  Hold +0.019 ns (shift, fast). Electrical passes, DRC clean (862 rules),
  LVS, IR (0.20% on VDD), antennas, clocks (slew 111 ps at the typical
  corner), gate-level runs, RTL comparison and power (115.0 mW) pass.
  Mutants 27 of 30 and 18 of 20, coverage 98.2% and 97.9%.
- Own checks (each run by hand on the build folder beside the sign-off run,
  with ``make CHECKS=...`` into a folder of its own; inside ``make signoff``
  the floorplan, hold-fix, clock, clock-slew and utilization checks then
  ended with the same figures and verdicts, and the rest had not ended when
  this was written): the clock check fails on clk_adc skew at the slow corner,
  0.627 ns against 0.6 ns in functional mode and the same leaves as clk_scan
  in shift mode. Every other own check passes (hold-fix cells 0.46%, clock
  slew not limited by the SDC, utilization, TopMetal2 spacing, the stricter
  antenna deck with 9 gates flagged and a worst ratio of 201.2 against 220,
  the four-state run and the scan shift run).

The clk_adc skew is the spread of the late arrivals at the register clock
pins. Its three latest leaves are ``u_sbuf.u_ram_0_even.a_din[13]``,
``[14]`` and ``[15]`` at 2.681 to 2.682 ns, on ``clknet_leaf_74_clk_adc_root``
(a ``sg13g2_buf_16`` with four sinks at (330, 344) um). The next latest
stands at 2.633 ns, which would leave 0.578 ns. The branch comes from the
clock tree stage and its routed wires, and no stage after the tree balances
leaves on the extraction.
