set stage_input $::env(STAGE_DIR)/5_4_eco.odb
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::env(PLACE_ROUTE_FACTOR) $::env(ECO_ROUTE_FACTOR)
stage_timing $::env(SDC_FUNC) -tree_built -free_test_pins -layers -dont_use

# LAST VIOLATIONS
# Hold endpoints that the routed ECO leaves get a delay cell at the pin, scan
# links over the antenna ratio get buffers along them, and drivers at their
# capacitance limit get a stronger cell. With none of these, only the fill is
# taken out and placed again.
set summary [open $reports/eco_last_summary.txt w]
remove_fillers
estimate_parasitics -placement
read_corners $::env(STAGE_DIR)/eco_last
eco_snapshot

# HOLD ENDPOINTS
# The routed round's hold repair judges the changed nets on estimates, and
# its detailed route moves some wires. route-6i and route-6k both missed
# hold by 0.010 ns at u_sbuf.u_ram_2_odd B_ADDR[0] at the fast corner,
# though their hold repairs had left every endpoint at +0.024 and +0.055 ns
# or more.
# Each functional endpoint under ECO_LAST_HOLD_MARGIN at the fast corner
# with more than ECO_LAST_SETUP_GUARD of setup slack gets ECO_LAST_HOLD_CELL
# in front of its pin.
eco_functional_mode
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_LAST_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
# Setup slack is read only after the path list is no longer needed, because
# reading it searches again and can free the paths (signal 11 in the first
# version of this stage).
set hold_pins {}
foreach entry $ends {
  lassign $entry pin hold
  if {[sta::Pin_is_top_level_port $pin]} {
    puts $summary [format "hold %.3f ns left at port %s" $hold [get_full_name $pin]]
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup < $::env(ECO_LAST_SETUP_GUARD)} {
    puts $summary [format "hold %.3f ns left at %s: setup slack %s" $hold [get_full_name $pin] $setup]
  } else {
    lappend hold_pins $entry
  }
}
eco_free_test_pins
set hold_cells 0
foreach entry $hold_pins {
  lassign $entry pin hold
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[[$inst getMaster] isBlock]} {
    # 10 um off the macro edge nearer the pin
    set macro_box [$inst getBBox]
    if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
      set y [expr {[$macro_box yMin] / double($dbu) - 10.0}]
    } else {
      set y [expr {[$macro_box yMax] / double($dbu) + 10.0}]
    }
  }
  insert_buffer -buffer_cell $::env(ECO_LAST_HOLD_CELL) -load_pins $pin -location [list $x $y] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  puts $summary [format "hold %.3f ns at %s: %s" $hold $name $::env(ECO_LAST_HOLD_CELL)]
  incr hold_cells
}

# SCAN LINKS OVER THE ANTENNA RATIO
# Two diode rounds on route-6i left two nets over the ratio, both at the
# scan data input (SCD) of a flop 280 and 400 um from the flop before it in
# its chain. Each pin had three or four diodes beside it, but the router
# joined them to the net above Metal2, so the Metal2 run into the pin had no
# diode at its own level (ratios 246 and 303 against 200). Such a link gets
# buffers evenly along it, one for every ECO_LINK_SPAN um, so that each gate
# carries a share of the wire. One buffer halfway left the 414 um link at
# 203. SCD is read only in shift mode, whose clock leaves 40 ns, so the
# buffers cost no functional path. Any other pin still over the ratio is
# only reported.
check_antennas -report_file $reports/eco_last_antennas_before.txt
set handle [open $reports/eco_last_antennas_before.txt]
set pin ""
set over {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $over} { lappend over $pin }
}
close $handle
puts $summary "pins over the antenna ratio: [llength $over] $over"
set links {}
foreach name $over {
  set sta_pin [get_pins $name]
  if {[llength $sta_pin] != 1} { error "antenna report names $name, which is not one pin of the design" }
  if {[[[sta::sta_to_db_pin $sta_pin] getMTerm] getName] eq "SCD"} {
    lappend links $sta_pin
  } else {
    puts $summary "left: $name is not a scan data input"
  }
}

set buffers 0
foreach sta_pin $links {
  set iterm [sta::sta_to_db_pin $sta_pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} { error "no driver on the net of [get_full_name $sta_pin]" }
  lassign [[$driver getInst] getLocation] x0 y0
  lassign [[$iterm getInst] getLocation] x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {max(1, int(ceil($length / $::env(ECO_LINK_SPAN))) - 1)}]
  set load $sta_pin
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {($x0 + ($x1 - $x0) * $index / ($count + 1.0)) / $dbu}]
    set y [expr {($y0 + ($y1 - $y0) * $index / ($count + 1.0)) / $dbu}]
    set buffer [insert_buffer -buffer_cell $::env(ECO_LINK_BUFFER) -load_pins $load -location [list $x $y] \
      -buffer_name eco_link_buf_$buffers -net_name eco_link_net_$buffers]
    set load [get_pins [get_full_name $buffer]/A]
    incr buffers
  }
  puts $summary [format "%d buffers for %s, %.0f um from its driver" $count [get_full_name $sta_pin] $length]
}

# SETUP PATHS
# The routed round repairs slew, capacitance and hold, not setup. On
# rel-10c7d21 the worst paths (-0.64 ns into u_acs.pm_copy) ran from a
# tracker register's sdfrbpq_1 into 0.071 pF (0.60 ns) and through two
# placement buffers of drive 1, one of them with eight loads (0.40 ns of
# slew). Cells on failing paths are sized in place, with no new buffers, so
# that only their own nets are routed again.
set before [llength [lmap inst [$block getInsts] { if {[eco_changed $inst]} { set inst } else continue }]]
# The resizer's cell swaps stop in the global router's callback (signal 11
# in addDirtyNet) unless an incremental global route is open. Its guides
# are redrawn below with every other changed net's.
global_route -start_incremental
eco_functional_mode
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -skip_vt_swap \
  -skip_crit_vt_swap -repair_tns $::env(ECO_LAST_SETUP_TNS) -max_passes $::env(ECO_LAST_SETUP_PASSES)
eco_free_test_pins
global_route -end_incremental
set sized [expr {[llength [lmap inst [$block getInsts] { if {[eco_changed $inst]} { set inst } else continue }]] - $before}]
puts $summary "cells sized for setup $sized"

# DRIVERS AT THEIR CAPACITANCE LIMIT
# The routed round upsizes the drivers over their limit before its detailed
# route and diode rounds, which can add to a net again. On the clean run of
# f57e671 the scan link from u_sbuf.u_ram_0_even.b_addr[4]_reg (525 um to
# the next flop of its chain) ended at 0.3011 pF against 0.30, and sign-off
# read the same 301.1 fF. Each cell output whose net reaches its Liberty
# limit less ECO_LAST_CAP_MARGIN percent at the slow corner gets the next
# stronger cell of its kind. Limits are read from the slow Liberty files,
# since OpenSTA gives no pin's limit to Tcl; a pin with no limit of its own
# takes the library's default. This comes after the hold cells and link
# buffers, since insert_buffer after replace_cell stops with EST-0104
# (inconsistent parasitics state), and it reads their nets on estimates.

# The next stronger cell of the same kind, or none
proc stronger_cell_of {master_name} {
  if {![regexp {^(.*)_(\d+)$} $master_name -> family drive]} { return "" }
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive || [llength [get_lib_cells -quiet */${family}_$stronger]] == 0} continue
    if {"${family}_$stronger" in $::env(DONT_USE_CELLS)} continue
    return ${family}_$stronger
  }
  return ""
}

proc liberty_cap_limits {files} {
  set limits [dict create]
  foreach file $files {
    set handle [open $file]
    set default ""
    set cell ""
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} { set default $value; continue }
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} { set pin ""; continue }
      if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} continue
      if {$cell ne "" && $pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$pin $value
      }
    }
    close $handle
    if {$default ne ""} { dict set limits default:$file $default }
    if {[dict size $limits] == 0} { error "no max_capacitance read from $file" }
  }
  return $limits
}
set cap_files [list $::env(STD_LIB_SLOW) $::env(MACRO_LIB_SLOW)]
set cap_limits [liberty_cap_limits $cap_files]
set std_default [expr {[dict exists $cap_limits default:$::env(STD_LIB_SLOW)] ? [dict get $cap_limits default:$::env(STD_LIB_SLOW)] : ""}]
set scene [sta::find_scene slow]
set upsized {}
set cap_left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set key $master_name/[[$iterm getMTerm] getName]
    if {[dict exists $cap_limits $key]} {
      set limit [dict get $cap_limits $key]
    } elseif {![$master isBlock] && $std_default ne ""} {
      set limit $std_default
    } else {
      continue
    }
    set sta_net [sta::find_net [[$iterm getNet] getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { error "no timing net for [[$iterm getNet] getName]" }
    set cap [expr {[sta::Net_capacitance $sta_net $scene max] * 1e12}]
    if {$cap < $limit * (1.0 - $::env(ECO_LAST_CAP_MARGIN) / 100.0)} continue
    set label [format "%s/%s %.4f pF (limit %s)" [$inst getName] [[$iterm getMTerm] getName] $cap $limit]
    set stronger_cell [expr {[$master isBlock] ? "" : [stronger_cell_of $master_name]}]
    if {$stronger_cell eq ""} {
      lappend cap_left $label
    } else {
      # The database keeps the netlist's escapes in the name (b_addr\[4\]_reg),
      # and as a pattern that name matches the timing instance.
      set cell [get_cells -quiet [$inst getName]]
      if {[llength $cell] != 1} { error "no timing instance for [$inst getName]" }
      replace_cell $cell $stronger_cell
      lappend upsized "$label -> $stronger_cell"
    }
  }
}
puts $summary "drivers upsized for capacitance [llength $upsized]: [join $upsized {; }]"
puts $summary "drivers left at their capacitance limit [llength $cap_left]: [join $cap_left {; }]"

# SLOW MACRO INPUTS
# The SRAM views limit input slew to 0.5952 ns at the slow corner. On the
# clean run of f56d2ed the finish read 0.610 ns at u_sbuf.u_ram_1_odd A_DIN[11]
# after the routed round, and sign-off failed it. The driver of each macro
# input over ECO_LAST_MACRO_SLEW gets the next stronger cell of its kind.
set slew_upsized {}
set slew_left {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set cell [get_cells -quiet [$inst getName]]
  if {[llength $cell] != 1} { error "no timing instance for [$inst getName]" }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
    if {$slew < $::env(ECO_LAST_MACRO_SLEW)} continue
    set driver [[$iterm getNet] getFirstOutput]
    set label [format "%s %.4f ns" [get_full_name $pin] $slew]
    if {$driver eq "NULL"} { lappend slew_left $label; continue }
    set driver_inst [$driver getInst]
    set stronger [expr {[[$driver_inst getMaster] isBlock] ? "" : [stronger_cell_of [[$driver_inst getMaster] getName]]}]
    if {$stronger eq ""} { lappend slew_left $label; continue }
    set driver_cell [get_cells -quiet [$driver_inst getName]]
    if {[llength $driver_cell] != 1} { error "no timing instance for [$driver_inst getName]" }
    replace_cell $driver_cell $stronger
    lappend slew_upsized "$label: [$driver_inst getName] -> $stronger"
  }
}
puts $summary "macro input drivers upsized for slew [llength $slew_upsized]: [join $slew_upsized {; }]"
puts $summary "macro inputs left over the slew [llength $slew_left]: [join $slew_left {; }]"

# ROUTE
set changes [expr {$hold_cells + $buffers + $sized + [llength $upsized] + [llength $slew_upsized]}]
if {$changes} {
  set changed [eco_legalize]
  set to_route [eco_unwire]
  puts $summary "new cells $changed, nets to route [llength $to_route]"
  puts $summary "nets that keep their guides [eco_keep_guides $reports/eco_last_congestion.rpt]"
}
filler_placement $::env(FILL_CELLS)
global_connect
if {$changes} {
  check_placement -verbose
  set route_args [list -droute_end_iter $::env(ECO_ROUTED_DRT_END_ITERATION) -output_drc $reports/eco_last_drt_violations.rpt \
    -drc_report_iter_step 5 -verbose 1]
  detailed_route {*}$route_args

  # DIODE ROUNDS
  # The setup sizing routes some 1,500 nets again, and in its trial on
  # rel-10c7d21 14 of them came out over the antenna ratio. They get the
  # routed round's diode rounds (flow/eco_routed_antenna.tcl).
  estimate_parasitics -placement
  set antenna_rounds 0
  while {$antenna_rounds < $::env(ECO_ROUTED_ANTENNA_ROUNDS) && [check_antennas]} {
    puts $summary "diode round [expr {$antenna_rounds + 1}]: [ant::antenna_violation_count] nets over the antenna ratio"
    flush $summary
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN) -allow_congestion
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    detailed_route {*}$route_args
    incr antenna_rounds
  }
  eco_route_end $summary $reports/eco_last_antennas.txt
}
close $summary

write_db $::env(STAGE_DIR)/5_5_eco.odb
