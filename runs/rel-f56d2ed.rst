Rel-f56d2ed: the repaired RTL, and the clock checks on this flow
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

Rel-f56d2ed
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of f56d2ed, at the
thread counts of ``flow/settings.mk``.
