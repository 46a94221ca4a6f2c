Placement with setup repair
===========================

``make place`` on the RTL of the engine-loop timing change (with the sample
buffer and tracker edits that were in progress) took 9.4 minutes on 8
threads. The placement stage now runs ``repair_timing -setup`` on the worst
path of each endpoint after ``repair_design``. Timing is at the slow corner
with placement parasitics and ideal clocks, in functional mode, with every
scan flop stitched.

======================== ==============
figure                   value
======================== ==============
instances (synthesis)    54,196 without ABC buffers
flops                    4,332 (4,306 scan, 26 synchronizer stages)
core                     2,661.1 x 1,663.2 um
starting utilization     0.5200
placed utilization       0.5326
standard cells placed    850,836 um2
scan chains              16 of 269 or 270 flops, 2 lockup latches
WNS / TNS                -8.746 ns / -3,606.9 ns
hold, fast corner        -0.269 ns (ideal clocks)
======================== ==============

.. image:: place-4/placement.png

The picture is ``runs/place-4/placement.png``: macros grey, flops red, other
cells blue, buffers green.

Failing endpoints by path, worst slack first (1,805 endpoints)::

    -8.75   36  dec -> theta
    -8.12   40  dec -> omega
    -5.95   79  u_acs.g_state -> pm
    -5.68   31  u_acs.g_state -> u_acs.g_state
    -5.22  165  u_ctx.job_line -> u_interp.g_part
    -4.44   17  eng_slot -> u_ctx.a_din
    -3.29  192  bm_l -> metric
    -2.76  768  u_rst_core_adc.sync_stage2 -> u_out.fifo

Cause
-----

The survivor decisions (``dec``) reach the tracker phase and frequency
(``theta``, ``omega``) through about 55 cell levels in one core cycle. The ACS
state, path metric and interpolator paths are 5 to 6 ns over. These are
RTL depths, which sizing and buffering at placement do not remove. The
core reset taken on clk_adc still loads the 768 output FIFO words through
one enable.

The floorplan check passed on this database. The placed figure misses the
target of -0.42 ns by 8.3 ns.

Not run: clock tree, routing, hold repair, and timing with extracted
parasitics.
