CI through global placement
===========================

``make ci`` now runs the flow only through global placement and scan
stitching (3_2_scan.odb), and the floorplan check, the early constraint
check and the scan shift run take that database. The bench, mutant and
coverage checks, the flow and the four-state run go side by side. Keep-outs
are held by the floorplan check only after legalization (``make
check-floorplan`` in the own checks), since the global placement still has
cells over the macros; the CI run prints that line as skipped.

A clean clone of 1445d36 ran ``make ci THREADS=4`` at a lower priority, beside
a detailed route at 8 threads, and passed in 46 minutes:

==================================== ======= =========
part                                 start   minutes
==================================== ======= =========
lock, design, bench, mutants,        0       6
coverage
synthesis                            0       28.5
floorplan and power grid             28.5    0.3
global placement (two passes)        28.8    12
scan stitching                       40.8    0.5
floorplan check, early check, scan   41.3    5
shift (side by side)
==================================== ======= =========

The aim of 20 minutes, and the ceiling of 30, are missed. Synthesis alone
takes 21 minutes on an idle machine, 92% of it in two ABC passes on the flat
netlist (the generic pass inside ``synth`` and the mapping to the kit). A
trial with ``synth -noabc`` took 2 minutes 51 seconds but gave 11% more cell
area, which would move the outline that the limits hold, so the synthesis
script was not changed.
