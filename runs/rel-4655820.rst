Rel-4655820: write clocks on time and setup sizing in the last stage
====================================================================

Two full sign-off runs were made in one working session, both from the
databases of rel-10c7d21, whose earlier stages have inputs of the same
content on main.

Rel-8f3e18e
-----------

``make signoff SIGNOFF_ARGS=--record`` in rel-10c7d21's build folder, pulled
to main (8f3e18e). Only the last stage and the stages after it ran again,
with the SRAM input slew rule of 630fd2b. Sign-off ended SIGNOFF OPEN with 29
checks passed and only slack open (-0.637 ns, 1,325 of 13,999 endpoints).
Electrical now passes, and DRC passed in 60 minutes. The own checks failed
on clock skew (clk_adc and clk_scan 0.730 ns at the slow corner) and on the
strict antenna run, which could not write its report (below).

Causes
------

- Skew. The clk_adc span ran from the sample buffer's A_CLK pins
  (u_sbuf.u_ram_1_even at 1.517 ns, led 0.33 ns by ``CTS_MACRO_LEAD``) to
  the latest write-data registers (u_sbuf.u_ram_0_odd.a_din[30]_reg at
  2.421 ns, derated). Every A port of the design only writes and every B
  port only reads (a_ren and b_wen are tied low), so the lead on A_CLK
  gains no path. 4510205 leads only B_CLK. The write pins aim at their
  registers (``CTS_MACRO_WRITE_LEAD`` 0), which asks for more macro hold
  cells at the fast corner (A_ADDR needs up to 0.34 ns there).
- Setup. The routed rounds repair slew, capacitance and hold only. The
  worst path (-0.637 ns) ran from a tracker register's sdfrbpq_1 into
  0.071 pF (0.60 ns) and through two placement buffers of drive 1, one with
  eight loads and 0.40 ns of slew. ``repair_timing -setup`` by sizing alone
  stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet``, as on
  rel-f57e671. Inside ``global_route -start_incremental`` it ran. On a copy
  of rel-10c7d21 (trial s2) it resized 634 cells (-0.637 to -0.246 ns on the
  extraction), and after the last stage's reroute of 1,573 nets the finish
  read -0.281 ns, TNS -20.4 ns, hold +0.035 ns, with 14 nets over the
  antenna ratio. 4655820 adds the routed round's diode rounds to the last
  stage.
- Strict antenna. klayout read the relative report path from the GDS's
  folder and failed to save it. 15dbd9d passes absolute paths.

Rel-4655820
-----------

The same build folder copied up to placement, at 4655820, from the tree
stage on. ``make signoff SIGNOFF_ARGS=--record``. Slow corner, functional
mode:

=================== ========== ========== ========== =======================
stage               rel-8f3e18e           rel-4655820
------------------- --------------------- ------------------------------------
                    WNS (ns)   hold (ns)  WNS (ns)   hold (ns)
=================== ========== ========== ========== =======================
global route        -1.232     -0.005     -1.302     -0.014
routed ECO          -0.585     0.050      -0.648     0.051
finish              -0.637     0.035      -0.308     0.019
=================== ========== ========== ========== =======================

The last stage sized 603 cells, upsized one capacitance driver, and
rerouted 1,588 nets. One diode round took 4 nets over the ratio to none,
with no router violation. TNS fell from -305.6 to -13.2 ns.

Sign-off ended SIGNOFF OPEN with 29 checks passed and only slack open:
-0.308 ns at ``u_track.advance_n[39]_reg/D`` from ``dec[48]_reg``, 226 of
13,999 endpoints, 13.19 ns in all. DRC passed in 41 minutes.

Own checks (sign-off's extraction):

====================================== ============= =============
figure                                 rel-8f3e18e   rel-4655820
====================================== ============= =============
clk_adc skew, slow                     0.730         0.482
clk_core skew, slow                    0.534         0.556
clk_scan skew (shift), slow            0.730         0.724
exchange skew, func, slow              0.518         0.497
output crossing excess, slow           2.544         2.539
insertion delay, most                  2.429         2.453
hold-fix cells                         512, 0.56%    575, 0.63%
macro hold-fix cells                   338           403
final utilization                      62.96%        63.03%
====================================== ============= =============

Floorplan, hold-fix, clock slew, utilization and TopMetal2 spacing pass.
Clock skew still fails on clk_scan in shift mode. That span covers the
clk_adc and clk_core trees together, and the shift trees are not padded to
the functional latency, so the read macro pins (0.43 ns ahead of the mean
flop) and the latest clk_adc registers set it. The output crossing is
unchanged, as expected, since neither change touched it.

Strict antenna
--------------

Run again after 15dbd9d on both GDS files, each in about 25 minutes: rel-4655820
flags 2 gates and rel-8f3e18e 6, worst cumulative ratio 200.3 in both, none
over 220. A clean clone of 15dbd9d's tree passed ``.ci/run`` in 10 minutes 6
seconds with an empty HOME.
