Timing-driven placement and functional-mode repair
==================================================

The place-5 netlist (commit bd4193c) placed again with the flow changes of
commit 7d8085e, at 4 threads. Two faults of the placement stages were found
by reading the repair log of a trial that repaired every endpoint:

- With the test pins free, as the flow leaves them for repair, the worst
  paths run from ``test_mode`` and ``rst_core_n`` through the reset bypass to
  ``s_axis_tready``. They exist only in shift mode, no move helps them, and
  ``repair_timing`` spent every pass on them::

      Iter | ... |    WNS   |   StTNS    | Viol | Worst
      0*   | ... |  -22.246 |    -2907.3 | 4037 | s_axis_tready
      320* | ... |  -11.409 |    -2878.8 | 4037 | s_axis_tready

  Setup repair now runs with ``test_mode`` and ``scan_en`` held at 0.
- Global placement spread the cells at a target density of 0.60 with one
  site of padding on each side (1.195 mm2 of padded cell area for 0.838 mm2
  of cells), and without timing weights. The engine loops then crossed a band
  about 1,000 um wide on nets driven by single-strength gates.

With the test pins held, full repair on the place-5 placement reached only
-5.64 ns (from -9.83 ns after ``repair_design``). Timing-driven global
placement with no padding at a density of 0.65 gave -1.93 ns at global
placement, and -0.97 ns after full repair.

======================== ============== ==============
figure                   place-5        place-6
======================== ============== ==============
global placement WNS     -171 ns        -1.926 ns
                         (unbuffered)   (placer's own repair)
placed WNS / TNS         -6.650 /       -0.973 /
                         -2,547.9 ns    -91.4 ns
hold, fast corner        -0.267 ns      -0.270 ns
standard-cell area       0.899 mm2      1.032 mm2
placed utilization       0.5338         0.5634
======================== ============== ==============

The placer's repair rounds added 20% of cell area (26,577 buffers in the
placed database). All remaining failing endpoints are in the ACS loop, which
the RTL of commit 76954c0 shortens. Routability at the higher density was not
checked here.

.. image:: place-6/placement.png
