Placement of the RTL with shortened engine loops
================================================

``make place`` at 4 threads on commit 799bea7: the ACS, tracker and context
changes of commits 6213b28 to 6c31070 and f2e6731, 1f1c45e, with the flow of
place-6. The interpolator change 82feaf2 came later and is not in it.

======================== ============== ==============
figure                   place-6        place-7
======================== ============== ==============
RTL                      bd4193c        799bea7
instances without ABC    58,446         67,676
buffers (synthesis)
cell area after scan     0.838 mm2      0.890 mm2
global placement WNS     -1.926 ns      -2.450 ns
placed WNS / TNS         -0.973 /       -1.133 /
                         -91.4 ns       -141.9 ns
placed cell area         1.032 mm2      1.153 mm2
placed utilization       0.5634         0.5644
======================== ============== ==============

The ACS loop, worst in place-6, is no longer among the ten worst paths. The
worst path is now the tracker's own update loop (``u_track.delta_table`` to
``u_track.advance_n``, -1.13 ns). Unlike the ACS paths of place-5 it is almost
all logic: two ripple-carry sums of about 20 NAND stages each, at 0.06 to
0.1 ns a stage, with little wire. Register copies made to cut fan-out added
9,200 instances.

Next: Kogge-Stone carry trees for the tracker's adders only (the whole design
took ABC past 18 minutes, see ``synth-kogge-stone.rst``).
