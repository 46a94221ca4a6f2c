Soft blockages at the channel mouths (abandoned)
================================================

The global route of the commit b1dd9ab placement (the RTL at freeze, run
place-9 in the table) overflowed 2,279 times, and the congestion report put
most of it in two boxes: x 600 to 800 um, y 800 to 1,000 um (520 entries),
the east mouth of the sample-buffer column's middle channel, and x 0 to
200 um at the same height (354), its west mouth and the input pins. Every
west-to-east net of the input strip has to pass the macro column through its
three channels.

Two placements from the same netlist were tried, each at 4 threads:

- place-8a: soft placement blockages over each channel and a 40 um band in
  front of its mouth on the engine side.
- place-8b: the same, and back gaps between the pairs widened from 20 to
  60 um, which the core height allows (column 1,618.6 um of 1,716.1 um).

Both stopped in the first iteration of ``repair_timing``. The log did not
move past iteration 0 in 20 minutes (place-8a) and 12 minutes (place-8b),
where the run without blockages printed a line every 10 iterations, about
one a minute::

       0* |  0 | 0 | 0 | 0 | 0 | +0.0% | -1.863 | -405.7 | -457.5 | 471 | pm\[65\]_reg/D

Both runs were stopped and the blockages taken out of the floorplan. The
cause inside the resizer was not found. Wider back gaps alone were not tried
for lack of time, and stay the first remedy for the channel overflow.
