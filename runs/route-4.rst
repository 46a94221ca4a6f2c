Context rows: placement, clock trees and global routing
=======================================================

The RTL of 027f1f3 with the context macros moved from the east column into
two rows along the north and south core edges (e72f881), and every estimate
from placement on taken from the extracted layer RC. ``make`` through global
routing at 5 and 6 threads.

================================ ========= ========= ========= =========
stage                            WNS (ns)  TNS (ns)  hold (ns) overflow
================================ ========= ========= ========= =========
placement (ideal clocks)         -0.032    -0.1      -0.354
clock tree (placement RC)        -0.332    -15.5     0.024
global route (fitted layer RC)   -3.030    -774.7    -0.010    216
================================ ========= ========= ========= =========

The rows cleared the east end. Global routing overflowed 216 times, all of
it inside the ACS fence (x 1,500 to 2,000 um, y 400 to 900 um), one or two
tracks a cell. The context pin edges and the east edge show none.

Setup fell by 2.7 ns from the clock tree to global routing. The worst path
runs through two ``buf_2`` cells that drive 0.42 and 0.51 pF (slews of 1.3
and 1.6 ns)::

     5    0.423    1.339    1.053    5.319 ^ place74381/X (sg13g2_buf_2)
     7    0.508    1.601    1.392    6.711 ^ place74380/X (sg13g2_buf_2)

The second net has 8 pins in a box of 154 x 525 um, 0.14 pF of wire by the
placement estimate. Its global route is 3.6 times as long: with Metal2 at
0.65 and Metal3 at 0.5 of their tracks taken away, the router detours the
nets of the dense ACS region.

Two global routes of the same clock-tree database with less derating:

=========== ================================== ============ ================ ========
run         layer adjustments                  wire length  WNS / TNS (ns)   overflow
=========== ================================== ============ ================ ========
route-4     Metal2 0.65, Metal3 0.5, 0.15 above 8.38 m      -3.030 / -774.7  216
route-4a    Metal2 0.4, Metal3 0.3, 0.1 above   7.57 m      -1.392 / -277.8  0
route-4b    0.2 on every layer                  7.52 m      -1.311 / -255.2  0
=========== ================================== ============ ================ ========

Both route with no overflow. We keep route-4a's adjustments, which leave the
detailed router more room on Metal2 and Metal3 than route-4b's.

The remaining loss from the clock tree to global routing (about 1 ns) is in
the many short nets of the ACS and tracker cones. On 2,465 nets sampled from
route-4a, the global-route capacitance over the placement estimate is 1.25
in total, 1.84 for nets under 5 fF, 1.23 from 5 to 20 fF and 1.1 to 1.16 above
that. A placement that multiplies the layer RC by 1.25 (PLACE_ROUTE_FACTOR)
was tried as b1 (below); the flow keeps a factor of 1.0. The global-route
stage instead repairs setup once more on the global routes and routes the
changed nets again.

Repair on the global routes
---------------------------

route-4c is route-4a's global route followed by the stage's new repair:
repair_design and repair_timing in functional mode with global-route
parasitics inside an incremental global route, then legalization and the
incremental route of the changed nets (4 threads, 31 minutes).

========================== ========= ========= ========= =========
step                       WNS (ns)  TNS (ns)  hold (ns) overflow
========================== ========= ========= ========= =========
global route               -1.392    -277.8    0.031     0
after repair_timing        -0.874    -172.5
legalized and rerouted     -1.068    -227.7    -0.069    0
========================== ========= ========= ========= =========

The repair resized 1,415 cells and added 499 buffers. Legalization and the
new routes took 0.2 ns of it back. The worst path is again one of the ACS
loop, now through a ``buf_1`` that the reroute left on 0.24 pF (1.51 ns of
slew), a net of 8 pins whose driver stands 500 um from its loads. route-4c is
routed in detail and taken on through the ECO stage (see route-5).

The placement with the scaled RC (PLACE_ROUTE_FACTOR 1.25, run b1 in the run
table) placed at -0.938 ns and -60.4 ns with 6% more cell area (1,236,383
um2) than route-4. Its clock trees and global route were stopped to give the
cores to the detailed routes, so it was not judged at global route.
