set stage_input $::env(STAGE_DIR)/3_3_place.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_DIR)/reports

set ::flow_free_test_pins 1
read_sdc $::env(SDC_FUNC)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc units {value} { return [expr {round($value * $::dbu)}] }
proc arrival {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set root_muxes [dict create]
foreach pair $::env(CLOCK_ROOTS) {
  lassign [split $pair =] clock inst
  dict set root_muxes $clock [$block findInst $inst]
}
proc root {clock} { return [[[dict get $::root_muxes $clock] findITerm X] getNet] }

# Clock nets below a root, through the tree's buffers and inverters, and the
# sinks that end it.
proc tree {root} {
  set nets [list $root]
  set sinks {}
  set parent [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            dict set parent [[$out getNet] getName] $iterm
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks $parent]
}
proc register_sinks {sinks} {
  set pins {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pins
}

# SRAM CLOCK PINS
# Taken off before the tree is built, so that the tree builder balances the
# registers alone, and hung back on the tree afterwards a little earlier.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set clock ""
    foreach name [dict keys $root_muxes] {
      if {[root $name] eq $net} { set clock $name }
    }
    if {$clock eq ""} { error "[$inst getName]/$pin is not on a root clock net" }
    lappend macro_clocks [list $inst $pin $clock]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the roots: [llength $macro_clocks]"

# TREES
# Each root mux gets its own tree. Leaf clusters stay within the kit's
# fanout limit of 8.
set root_nets [lmap clock [dict keys $root_muxes] { [root $clock] getName }]
clock_tree_synthesis -clk_nets $root_nets \
  -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr none -repair_clock_nets

# FANOUT SPLIT
# A small tree can come back with a root buffer on more than 8 branches
# (clkbuf_0_clk_pkt_root drove 16). Its loads are split by position behind
# new buffers, so every branch gains the same one level.
estimate_parasitics -placement
set split_buffer [get_name [lindex [get_lib_cells */[lindex $::env(CTS_BUF_LIST) end]] 0]]
set splits 0
foreach clock [dict keys $root_muxes] {
  lassign [tree [root $clock]] nets sinks
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    set loads [lsort -integer -index 1 $loads]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
      set group [lrange $loads $start [expr {$start + $size - 1}]]
      set x [expr {round([mean [lmap load $group { lindex $load 1 }]])}]
      set y [expr {round([mean [lmap load $group { lindex $load 2 }]])}]
      insert_buffer -net [$net getName] -load_pins [lmap load $group { lindex $load 0 }] -buffer_cell $split_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name clksplit_$splits -net_name clksplit_${splits}_net
      incr splits
    }
  }
}
puts "clock nets split: $splits buffers"

# Arrivals are read in functional mode: with test_mode free, its input
# delay reaches every clock pin through the root muxes as data.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set clock_report [open $reports/cts_clocks.txt w]
proc spread {clock} {
  lassign [tree [root $clock]] nets sinks
  set values [lmap pin [register_sinks $sinks] { arrival $pin }]
  return [list [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] [llength $nets] [llength $values]]
}
foreach clock [dict keys $root_muxes] {
  lassign [spread $clock] low average high nets registers
  puts $clock_report [format "tree %-9s nets %4d  registers %5d  latency min %.3f  mean %.3f  max %.3f ns (slow)" \
    $clock $nets $registers $low $average $high]
}

# LEAF BALANCE
# The tree builder leaves some leaf clusters well ahead of the rest. Each
# leaf buffer whose registers arrive more than the skew target ahead of the
# domain's latest register gets a delay cell at its input.
proc pad_cell {need} {
  foreach {cell delay} $::env(CTS_PAD_CELLS) {
    if {$need >= 0.7 * $delay} { return $cell }
  }
  return ""
}
set leaf_pads 0
foreach clock [dict keys $root_muxes] {
  for {set round 0} {$round < 3} {incr round} {
    lassign [tree [root $clock]] nets sinks parent
    set groups [dict create]
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      dict lappend groups [[$iterm getNet] getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set latest [lindex [spread $clock] 2]
    set floor [expr {$latest - $::env(CTS_SKEW_TARGET)}]
    set inserted 0
    dict for {net pins} $groups {
      if {![dict exists $parent $net]} continue
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin }]]
      set cell [pad_cell [expr {$floor - $earliest}]]
      if {$cell eq ""} continue
      set input [dict get $parent $net]
      set leaf [$input getInst]
      lassign [$leaf getLocation] x y
      insert_buffer -net [[$input getNet] getName] -load_pins [list "[$leaf getName]/[[$input getMTerm] getName]"] \
        -buffer_cell [get_name [lindex [get_lib_cells */$cell] 0]] -location [list [microns $x] [microns $y]] \
        -buffer_name clkleaf_${clock}_$leaf_pads -net_name clkleaf_${clock}_${leaf_pads}_net
      incr inserted
      incr leaf_pads
    }
    if {!$inserted} break
    estimate_parasitics -placement
  }
  lassign [spread $clock] low average high
  puts $clock_report [format "balanced %-9s latency min %.3f  mean %.3f  max %.3f ns (slow)" $clock $low $average $high]
}
puts $clock_report "leaf delay cells: $leaf_pads"

set register_latency [dict create]
foreach clock [dict keys $root_muxes] {
  dict set register_latency $clock [lindex [spread $clock] 1]
}

# SRAM CLOCK OFFSET
# Each pin gets its own buffer in front of it, fed from an ancestor net of
# its nearest register leaf. The first pick adds one leaf buffer delay to
# the ancestor's arrival. The wire to the macro is not in that estimate, so
# a few rounds then move each buffer one level up or down the branch, and
# the level that came closest to the lead is kept.
set lead $::env(CTS_MACRO_LEAD)
set macro_buffer [$db findMaster $::env(CTS_MACRO_BUF)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added [dict create]
set hung {}
foreach entry $macro_clocks {
  lassign $entry inst pin clock
  set iterm [$inst findITerm $pin]
  lassign [tree [root $clock]] nets sinks parent
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest NULL
  set best_distance 1e18
  foreach sink $sinks {
    if {[[[$sink getInst] getMaster] isBlock]} continue
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $sink
    }
  }
  set leaf_pin "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
  set leaf_input [dict get $parent [[$nearest getNet] getName]]
  set leaf_delay [expr {[arrival $leaf_pin] - [arrival "[[$leaf_input getInst] getName]/[[$leaf_input getMTerm] getName]"]}]

  # The branch from the leaf's parent net up to the root
  set target [expr {[dict get $register_latency $clock] - $lead}]
  set branch {}
  set level 0
  set best_error 1e18
  set net [$leaf_input getNet]
  while {[dict exists $parent [$net getName]]} {
    set input [dict get $parent [$net getName]]
    set estimate [expr {[arrival "[[$input getInst] getName]/[[$input getMTerm] getName]"] + $leaf_delay}]
    if {abs($estimate - $target) < $best_error} {
      set best_error [expr {abs($estimate - $target)}]
      set level [llength $branch]
    }
    lappend branch $net
    set net [$input getNet]
  }

  # The buffer stands in the channel row in front of the pin.
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[[$inst getBBox] yMax] + [units $::env(HALO_PIN)]}]
  } else {
    set y [expr {[[$inst getBBox] yMin] - [units $::env(HALO_PIN)] - $row_height}]
  }
  set name "clkmacro_[string map {. _} [$inst getName]]_$pin"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  $buffer setLocation $pin_x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  $iterm connect $output
  lappend hung [dict create inst $inst pin $pin clock $clock buffer $buffer branch $branch level $level best $level error 1e18]
}

# The kit's fanout limit of 8 holds on the tree nets too.
proc fits {entry level} {
  set net [lindex [dict get $entry branch] $level]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [dict get $entry buffer]} { incr loads }
  }
  return [expr {$loads < 8}]
}
proc hang {entry level} {
  set input [[dict get $entry buffer] findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [lindex [dict get $entry branch] $level]
}

set next {}
foreach entry $hung {
  set level [dict get $entry level]
  while {$level < [llength [dict get $entry branch]] && ![fits $entry $level]} { incr level }
  if {$level == [llength [dict get $entry branch]]} { error "no free tree net for [[dict get $entry inst] getName]" }
  dict set entry level $level
  dict set entry best $level
  hang $entry $level
  lappend next $entry
}
set hung $next
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set next {}
  foreach entry $hung {
    set clock [dict get $entry clock]
    set error [expr {[dict get $register_latency $clock] - [arrival "[[dict get $entry inst] getName]/[dict get $entry pin]"] - $lead}]
    if {abs($error) < abs([dict get $entry error])} {
      dict set entry error $error
      dict set entry best [dict get $entry level]
    }
    if {abs($error) > 0.1} {
      # Late pins move up the branch, early ones down.
      set level [expr {[dict get $entry level] + ($error < 0 ? 1 : -1)}]
      if {$level >= 0 && $level < [llength [dict get $entry branch]] && [fits $entry $level]} {
        dict set entry level $level
        hang $entry $level
        incr moved
      }
    }
    lappend next $entry
  }
  set hung $next
  if {!$moved} break
}
foreach entry $hung { hang $entry [dict get $entry best] }
estimate_parasitics -placement

foreach entry $hung {
  set clock [dict get $entry clock]
  set value [arrival "[[dict get $entry inst] getName]/[dict get $entry pin]"]
  puts $clock_report [format "macro %-32s %s  %-8s latency %.3f  lead %.3f ns (slow)" [[dict get $entry inst] getName] \
    [dict get $entry pin] $clock $value [expr {[dict get $register_latency $clock] - $value}]]
}

# LATENCY TARGET
# clk_core sets the target at its registers that exchange data with
# clk_adc. clk_adc and clk_pkt are padded at their roots up to it.
proc exchange_pins {from to} {
  set pins {}
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name [$path_end pin]] -> name]} continue
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} { lappend pins $name/CLK }
  }
  return [lsort -unique $pins]
}
set core_pins [exchange_pins clk_adc clk_core]
set adc_pins [exchange_pins clk_core clk_adc]
set target [mean [lmap pin $core_pins { arrival $pin }]]
puts $clock_report [format "target: clk_core at %d registers fed by clk_adc, mean %.3f ns (slow)" [llength $core_pins] $target]

proc root_padding {clock pins target} {
  upvar clock_report clock_report
  set count 0
  for {set round 0} {$round < 16} {incr round} {
    set cell [pad_cell [expr {$target - [mean [lmap pin $pins { arrival $pin }]]}]]
    if {$cell eq ""} break
    # Each pad goes right after the root mux, ahead of the tree.
    lassign [[dict get $::root_muxes $clock] getLocation] x y
    insert_buffer -net [[root $clock] getName] -buffer_cell [get_name [lindex [get_lib_cells */$cell] 0]] \
      -location [list [microns $x] [microns $y]] -buffer_name clkpad_${clock}_$round -net_name clkpad_${clock}_${round}_net
    incr count
    estimate_parasitics -placement
  }
  set after [mean [lmap pin $pins { arrival $pin }]]
  puts $clock_report [format "padding %-9s %d cells, mean latency %.3f ns against %.3f (slow)" $clock $count $after $target]
}

lassign [tree [root clk_adc]] nets sinks
if {![llength $adc_pins]} { set adc_pins [register_sinks $sinks] }
root_padding clk_adc $adc_pins $target
lassign [tree [root clk_pkt]] nets sinks
root_padding clk_pkt [register_sinks $sinks] $target

flush $clock_report

unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# PROPAGATED CLOCKS
# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired in functional mode and bounded as in placement. Hold is
# repaired at both corners with the test pins free, so that scan shift
# paths are covered too.
repair_design
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The last-gasp pass alone ran past ten minutes here without gain.
repair_timing -setup -repair_tns $::env(CTS_REPAIR_TNS) -max_passes $::env(CTS_REPAIR_PASSES) -skip_last_gasp
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(CTS_REPAIR_PASSES)

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
# Hold is read once with the test pins free, as repaired, and the rest in
# functional mode, as sign-off times it.
set hold_free_pins [sta::worst_slack -min -corner fast]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts $clock_report "\nafter repair, functional mode, placement parasitics, slow corner"
foreach clock [dict keys $root_muxes] {
  lassign [tree [root $clock]] nets sinks
  set values [lmap pin [register_sinks $sinks] { arrival $pin }]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $clock_report [format "registers %-9s min %.3f  mean %.3f  max %.3f  spread %.3f ns" $clock \
    $low [mean $values] $high [expr {$high - $low}]]
}
close $clock_report
report_clock_latency -scenes slow -digits 3 >> $reports/cts_clocks.txt
report_clock_latency -scenes fast -digits 3 >> $reports/cts_clocks.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

set handle [open $reports/cts_timing.txt w]
puts $handle "functional mode, propagated clocks, placement parasitics"
puts $handle "wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
puts $handle "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
puts $handle "hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
puts $handle "hold_wns_test_pins_free_ns [format %.3f $hold_free_pins]"
close $handle
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt

write_db $::env(STAGE_DIR)/4_cts.odb
