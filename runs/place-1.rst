First placement of the whole RTL
================================

The first RTL with every unit instantiated went through synthesis,
floorplan, power grid, global placement, scan stitching and detailed
placement (``make place``, 8 threads, 8.5 minutes). The stage then ran
``repair_design`` only.

Synthesis gave 62,359 instances without the ABC buffers (57,728 logic cells,
4,619 flops) and 0.851 mm2 of standard cells after scan replacement. The
floorplan came out at 2,721.6 x 1,701.0 um of core with the 60 um channels,
and a utilization of 0.5204.

::

    wns_ns -13.792
    tns_ns -14861.154
    Startpoint: u_track.g_state[7].source[6]_reg
    Endpoint: pm[61]_reg

Cause
-----

Three kinds of path failed at the slow corner:

- The synchronous core reset is taken on clk_adc (``u_rst_core_adc``) and
  reaches about 800 flops of the output FIFO and the interpolator through
  chains of ``sg13g2_buf_1`` that ``repair_design`` built for fanout. These
  paths have one core period, since clk_adc and clk_core are synchronous.
- Tracker to path metric (``pm``) and context to interpolator paths hold
  about 50 cell levels, 21.5 ns of logic against 8.3 ns.
- Fanout buffers left by ``repair_design`` are the smallest buffer, with
  slews near 1 ns.

Fix
---

A trial ``repair_timing -setup -repair_tns 0`` on the same database took
12 minutes:

========================= ========== ============
step                      WNS (ns)   TNS (ns)
========================= ========== ============
after ``repair_design``   -13.792    -14,861
after ``repair_timing``   -3.922     -3,377
========================= ========== ============

The placement stage now runs that repair. The remaining miss is in the RTL:
the path-metric recursion and the 1:3 write-address path (``u_sbuf``
ring base to ``write_enable``, -1.41 ns) are longer than their cycle.

Not checked: hold with a clock tree, routing, and the fast corner beyond the
ideal-clock figure.
