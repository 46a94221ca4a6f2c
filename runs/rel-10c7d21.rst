Rel-10c7d21: the repaired RTL, and the clock checks on this flow
================================================================

The RTL repairs of 42c149d (relock in engine slot 0, timing-loop rounding,
restart-count wrap, the output side's reset release, the input reset's
release order) change a few hundred cells, so the design needs a new layout
from synthesis. This record covers the runs made for it in one working
session on a machine with an empty build cache.

Flow on a new machine
---------------------

``make cts`` of f9a1677 (release 1.0's RTL, the flow of 279945c) in a fresh
build folder gave the same figures as the clean run of f57e671 on the old
machine: -0.160 ns (TNS -0.518) after detailed placement and -0.258 ns (TNS
-11.061) with the clock trees, at 7 threads. The flow therefore repeats
across machines of this kind.

Clock check over every sink
---------------------------

The own clock check now takes skew over every clock sink of a domain, macro
clock pins included, takes both ends of each clk_adc and clk_core exchange
path, and measures the output crossing's excess over three clk_pkt cycles.
On the CTS database above (placement parasitics, slow corner):

================================= ========== ====================
figure                            ns         flops alone
================================= ========== ====================
clk_core skew                     0.700      0.507
clk_adc skew                      0.790      0.632
clk_scan skew (shift)             0.790
clk_pkt skew                      0.113      0.113
exchange skew (3,780 flops)       0.533
output crossing excess            2.595
================================= ========== ====================

The clk_core macro clock pins run 0.27 to 0.37 ns ahead of the mean flop and
the clk_adc ones 0.35 to 0.43 ns (``CTS_MACRO_LEAD`` 0.3 ns), and they set
the lower end of both spans. The worst crossing bit,
``u_out.gen_sync[1].u_sync_write.stage1_reg/D``, carries a 0.68 ns
``sg13g2_dlygate4sd3_1`` that shift-mode hold repair put on the path from
``u_out.write_gray[1]``. The first form of the crossing figure read the setup
time from the path's last point, which holds no required time, and gave
10.7 ns; the second crashed the session (a pin query freed the path end).
Both are mended in f28d6f0. A search of the macros' read and write paths at
this point ran for over an hour without an answer and was stopped, so the
slack that the 0.3 ns lead buys was not measured.

CI scan shift
-------------

A clean clone of cf145a9 failed ``.ci/run`` in 19 minutes 57 seconds: the
scan shift run on the CI flow's placed netlist read 279 of 1,293 bits wrong
on chain 13. ``pkt_released``, the flop that releases the clk_core side of
the output FIFO, is a scan flop, and in test mode it drove the clk_core
side's reset synchronizer, so shifting cleared the write-pointer
synchronizers on chain 13. 42c149d takes rst_pkt_n there in test mode, as
every other synchronizer does, and a clean clone of f56d2ed then passed
``.ci/run`` in 18 minutes 28 seconds (all 16 chains shift; mutants 26 of 30
and 18 of 20; lines and branches 99.1%).

A first layout run of cf145a9 had reached detailed routing when the fault
was found, and was stopped.

Rel-10c7d21
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f56d2ed, at the
thread counts of ``flow/settings.mk``, from synthesis. The routed ECO stage
stopped on its first run (``clock net clktwin_4_net names no tree root``): a
register clock pin over the move slew hung on one of the tree stage's twin
leaves, whose name carries no tree root. 10c7d21 finds the root up the tree,
and the clone, pulled to 10c7d21, went on from the routed ECO stage with the
databases before it (every earlier stage has inputs of the same content at
10c7d21). The run is named after that commit.

Slow corner, functional mode, on a machine shared with a CI run and a flow
run only in its first hour.

=================================== ========== ========== =========== =================================
stage                               wns (ns)   tns (ns)   hold (ns)   other
=================================== ========== ========== =========== =================================
synthesis                                                             172,864 cells (83,645 without
                                                                      buffers), 6,742 flops, 28 min
detailed placement                  -0.288     -4.2                   utilization 0.6122
clock trees                         -0.204     -12.9      +0.016
guide route                         -1.232     -1248.1    -0.005      0 overflow; first route -1.263
detailed route                                                        0 violations, 216 antenna nets
routed ECO, first extraction        -1.311     -303.8     -0.028      142 slew pins; 220 macro pin
                                                                      buffers, 1 clock pin moved
routed ECO after repair             -0.585     -293.8     +0.050      estimate on unchanged nets; 288
                                                                      cells, 448 nets routed again
last violations, finish             -0.637     -305.6     +0.035      1 slew pin over, utilization
                                                                      0.6296
=================================== ========== ========== =========== =================================

Sign-off's own checks, run alone on the finished layout (``signoff run
--only parasitics,slack,electrical,clocks,routing,antenna,size``) beside the
full ``make signoff``:

- slack: setup -0.637 ns at the slow corner, 1,325 of 13,999 endpoints
  (worst ``u_bmu...g_register.term[1]_reg`` to ``u_acs.pm_copy[105]_reg``),
  hold +0.035 ns, every other corner and mode met;
- electrical: fails on one pin, ``u_sbuf.u_ram_1_odd.u_macro/A_DIN[11]`` at
  0.6104 ns against 0.5952 in both modes at the slow corner (the diodes
  aside, no other pin over);
- clocks, routing, antenna, parasitics and size pass.

The slew miss comes from the routed round's reroute, after its repair. The
last stage now upsizes the driver of any SRAM input over 0.58 ns
(ECO_LAST_MACRO_SLEW). Trial s1 ran ``make layout`` in a clone of 630fd2b
on a copy of rel-10c7d21's build folder, so that only the last stage and the
finish were made again. Its first form (2b57ba2) stopped on a macro bus pin
whose escaped name matched no timing pin. The second upsized one driver::

    macro input drivers upsized for slew 1: u_sbuf.u_ram_1_odd.u_macro/A_DIN[11] 0.6079 ns: place89731 -> sg13g2_buf_8
    new cells 2, nets to route 4
    router_violations 0

The finish then read no slew pin over, setup -0.637 ns and hold +0.035 ns,
and sign-off's parasitics, slack and electrical checks, run alone on it,
passed electrical (19 of 19) with slack open at the same -0.637 ns.

The own clock check with that run's extraction (``make check-clocks
SPEF_DIR=build/signoff/quick/parasitics``), slow corner: clk_adc and clk_scan
0.730 ns over every sink (flops alone 0.491 ns, macro clock pins 0.22 to
0.42 ns ahead of the mean flop), clk_core 0.534 ns, clk_pkt 0.046 ns,
exchange 0.518 ns (func) and 0.491 ns (shift), insertion at most 2.429 ns;
every figure at the typical and fast corners within 0.6 ns. The check fails
on clk_adc and clk_scan. The output crossing's excess is 2.54 ns slow, 1.60 ns
typical and 1.09 ns fast.

The full ``make signoff SIGNOFF_ARGS=--record`` of rel-10c7d21 had, when the
working session's results were landed, ended these checks: lock, design,
bench, placement, size, antenna, structure, crossings (with the new entry
for ``u_out.pkt_released``), equiv, grid, parasitics, macros, corners,
coverage, mutants, constrained, clocks, exceptions, sdc, gatesim (24 of 24),
power, routing, rtl, IR and LVS passed; electrical failed on the A_DIN[11]
slew as above; slack open. DRC, and the own checks that follow sign-off,
were still running, so ``runs/signoff.csv`` is not from this run.
