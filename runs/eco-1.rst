Repairs after routing
=====================

We added an ECO stage between detailed routing and the finish
(``flow/eco.tcl``, ``make eco``, 5_3_eco.odb). It was tried on the routed
database of route-1 (old netlist of bd4193c), at 4 threads::

    make -o BUILD/5_2_route.odb eco BUILD=... THREADS=4 \
      ECO_SETUP_PASSES=1 ECO_HOLD_PASSES=2 ECO_ANTENNA_ROUNDS=0

The pass counts were cut on the command line so that the trial reached the
router in time. The design of record was still in detailed routing, so the
stage has not yet run on it.

The stage reads the routed antennas first, then opens an incremental global
route, repairs slew, capacitance and fanout with the test pins free, setup in
functional mode and hold at both corners. Each gate that check_antennas
found over its ratio gets a diode beside it. Only new and resized cells are
legalized, all others being locked for the step. Every net whose pins
changed, or that reaches a moved cell, loses its wires, and the incremental
global route and an incremental detailed route take them up again.

Layer RC
--------

Global-route RC read setup 2 ns better than extraction in route-1 (-6.48
against -8.45 ns). We compared the routed length per layer of the 400 longest
nets (from the DEF) with their OpenRCX resistance and capacitance (from the
SPEF) and fitted a value per layer:

========= ============== ============== ============== ==============
layer     C, platform    C, extracted   R, platform    R, extracted
          (fF/um)        (fF/um)        (ohm/um)       (ohm/um)
========= ============== ============== ============== ==============
Metal2    0.169          0.169          2.54           0.51
Metal3    0.183          0.158          1.54           0.45
Metal4    0.166          0.157          0.63           0.46
Metal5    0.086          0.194          0.68           0.44
========= ============== ============== ============== ==============

Long nets run 40% of their length on Metal5, where the platform gives less
than half the extracted capacitance. That is the optimism. Its resistance is
too high on every layer, which on these nets counts for less. The fitted
values are now ``ROUTE_LAYER_RC`` and are set in global routing and in the
ECO stage. With them, global-route RC reads the routed route-1 database at
-8.54 ns against -8.45 ns extracted. The placement estimate
(``set_wire_rc``) keeps the platform values: its capacitance of 0.173 fF/um
matches the extracted mix, and its resistance of 2.07 ohm/um is about four
times the extracted one, which is pessimistic.

Trial on route-1
----------------

Functional mode, slow corner for setup, fast corner for hold:

============================== ========= ========= ========= ====== ====== ======
state                          WNS (ns)  TNS (ns)  hold (ns) slew   cap    fanout
============================== ========= ========= ========= ====== ====== ======
routed, extracted              -8.446    -3,213.6  -0.109    357    95     3
routed, global-route RC        -8.542    -3,803.7  -0.078    343    83     3
repaired, global-route RC      -7.230    -3,126.5  0.032     0      0      1
============================== ========= ========= ========= ====== ====== ======

repair_design resized 56 cells and added 115 buffers on 136 nets. One setup
pass over 168 endpoints (2 minutes) added 93 buffers and resized 44 cells,
and hold repair added 16 buffers. The routed database had 286 antenna nets
(311 gates), each of which got a diode. 634 cells were legalized, with
0.0% change of wire length. The incremental detailed route then spent about
12 minutes on pin access and track assignment and left 9,557 router markers
after its first pass, which the later passes work down.

Failed or unchecked
-------------------

- The first trial stopped in the ECO's detailed route with DRT-1010, a
  non-orthogonal Metal2 wire. The stage had extracted the database before
  repairing it, and OpenRCX rewrites the wires it reads. The stage no longer
  extracts; the figures before repair use global-route RC.
- repair_timing with buffer removal stopped with GRT-0013 (a removed buffer's
  nets merged under the incremental global route), so the stage skips
  buffer removal.
- Shift-mode constraints cannot be read into the same session after the
  functional ones. The sign-off helper refuses a second input delay with a
  reference pin (m_axis_tready), and after delete_clock the timer crashed on
  the stale reference-pin delays. Shift hold repair needs a session of its
  own and is not in the stage yet.
- The trial's detailed route had not ended when this record was written, so
  there is no 5_3_eco.odb yet, and no extracted figures, antenna count or
  sign-off run after the ECO. The post-route antenna round
  (``ECO_ANTENNA_ROUNDS``) has not run.
- Setup repair is slow at this slack: one pass visits 10% of the violating
  endpoints, 168 of them in 2 minutes here. ``ECO_SETUP_PASSES`` is 10.
