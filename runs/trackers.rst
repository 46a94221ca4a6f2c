Trial synthesis and the tracker count
=====================================

The first synthesis of the full RTL was run with ``flow/synth.tcl`` at three
values of ``TRACKERS`` to choose the one nearest the planned 32,000 instances.
Counts are taken without the buffers that ABC inserts, as the flow reports them
in ``cells.txt``.

========= ========= ============ ======= ================ ==================
TRACKERS  instances logic cells  flops   area (um2)       area after scan
========= ========= ============ ======= ================ ==================
8         62,359    57,728       4,619   784,074          851,120
6         59,420    54,924       4,484   748,647          813,733
4         55,496    51,136       4,348   707,757          770,869
========= ========= ============ ======= ================ ==================

The tracker count moves the size less than the plan expected (about 7,000
instances from 8 to 4), and every value lies well above 32,000. We set
``TRACKERS`` to 4, the nearest value. The plan's estimate of 41,000 instances at
8 trackers missed mainly the ACS (about 21,000 cells with buffers alone, from
the 28 pairwise comparisons of each of the 8 states and the tracker selects)
and the interpolator with its CORDIC (about 11,600).

The synthesized size stays under the specification's ceiling of 64,000 cells.
