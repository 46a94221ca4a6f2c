Detailed routing of the context-row layout
==========================================

Guides with Metal2 crowded (route-5a)
-------------------------------------

route-4c's repaired global route (Metal2 derated to 0.4, Metal3 to 0.3,
Metal4 and Metal5 to 0.1) was routed in detail at 8 threads. The first pass
ended after 32 minutes with::

    [INFO DRT-0199]   Number of violations = 47248.
    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  10085      0    183      0    224      0     42
    Short                0    115  16750    148   4220      9   1202      6   1326

The second pass stood at 36,186 after another 20 minutes and the run was
stopped. Metal2 carries the pin access of every cell, and global routing had
been given 60% of its tracks. In route-2, with Metal2 derated to 0.65, the
first pass left 27,022 and the second 6,970.

Guides from a second global route
---------------------------------

The stage now repairs on a global route with the lighter derating, which
gives the shorter routes that the repairs are judged on, and then routes
every net globally once more for the guides with Metal2 held back further
(GRT_GUIDE_ADJUSTMENTS). Two such routes of route-4c's database:

========= ======================================= ========== ================ =========
run       guide adjustments                       overflow   WNS / TNS (ns)   Metal2 use
========= ======================================= ========== ================ =========
route-5b  Metal2 0.65, Metal3 0.3, 0.1 above       5          -2.142 / -450.2  44.6%
route-5c  Metal2 0.55, Metal3 0.35, 0.1 above      8          -1.696 / -354.6  41.8%
========= ======================================= ========== ================ =========

Both were routed in detail side by side at 6 threads. After two passes
route-5b stood at 9,926 violations and route-5c at 12,123, and route-5c was
stopped. route-5b routed clean in 1 hour 10 minutes of router time (about
1 hour 25 minutes with pin access)::

    pass                 0       1      2     3    4    5    6
    violations      32,123   9,926  9,806   327   55   11    0

The routed database has no router violation. check_antennas reports 250
nets (262 pins) over the ratio, which the ECO stage repairs. The guides'
adjustments of route-5b (Metal2 0.65, Metal3 0.3, Metal4 and Metal5 0.1)
are the flow's GRT_GUIDE_ADJUSTMENTS.
