Rel-3b530cc: the tracker mend with the moved phases formed ahead
================================================================

``make views`` and then ``make signoff SIGNOFF_ARGS=--record`` in an empty
build folder at 3b530cc, with the flow and settings of rel-4655820 and
rel-7d45752. 3b530cc differs from 7d45752 (``runs/rel-7d45752.rst``) only in
how the tracker bank forms the moved phases of shared GFSK predecessors and
the frequency clamp; Yosys's ``equiv_induct`` proves both modules equal to
those of 7d45752. Synthesis: 182,426 instances, 81,321 logic cells, 6,980
flops.

Slow corner, functional mode:

=================== ============= ============= ==========================
stage               rel-7d45752   rel-3b530cc   note (rel-3b530cc)
=================== ============= ============= ==========================
detailed placement  -1.252        -0.597        after repair_design
clock trees         -1.275        -0.646        worst dec to omega
global route        -2.497        -1.617        overflow 9
routed ECO          -1.840        -1.002        first extraction -1.454
finish              -1.674        -1.050        980 cells sized
=================== ============= ============= ==========================

The last stage's sizing took TNS from -411.9 to -180.8 ns but left the worst
path as it was.

Hand-off timing (``build/flow/handoff/summary.txt``, one session a corner):

====== ====== ============ =============== =========== =============
mode   corner setup (ns)   setup violators hold (ns)   hold violators
====== ====== ============ =============== =========== =============
func   slow   -1.050       540             0.076       0
func   typ    2.466        0               0.047       0
func   fast   2.984        0               0.023       0
shift  slow   9.117        0               0.076       0
shift  typ    13.065       0               0.046       0
shift  fast   15.244       0               0.023       0
====== ====== ============ =============== =========== =============

Sign-off ended SIGNOFF OPEN with 29 checks passed and only slack open:
-1.0499 ns from ``dec[13]_reg/Q`` to ``u_track.advance_n[39]_reg/D``, 540 of
14,475 endpoints, 180.8 ns in all; hold +0.0226 ns. DRC passed in 50
minutes; LVS, IR (0.15% VSS, 0.16% VDD), electrical, gate-level simulation
(24 of 24), RTL comparison, mutants and coverage pass. 88,296 cells,
buffers and ties aside; 125.8 mW on the workload.

Violating endpoints by group (own STA on 6_final.odb with the flow's slow
SPEF):

================================================= ===== =========
endpoints, from                                   count worst (ns)
================================================= ===== =========
u_track advance_n, advance, omega, from dec       120   -1.050
u_acs.pred_tracker_copy, from u_acs.pm_n          250   -0.986
u_acs.ancestor_tracker_n, source_n, from pm_n     22    -0.620
theta, from dec and u_acs.pm_n                    27    -0.436
u_acs.pm_copy, from the copies and branch terms   62    -0.230
u_track phase_by_pred, from u_acs.pm_n            31    -0.193
u_track shift, from u_acs.pm_n                    13    -0.173
================================================= ===== =========

The moved phases no longer set the clock (-1.674 to -0.193 ns). The worst
path, from the decision through the picks, the error sum, the shift by kp
and ki, the sums of theta, omega and beta and the clamp select into
``advance_n``, carries one nand3_1 that drives 0.066 pF at 0.91 ns of slew
(0.76 ns). The tracker copies wait for the count of seven compare bits that
ranks each state.

Own checks (sign-off's extraction):

====================================== ============= =============
figure                                 rel-7d45752   rel-3b530cc
====================================== ============= =============
clk_adc skew, slow                     0.846         0.534
clk_core skew, slow                    0.475         0.344
clk_scan skew (shift), slow            0.846         0.544
exchange skew, func, slow              0.589         0.603
exchange skew, shift, slow             0.425         0.438
output crossing excess, slow           2.617         2.585
insertion delay, most                  2.717         2.789
hold-fix cells                         584, 0.59%    616, 0.63%
macro hold-fix cells                   391           434
final utilization                      65.74%        65.22%
strict antenna, gates flagged          2, 201.6      8, 200.3
====================================== ============= =============

The clock check fails on rel-3b530cc only on the exchange skew in
functional mode at the slow corner, by 3 ps. Floorplan, hold-fix, clock
slew, utilization, TopMetal2 spacing, strict antenna (none over 220), the
four-state run and the scan shift run (16 chains) pass.

Continuous integration: a clean clone of 475dcd9, which has the RTL and
flow of 3b530cc, passed ``.ci/run`` with an empty HOME in 16 minutes 1
second, beside this sign-off run.
