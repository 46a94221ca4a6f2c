# Fuyuel-MLSD, level mlsd: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                       # ceiling: twice the planned 32,000 instances

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # TopMetal1 and TopMetal2 carry power

# CLOCKS

[[timing.clock]]
name = "clk_core"
period_ns = 8.333                   # 120 MHz, met at the slow corner
uncertainty_ns = [0.05, 0.25]       # hold 50 ps, setup 3% of the period
modes = ["func"]

[[timing.clock]]
name = "clk_adc"
period_ns = 25.0                    # 40 MHz, synchronous to clk_core at 1:3
uncertainty_ns = [0.05, 0.75]
modes = ["func"]

[[timing.clock]]
name = "clk_pkt"
period_ns = 20.0                    # 50 MHz, asynchronous
uncertainty_ns = [0.05, 0.6]
modes = ["func"]

[[timing.clock]]
name = "clk_scan"
period_ns = 40.0                    # 25 MHz from the test pins
uncertainty_ns = [0.05, 1.2]
modes = ["shift"]

# PORTS

[[timing.port]]
name = "s_axis_tready"
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "s_axis_*"
input_ns = [1.0, 11.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "m_axis_tready"
input_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "m_axis_*"
output_ns = [-0.5, 9.0]             # external hold 0.5 ns
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "*"                          # clocks, resets and test pins
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["func"]

[[timing.port]]
name = "*"                          # every port in scan shift, against clk_scan
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10
modes = ["shift"]

# GOALS

[[goal]]
figure = "bench_symbols_per_frame_min"   # 16 per 1,920 core cycles is 1 Msym/s a channel
min = 16

[[goal]]
figure = "bench_latency_cycles_max"      # last sample in to block out, core cycles
max = 6000

[[goal]]
figure = "bench_latency_cycles_spread"   # the same for every channel, rate and packet
max = 0

[[goal]]
figure = "bench_crossing_pkt_cycles_max" # output crossing, clk_pkt cycles
max = 3

[[goal]]
figure = "die_area_um2"                  # outline at RTL freeze: 1.6:1, 52% starting utilization
min = 4870000                            # 2,793.6 x 1,761.5 um = 4.92 mm2, within 1%
max = 4970000
