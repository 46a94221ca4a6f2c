Floorplan check on a bad database
=================================

The floorplan check passed on the placed database of route-4 (the layout of
route-5) with the context rows, 30 items. To see the checks of the new
layout fail, a copy of that database was written by an OpenROAD Python
session with the south-east context macro (``u_ctx.u_ram_survivor.u_macro``)
turned from ``MX`` to ``R0`` and the pin ``scan_in[3]`` moved on the south
edge from x 844.2 um to x 2,000 um, under the south row. The check, run
against the same floorplan database, exited with status 1::

    FAIL  context rows on the north and south edges, pins facing the engine  u_ctx.u_ram_survivor.u_macro R0
    FAIL  context rows end at the east core edge  u_ctx.u_ram_metric.u_macro
    FAIL  no cell inside a macro keep-out  2657: fanout83814 in u_ctx.u_ram_survivor.u_macro, ...
    FAIL  north and south pins in the open span, east pins between the rows  scan_in[3] x 2000.0
    floorplan check: FAIL (4 failed)

The turned macro leaves the south row with one macro, so the row's east end
is measured on the metric macro alone, which the second line reports. The
bad copy was not kept.

An earlier bad input, a sample-buffer macro turned to ``R90`` on the
place-9 database, failed the orientation, pair, keep-out and capture-flop
items in the same way.
