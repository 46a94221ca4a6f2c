Rel-7d45752: first layout of the tracker mend
=============================================

``make views`` and then ``make signoff SIGNOFF_ARGS=--record`` in an empty
build folder at 7d45752, the RTL that mends the carrier acquisition of
TRACKERS = 4 (ranked trackers, the winner's phase moved for shared GFSK
predecessors, the frequency update limited to +-64). Same flow and
settings as rel-4655820. Synthesis: 182,109 instances, 81,160 logic cells,
6,980 flops.

Slow corner, functional mode:

=================== ========== ========== =================================
stage               WNS (ns)   hold (ns)  note
=================== ========== ========== =================================
detailed placement  -1.252     -0.354     after repair_design
clock trees         -1.275     0.030
global route        -2.497     -0.026     overflow 6
routed ECO          -1.840     -0.003
finish              -1.674     0.020      977 cells sized for setup
=================== ========== ========== =================================

Sign-off ended SIGNOFF OPEN with 29 checks passed and only slack open:
-1.674 ns from ``u_acs.pm_n[70]`` to ``u_track.g_state[7].phase_by_pred[39]``,
602 of 14,476 endpoints, TNS -348.7 ns. DRC passed in 57 minutes; LVS, IR,
electrical, gate-level simulation and RTL comparison pass.

Own checks (sign-off's extraction): floorplan, hold-fix (584 cells, 0.59%),
clock slew, utilization (65.74%), TopMetal2 spacing, strict antenna (2
gates, worst ratio 201.6, none over 220) and scan pass. The clock check
fails: clk_adc 0.846 ns at the slow corner and 0.618 ns typical (clk_scan in
shift mode the same), clk_core 0.475 ns, exchange 0.589 ns, output crossing
excess 2.617 ns. The clk_adc span is set by the write clock pin of
u_sbuf.u_ram_1_odd (2.708 ns, through clkbuf_2_3_0, a twin buffer and two
macro buffers) against that of u_sbuf.u_ram_1_even (1.862 ns, one buffer
from the first level); the tree builder's macro latencies already spread
from 1.388 to 1.967 ns.

Violating endpoints by group (own STA on 6_final.odb with the slow SPEF):

================================================= ===== =========
endpoints, from                                   count worst (ns)
================================================= ===== =========
u_track phase_by_pred, from u_acs.pm_n            127   -1.674
u_track advance_n, advance, omega, from dec       109   -1.436
u_acs.pred_tracker_copy, from u_acs.pm_n          219   -0.950
u_track shift, from u_acs.pm_n                    25    -0.469
u_acs.ancestor_tracker_n, from u_acs.pm_n         23    -0.416
================================================= ===== =========

Causes
------

- The worst path runs from the winner search through an encoder, the
  count of the winner's set bits, a subtraction, a case on the difference
  and a negation, into the three-operand sum of ``phase_by_pred``: 5.1 ns
  after the winner is known.
- The tracker update tests the frequency clamp (+-64) on the phase error
  and only then shifts the clamped word by ki: the test lies in series with
  the shifter and the adders of omega and advance.
- The rank of each state (a count of seven compare bits) lies between the
  winner search and the tracker copies of the ACS loop.

Decided
-------

3b530cc forms the moved phases ahead for each count of the winner's set
bits (d from -3 to 3) and lets that count, one-hot from the winner search,
pick them, and it moves the clamp test beside the shifter. Both are
proven equal to 7d45752 by ``equiv_induct`` in Yosys (tracker bank: 3,658
points; ACS: 20,971 points, with the old winner index mapped to its count).
The rank path is left as it is. The next layout is rel-3b530cc.
