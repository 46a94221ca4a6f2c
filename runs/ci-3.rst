CI-3: synthesis without the SAT sweep in the landing check
==========================================================

``make ci`` took 39 to 51 minutes, and synthesis alone 21 to 28 of them
(``runs/ci-2.rst``). Its time is in the generic ABC pass that ``synth``
runs before the mapping to the kit. We timed each command of that pass's
default script on this netlist (c2dba93 after ``synth -noabc -run
fine:check``), one ``abc -script`` call per command from the same saved
design, on a loaded machine:

================================ ===========
ABC commands                     seconds
================================ ===========
strash; &fraig -x                1,286.2
strash; scorr                    11.5
strash; dc2                      18.5
strash; dretime                  12.8
strash; &dch -f                  48.0
strash; &nf                      12.5
strash; map                      14.5
================================ ===========

The SAT sweep (``&fraig -x``) is nearly all of it. A synthesis with the
default script less that command (``SYNTH_SAT_SWEEP = 0``) finished in
about five minutes, with both ABC passes in 140 s:

============================== ============== ==============
figure                         SAT sweep on   SAT sweep off
============================== ============== ==============
instances without ABC buffers  72,776         72,564
cell area after scan (um2)     991,328.8      990,641.7
loop registers, worst slack    -3.49 (pm_n)   -3.76 (pm_n)
                               -4.66 (tracker) -5.04 (tracker)
============================== ============== ==============

The slacks come from the synthesized netlist with ABC's buffers removed,
nets rebuffered by ``repair_design`` and no wire RC, at the slow corner.
They compare the two netlists only, and say nothing of the layout. The loop
logic is 0.3 to 0.4 ns slower without the sweep, so the layout flow keeps
it, and only the landing check leaves it out: ``make ci`` runs the flow
through global placement in ``build/ci`` with ``SYNTH_SAT_SWEEP=0``.

A clean clone of 7df1e5a ran ``.ci/run`` with an empty
``HOME`` at a lower priority, beside two placement and routing runs of 7
threads each, and passed in 21 minutes 23 seconds: the lock check had
nothing to compare (no lock beside the clone), and the design, bench,
coverage and mutant checks, the four-state run, the floorplan check, the
early constraint check of both modes and the scan shift run (16 chains of
367 or 368 flops) passed.

A clean clone of a9402a3, the last flow change of this series, ran it again
the same way beside a detailed route of 12 threads and passed in 29 minutes
13 seconds, under the limit of 30 but over the aim of 20 when the machine
is shared.

Not done: the landing check's netlist is not the layout's, so it does not
check that the layout flow's own synthesis still runs. ``make layout`` and
``make signoff`` do.
