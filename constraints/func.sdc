# CLOCKS
# clk_adc and clk_core come from one source at 1:3 with rising edges aligned,
# so both start at 0 and their paths are timed as ordinary synchronous paths.
# clk_adc is written as exactly three clk_core periods: at 25.0 ns the timer
# would find edges 1 ps apart and time every core to adc path against that.
create_clock -name clk_core -period 8.333 -waveform {0 4.1665} [get_ports clk_core]
create_clock -name clk_adc -period 24.999 -waveform {0 12.4995} [get_ports clk_adc]
create_clock -name clk_pkt -period 20.0 -waveform {0 10.0} [get_ports clk_pkt]

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.75 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.6 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc clk_pkt}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# The flow leaves the test pins free, so that repair buffers their nets and
# shift paths get hold repair.
if {![info exists ::flow_free_test_pins]} {
  # Root muxes pass the functional clocks and the reset synchronizers are in use.
  set_case_analysis 0 [get_ports test_mode]
  # Every scan flop takes its D input.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# INPUT STREAM
set adc [at_mean_arrival clk_adc]
set samples [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*] s_axis_tuser[*]}]
set_input_delay {*}$adc -max 11.0 $samples
set_input_delay {*}$adc -min 1.0 $samples
set_output_delay {*}$adc -max 12.0 [get_ports s_axis_tready]
set_output_delay {*}$adc -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set pkt [at_mean_arrival clk_pkt]
set bits [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*] m_axis_tuser[*]}]
set_output_delay {*}$pkt -max 9.0 $bits
set_output_delay {*}$pkt -min -0.5 $bits
set_input_delay {*}$pkt -max 9.0 [get_ports m_axis_tready]
set_input_delay {*}$pkt -min 0.0 [get_ports m_axis_tready]

# RESETS
# The reset pins are asynchronous and carry no input delay: their paths into
# the synchronizers are bounded instead.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_adc_n rst_core_n rst_pkt_n}]
# Hold on an asynchronous reset pin has no meaning against any one clock.
set_false_path -hold -from [get_ports {rst_adc_n rst_core_n rst_pkt_n}]

# TEST PINS
set core [at_mean_arrival clk_core]
set test_inputs [get_ports {test_mode scan_en scan_in[*] clk_scan}]
set_input_delay {*}$core -max 2.083 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max 2.083 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# OUTPUT FIFO CROSSING
# clk_core and clk_pkt are asynchronous and meet only in the output FIFO
# (data words, Gray pointers and the reset handshake): each path is held to one
# core period of delay, and hold is not checked.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no fixed edge relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_core]
