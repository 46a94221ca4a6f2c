Floorplan check on a bad database
=================================

The floorplan check passed on the placed database of the whole RTL (30
items, ``make check-floorplan``). To see it fail, a copy of that database
was written with ``u_sbuf.u_ram_1_odd.u_macro`` turned to ``R90`` (an OpenROAD
Python session, ``setOrient R90``) and checked against the same floorplan
database. The check exited with status 1::

    FAIL  macro orientation R0 or MX  u_sbuf.u_ram_1_odd.u_macro R90
    FAIL  macro pairs face a channel  u_sbuf.u_ram_1_even.u_macro
    FAIL  no cell inside a macro keep-out  152: _135063_ in u_sbuf.u_ram_1_odd.u_macro, ...
    FAIL  capture flops within 50 um of their macro pins  30 far: u_sbuf.capture[112]_reg 597 um from u_sbuf.u_ram_1_odd.u_macro/B_DOUT[16], ...
    floorplan check: FAIL (4 failed)

The turned copy was not kept.
