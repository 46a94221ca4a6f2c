First routed run
================

We took the place-5 database (RTL of bd4193c, setup -6.65 ns with ideal
clocks) through the new back-end stages to GDS, on 8 threads::

    make -o build/be/3_3_place.odb cts BUILD=build/be
    make -o build/be/3_3_place.odb -o build/be/4_cts.odb route BUILD=build/be
    make -o build/be/3_3_place.odb ... -o build/be/5_2_route.odb final BUILD=build/be

The ``-o`` options hold the placed database as it was, since the RTL in the
tree had changed since place-5 and the synthesis stamp would otherwise have
asked for a new synthesis. Timing is in functional mode, at the slow corner
for setup and the fast corner for hold.

======================== ========= ========= ========= ========= ===========
stage                    minutes   WNS (ns)  TNS (ns)  hold (ns) other
======================== ========= ========= ========= ========= ===========
placement (place-5)                -6.650    -2,547.9  -0.267    ideal clocks
clock tree               8.8       -6.355    -2,703.9  -0.061    placement RC
global route             3.6       -6.479    -2,862.5  -0.214    overflow 192
detailed route           29.0                                    0 markers
final, extracted         2.4       -8.446    -3,213.6  -0.109    286 antenna nets
======================== ========= ========= ========= ========= ===========

The final time includes extraction, the GDS (582,366 via instances in the top
cell) and the picture. Standard cells are 961,558 um2 after the run, at a
utilization of 0.5477, against 899,286 um2 placed.

.. image:: route-1/layout.png

Clock trees
-----------

Each root mux drives its own tree, with leaf clusters of 8 and a buffer every
300 um. At 100 um the core tree was 17 to 18 buffers deep and reached 3.5 ns;
at 300 um it is 8 to 9 deep. The tree builder still left a tail of early leaf
clusters, so 474 delay cells now pad them to within 0.4 ns of the latest
register. clk_adc (3 cells) and clk_pkt (4 cells) are padded at the root to
the 2.219 ns that clk_core has at its 43 registers fed by clk_adc. Register
latency after repair, slow corner, placement RC:

========= ========= ========= ========= =========
clock     min (ns)  mean (ns) max (ns)  spread
========= ========= ========= ========= =========
clk_adc   2.116     2.298     2.421     0.305
clk_core  2.107     2.212     2.589     0.482
clk_pkt   2.090     2.191     2.264     0.174
========= ========= ========= ========= =========

The SRAM clock pins stand 0.23 to 0.35 ns ahead of their domain, except the
clk_adc pins of ``u_ram_1_odd`` (0.10 ns) and of ``u_ram_2_*`` (0.02 ns),
where the branch offered no level in between. ``report_clock_latency`` counts
those early pins too, so it reads 0.69, 0.88 and 0.39 ns of skew. After
extraction it reads 1.41 to 2.18 ns for clk_core and 1.49 to 2.19 ns for
clk_adc.

In shift mode (``constraints/shift.sdc`` on the extracted final database, in
a session of its own) clk_scan reaches the clock pins in 2.02 to 3.21 ns at
the slow corner, over the 3.0 ns limit. The latest pins are the clk_pkt
registers, since the scan clock runs about 1,300 um further to the clk_pkt
mux in the east and then meets the root padding meant for functional mode.
Hold in shift mode is -0.25 ns at the fast corner. The hold repair reads the
functional SDC with the test pins free, which has no clk_scan, so the paths
that cross trees in shift mode are not repaired.

Global route
------------

With 50 congestion passes the router took 13.5 minutes and left 38
overflows, and with 10 passes it took 1.7 minutes and left 192. We kept 10.
The overflow sits in two places on the congestion map: the east mouth of the
west column's middle channel (``u_ram_1_even`` and ``u_ram_1_odd``, x 700 to
800 um, y 800 to 900 um), and the west mouth of the east channel between
``u_ram_tracker`` and ``u_ram_parameter``. Both open into the densest engine
cells, and all their horizontal demand must leave through a mouth, since
Metal3 and Metal4 stop at the macro obstructions and the SRAM grid straps
thin out Metal5. The detailed router resolved all of it. From the final
congestion report::

    Metal3          487463        229394           47.06%             3 /  0 / 43          487463        229394           47.06%             3 /  0 / 43
    Metal4          688838        162957           23.66%             0 /  2 / 30
    Metal5          870685        175411           20.15%             5 /  0 / 119
    Total          2325398        689606           29.66%             8 /  2 / 192

A diode beside every SRAM input gave 3,440 cells in the channels. Inputs held
by a tie cell now get none, which leaves 880.

Failed or unchecked
-------------------

- Antennas are open: 299 nets at global route, 286 after detailed routing.
  ``repair_antennas`` at global route stalled twice, because its reroute of
  about 690 nets through the congested mouths ran past 8 and 11 minutes. We
  stopped both runs, and the repair is off (``ANTENNA_ITERATIONS = 0``).
- Setup fell from -6.48 ns at global route to -8.45 ns once extracted. The
  worst path drives 0.27 pF from a ``nor2_1`` (2.9 ns), and 357 pins break the
  slew limit, because nothing repairs the design after global route yet.
- ``clkbuf_0_clk_pkt_root`` drives 16 loads, past the kit's fanout limit of
  8. The clock-tree report showed it. The tree step now splits such nets
  (two buffers of 8 in a trial of that step, register spread 0.04 ns), but
  this run predates the change.
- Shift mode misses the insertion limit (3.21 ns) and hold (-0.25 ns), as
  described above.
- Two SRAM-driven flops have a fanout of 9, their diode included.
- Hold at the fast corner is -0.109 ns after extraction. It was repaired only
  on placement RC.
- signoff was not run, since signoff/mlsd.toml reads build/flow, which this
  run does not write.
