# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_adc -period 24.999 [get_ports clk_adc]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK SLEW
# Far below any real tree, so that the slew check must fail here.
set_max_transition 0.01 -clock_path [all_clocks]

# PORTS
# d_in and d_out carry no delay, so that hold5 lies on no timed path.
set_input_delay -clock clk_core 0.5 [get_ports {scan_in scan_en}]
set_output_delay -clock clk_core 0.5 [get_ports {scan_out d_out2}]
set_input_delay -clock clk_adc 0.5 [get_ports rst_n]
