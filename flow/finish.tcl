set stage_input $::env(STAGE_DIR)/5_3_eco.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_DIR)/reports

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source [file join [file dirname [info script]] rc.tcl]
global_connect

# FINAL VIEWS
# Written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/6_final.v

# EXTRACTION
# The kit's rules hold one nominal corner. Each timing corner reads a copy
# whose capacitance unit carries the corner's scale (RC_CORNER_SCALE), as
# sign-off's maximum and minimum RC do.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/6_final.spef
set handle [open $::env(STAGE_DIR)/6_final.spef]
set spef [read $handle]
close $handle
foreach {corner scale} $::env(RC_CORNER_SCALE) {
  if {[regsub {\n\*C_UNIT 1 PF\n} $spef "\n*C_UNIT $scale PF\n" scaled] != 1} {
    error "6_final.spef has no '*C_UNIT 1 PF' line to scale"
  }
  set handle [open $::env(STAGE_DIR)/6_final_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $::env(STAGE_DIR)/6_final_$corner.spef
}

# FINAL TIMING
# Reported in functional mode, as sign-off times it.
set handle [open $reports/final_summary.txt w]
puts $handle "functional mode, propagated clocks, extracted parasitics"
puts $handle "wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $handle "hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $::env(FILL_CELLS)} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $handle "std_area_um2 [format %.0f $std_area]"
puts $handle "utilization [format %.4f [expr {($std_area + $macro_area) / $core_area}]]"
close $handle

report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_latency -scenes slow -digits 3 > $reports/final_clocks.txt
report_clock_latency -scenes fast -digits 3 >> $reports/final_clocks.txt

set handle [open $reports/final_electrical.txt]
set counts [dict create slew 0 capacitance 0 fanout 0]
set kind ""
while {[gets $handle line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
  if {[string match *VIOLATED* $line]} {
    if {$kind eq ""} { error "electrical report line outside a section: $line" }
    dict incr counts $kind
  }
}
close $handle
set summary [open $reports/final_summary.txt a]
dict for {kind count} $counts { puts $summary "max_${kind}_violations $count" }
close $summary
