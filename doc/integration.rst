Integration notes
=================

``mlsd`` is one flat hard block. It sits between the channelizer on its west
edge and the packet assembler on its east edge, and it needs four clocks,
three resets and one supply pair from the chip. The ports, fields and budgets
are tabled in the Fuyuel-MLSD interface. These notes cover what
the chip has to provide around them.

Clocks
------

========== ======== ==================================================================
clock      rate     what the chip must provide
========== ======== ==================================================================
clk_core   120 MHz  from the chip clock unit
clk_adc    40 MHz   from the same source as clk_core, 1:3, rising edges aligned at the
                    block's pins
clk_pkt    50 MHz   from the host side, with no relation to the other two
clk_scan   25 MHz   from the test pins, used only with ``test_mode`` high
========== ======== ==================================================================

- Paths between clk_adc and clk_core are timed as ordinary synchronous paths,
  and the block balances the two trees at the flops that exchange data. Any
  skew that the chip adds between the clk_adc and clk_core pins comes out of
  the 0.6 ns skew budget at those flops, so the two pins should be fed from one
  point.
- Insertion delay inside the block is at most 3.0 ns for every clock, to match
  the channelizer's.
- The clocks must run while the resets are asserted, because most flops are
  reset on clock edges.

Resets
------

``rst_adc_n``, ``rst_core_n`` and ``rst_pkt_n`` are active low and may be
asserted and released in any order. Each must stay low for at least 100 ns
with its clocks running. At power-up we expect all three to be asserted
together and released once the clocks are stable.

- After ``rst_core_n`` rises the core clears its context for 480 core cycles
  (4 us). ``s_axis_tready`` stays low for that time and the channelizer holds
  its beat, as AXI4-Stream requires.
- The input then accepts and discards beats until the next frame start, and
  the engine starts on that frame. The first blocks sent are flagged.
- A reset of one domain alone is allowed at any time. What each does at the
  ports is given in the Fuyuel-MLSD interface, section *Resets at the ports*.

Latency
-------

Every block leaves a fixed number of core cycles after its last sample enters:
``LATENCY_CYCLES``, a constant set by the RTL. It is 3,888 cycles (32.4 us),
as the workload run measures, with no spread between blocks. It is the same for
every channel, rate and packet, and the specification limits it to 6,000
cycles. The output crossing adds up to three
clk_pkt cycles (60 ns).

To remove the latency, the assembler subtracts ``LATENCY_CYCLES`` x 8.333 ns
from the arrival time of a block's first beat. The residue is the crossing,
0 to 60 ns. The block index in ``m_axis_tuser`` counts input frames, so a block
can also be tied to the input frame that carried its samples.

The latency stays constant only while ``m_axis_tready`` is high. The assembler
must keep it high. The output FIFO holds 16 beats, about five blocks, so a stall
delays the blocks behind it, and a longer one drops whole blocks. The next
block sent after a drop carries the drop flag.

Test
----

============ ========= =========== ===========================================
mode         test_mode scan_en     clocks
============ ========= =========== ===========================================
func         0         0           clk_core, clk_adc and clk_pkt
shift        1         1           clk_scan into all three trees
============ ========= =========== ===========================================

- There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, whose lengths are
  within 5% of each other. At the last placement they held 269 or 270 flops
  each. Chain order and lengths are taken from the stitched netlist.
- ``test_mode`` also bypasses the reset synchronizers, so the reset pins reach
  the flops directly. They must be held high during shift.
- Only shift is a constrained test mode. Capture with ``test_mode`` high and
  ``scan_en`` low is not timed, and hold between the clock trees in capture is
  not checked.
- The BIST ports of the SRAM macros are tied off inside the block. There is no
  memory test access at the boundary.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on TopMetal2.
The ten ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros have their ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins on Metal4. ``VDD!`` and ``VDDARRAY!`` are joined
to ``VDD`` and ``VSS!`` to ``VSS`` by the block's own grid, so the chip
connects only the block pins.

The static IR drop inside the block is held within 3% of the supply on each
rail, measured from its TopMetal2 pins. Any drop in the chip grid up to those
pins adds to it.

Hand-off
--------

The hand-off views are built from the final routed database:

============ =====================================================================
view         content
============ =====================================================================
GDS          layout of the block
LEF          abstract with pins, obstructions and supply pins
Liberty      timing model of the block at the slow, typical and fast corners
netlist      final Verilog netlist with the scan chains stitched
SPEF         extracted parasitics of the routed block
SDC          constraints for the func and shift modes
============ =====================================================================

Timing reports at the three corners come with them. The flow ends at detailed
placement so far, so none of these views has been built yet.

The block is signed off only when one full sign-off run passes at every corner
in both modes, together with the project's own checks. Until then any hand-off
is from the best routed database, and the open items stand in the sign-off
pending list with their figures.
