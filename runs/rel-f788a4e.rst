Rel-f788a4e: shorter tracker-update and rank paths, exchange balance, write-pointer lead
=======================================================================================

``make views`` in an empty build folder at f788a4e, then the sign-off run of
``make signoff SIGNOFF_ARGS=--record`` (``signoff run signoff/mlsd.toml
--record -D build=build/flow``), started once the GDS was written and while
the hand-off views were still being made, and the own checks of ``make
own-checks`` run one by one on the same build and sign-off's extraction.
Later commits change only documents, checks and run records.

What changed against 3b530cc (rel-3b530cc):

- Tracker bank: kp and ki decoded one-hot, so the error's shifts are picks of
  shifted words; the frequency sums formed for an in-range error and for each
  limit side by side, with the range test picking among them; upd_valid
  folded into the last pick of advance.
- ACS (g_ranked): each state's rank counted one-hot in two 4-bit halves from
  the winner search's compare bits, so the tracker copy picks by rank with no
  count compare.
- Clock trees: EXCHANGE BALANCE (leaves of the exchange flops padded to
  within CTS_EXCHANGE_TARGET of the latest) and WRITE POINTER LEAD (the Gray
  write pointer's flops hung CTS_WRITE_POINTER_LEAD ahead of the clk_core
  register mean).

``scripts/equiv_rtl.sh 3e6ccfa`` proved the tracker bank (5,466 points) and
the ACS (19,247 points) equal to those of 3e6ccfa; bench 18 of 18, latency
3,888 cycles, crossing 3 cycles.

Synthesis (SAT sweep on): 187,355 instances, 83,818 logic cells, 6,978
flops.

Slow corner, functional mode:

=================== ============= ============= ==============================
stage               rel-3b530cc   rel-f788a4e   note (rel-f788a4e)
=================== ============= ============= ==============================
detailed placement  -0.597        -0.213        TNS -3.1 ns
clock trees         -0.646        -0.266        TNS -15.2 ns
global route        -1.617        -1.152        overflow 0
routed ECO          -1.002        -0.719        first extraction -0.910
finish              -1.050        -0.583        1,006 cells sized
=================== ============= ============= ==============================

The clock-tree stage found 3,896 exchange flops from 2.008 to 2.215 ns
(placement estimate) and padded none; the write pointer's 5 flops came
0.341 ns ahead of the clk_core register mean on a chain of 2 buffers.

When this record was written, sign-off had passed every finished check but
slack (lock, design, bench, placement, structure, size, antenna, crossings,
equivalence, coverage, grid, macros, parasitics, electrical, corners,
mutants, gate-level simulation 24 of 24, constraints, exceptions, clocks,
SDC, power, routing, RTL comparison, IR 0.16% VSS and 0.18% VDD, LVS), with
DRC, faults and the record still running. Slack: -0.5831 ns from
``dec[41]_reg/Q`` to ``u_track.advance[39]_reg/D``, 281 of 14,472
endpoints, 33.86 ns in all; hold passes in both modes at every corner.
Mutants: 27 of 30 and 18 of 20 caught, with the same five survivors as the
draw of 3b530cc.

Placement of the same commit without the SAT sweep (``make cts
BUILD=build/test SYNTH_SAT_SWEEP=0``, a trial, not routed to the end): WNS
-0.269 ns, TNS -7.3 ns after detailed placement, -0.385 ns after the clock
trees, -1.515 ns on the guide route. The RTL of rel-3b530cc (3e6ccfa) gave
-0.384 ns, TNS -25.3 ns at placement in the same way (``make place THREADS=4
SYNTH_SAT_SWEEP=0``); that report is the bad input of
``check-place-timing``.

Worst paths at sign-off all run from ``dec`` into the tracker update
(``u_track.advance`` and ``advance_n``, -0.48 to -0.58 ns over the ten worst
in the finish stage's report). On the guide route of the trial the worst path
carries a ripple carry of about 16 nand2 stages (1.6 ns) in the frequency
and phase sums; the carry chains of the tracker sums are the next cause to
remove, for example with parallel-prefix adders mapped in the tracker bank
alone (``runs/synth-kogge-stone.rst``).

Own checks (sign-off's extraction):

====================================== ============= =============
figure                                 rel-3b530cc   rel-f788a4e
====================================== ============= =============
setup after detailed placement         -0.597        -0.213
clk_adc skew, slow                     0.534         0.557
clk_core skew, slow                    0.344         0.488
clk_scan skew (shift), slow            0.544         0.621
exchange skew, func, slow              0.603         0.465
exchange skew, shift, slow             0.438         0.457
output crossing excess, slow           2.585         2.387
output crossing excess, typ / fast     1.63 / 1.11   1.494 / 1.014
insertion delay, most                  2.789         3.105
final utilization                      65.22%        65.40%
strict antenna, gates flagged          8, 200.3      4, 200.4
====================================== ============= =============

The clock check fails on rel-f788a4e in shift mode at the slow corner only:
clk_scan insertion 3.105 ns (limit 3.0) and skew 0.621 ns (limit 0.6),
both at the write clock of ``u_sbuf.u_ram_1_even``, whose chain came out of
the clock-tree stage 0.21 ns behind the clk_adc registers at the slew
target (``u_sbuf.u_ram_1_odd`` 0.22 ns); the shift pads of the routed ECO
stage (nominal 0.62 ns on clk_core, 0.36 ns on clk_adc, from the pad table of the settings) add to it. The exchange skew and
the output crossing meet their targets of 0.6 ns and 2.54 ns. Floorplan,
placement timing, clock slew (the SDC sets no limit), utilization,
TopMetal2 spacing, strict antenna (none over 220), the four-state run and
the scan shift run (16 chains, placed netlist) pass.
The hold-fix check did not run to its end: its functional session timed out
at 1,800 s while sign-off's DRC ran beside it, which counts as a failure,
and a second run timed out in the same way.

Continuous integration: a clean clone of 4a482b8 passed ``.ci/run`` with an
empty HOME in 72 minutes 45 seconds, beside this layout run; the landing
flow now runs detailed placement, and its placement read -0.269 ns.
