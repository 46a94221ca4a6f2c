Placement of the RTL with the shortened engine loops
====================================================

``make place`` on commit bd4193c (the tracker, timing-loop and ACS select
changes of the engine) at 8 threads. Synthesis took 17 minutes, against 3.4 for
place-4: nearly all of it (961 s) in the two ABC passes, on the new carry-select
and AND-OR pick structures of the interpolator and tracker bank. Placement then
took 7 minutes. Timing is at the slow corner with placement parasitics and ideal
clocks, in functional mode, with every scan flop stitched.

======================== ============== ==============
figure                   place-4        place-5
======================== ============== ==============
instances (synthesis)    54,196         58,446
flops                    4,332          4,381
core                     2,661.1 x      2,685.1 x
                         1,663.2 um     1,678.3 um
starting utilization     0.5200         0.5203
placed utilization       0.5326         0.5338
WNS / TNS                -8.746 /       -6.650 /
                         -3,606.9 ns    -2,547.9 ns
hold, fast corner        -0.269 ns      -0.267 ns
======================== ============== ==============

The tracker update fell from -8.7 to about -4.9 ns, and the worst path is now
the ACS loop itself. Failing endpoints by path, worst slack first (from a
``find_timing_paths`` grouping of the placed database)::

    -6.65   30  u_acs.g_state -> u_acs.g_state
    -6.40    7  u_acs.g_state -> source
    -6.27   74  u_acs.g_state -> pm
    -5.96   31  eng_slot -> u_ctx.a_din
    -5.58   61  u_acs.g_state -> dec
    -5.57   40  dec -> u_track.advance
    -5.14   54  u_interp.dtau -> u_interp.g_part
    -4.86   40  dec -> omega
    -4.12  192  bm_l -> metric

Diagnosis
---------

An unplaced trial of the engine alone (synthesis and the same repair, no
placement) gave -0.35 ns on the tracker loop and +0.39 ns on the ACS. Placed, the same loops lose 5 to 6 ns:
the ACS state register ``g_state`` and the decisions drive every one of the 64
candidate selects and 28 comparators of each state, and ``repair_design``
builds those fan-outs from chains of the smallest buffer across an engine band
about 1,000 um wide. Where the ACS cells lie in the band was not measured.

Next
----

- Keep the ACS, branch metrics and tracker bank together (a region or a
  cluster constraint) and duplicate the decision and state registers per state
  in the RTL, so that no loop net has more than a few dozen loads.
- Buffer the core reset net as a tree of large buffers before timing repair.
- Map the loop adders to parallel-prefix adders by module (see
  ``synth-kogge-stone.rst``).

Not checked: hold with a clock tree, the fast corner beyond ideal clocks,
routing.

.. image:: place-5/placement.png
