# CLOCKS
create_clock -name clk_scan -period 40.0 -waveform {0 20.0} [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: the root muxes pass clk_scan into all three trees, the resets
# bypass their synchronizers and every scan flop takes its SCD input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ALL PORTS
set scan [at_mean_arrival clk_scan]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ne "clk_scan"} { lappend inputs $port }
}
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]
