set stage_input $::env(STAGE_DIR)/5_2_shift.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_DIR)/reports

set ::flow_free_test_pins 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
# The routes came out 1.25 times the Steiner estimate on average (route-4),
# and the repairs here see placement estimates (below), so they take that
# factor.
set ::env(PLACE_ROUTE_FACTOR) $::env(ECO_ROUTE_FACTOR)
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
# The incremental routes follow the guides' adjustments.
foreach pair $::env(GRT_GUIDE_ADJUSTMENTS) {
  lassign [split $pair =] layer adjustment
  set_global_routing_layer_adjustment $layer $adjustment
}

proc functional_mode {} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}
proc free_test_pins {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
}
set summary [open $reports/eco_summary.txt w]
proc figures {label} {
  functional_mode
  puts $::summary "$label"
  puts $::summary "  wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $::summary "  tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
  puts $::summary "  hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  puts $::summary "  hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_electrical.txt
  set handle [open $::reports/eco_electrical.txt]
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
  dict for {kind count} $counts { puts $::summary "  max_${kind}_violations $count" }
  flush $::summary
  free_test_pins
}

# ROUTED ANTENNAS
# Read while every net still has its wires. The gates found here get their
# diodes once the repairs are done, on whatever net then reaches them.
check_antennas -report_file $reports/eco_antennas_routed.txt
set violations [dict create]
set handle [open $reports/eco_antennas_routed.txt]
set net ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} continue
  if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line]} { dict set violations $pin $net }
}
close $handle
puts $summary "routed antenna violations: [llength [lsort -unique [dict values $violations]]] nets, [dict size $violations] pins"

# NETLIST BEFORE REPAIR
# Cells that keep their master and nets that keep their pins keep their
# placement and wires.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  dict set net_pins [$net getName] [pins_of $net]
}

# REPAIR
remove_fillers
# No -allow_congestion here: with it the incremental route put rerouted
# nets over the metric macro on Metal4, and the detailed router stopped at
# 82 shorts with the macro's supply pins (route-6).
global_route -start_incremental

# The shift-mode pass changed these nets in a session of its own. Their old
# wires go, and each is reconnected once so that the incremental global
# route takes it up.
set shift_nets 0
set handle [open $::env(STAGE_DIR)/eco_shift_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "shift-mode pass names net $name, which is not in the design" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  incr shift_nets
}
close $handle
puts $summary "nets changed by the shift-mode pass $shift_nets"
# No extraction in this session: OpenRCX leaves wires that the detailed
# router rejects (DRT-1010). The repairs see placement estimates at the
# corners' RC: on route-6's routed database the guides did not cover every
# pin (GRT-0304), and the resizer, which builds its trees from the global
# routes, stopped with RSZ-0074. Placement estimates read short against the
# routes, so the setup repair here falls short of what sign-off reads.
estimate_parasitics -placement
figures "routed, functional mode, placement parasitics"

repair_design
functional_mode
# Buffer removal merges nets, which the incremental global router cannot
# follow (GRT-0013), so repairs only add and resize cells.
repair_timing -setup -repair_tns $::env(ECO_REPAIR_TNS) -max_passes $::env(ECO_SETUP_PASSES) -skip_last_gasp \
  -skip_buffer_removal
free_test_pins
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_passes $::env(ECO_HOLD_PASSES)
figures "repaired, functional mode, placement parasitics"

# ANTENNA DIODES
set diode [$db findMaster $::env(ANTENNA_CELL)]
set diodes 0
dict for {pin name} $violations {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} { error "antenna report names $pin, which is not in the design" }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set cell [odb::dbInst_create $block $diode eco_antenna_$diodes]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect [$iterm getNet]
  incr diodes
}
puts $summary "antenna diodes added $diodes"

# LEGALIZATION
# Only new and resized cells move. Every other cell is locked, and its old
# status comes back afterwards.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts $summary "new or resized cells $changed"

# WIRES
# A net whose pins changed, or that reaches a moved cell, loses its wires
# and is routed again from the incremental global route.
set touched 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  set stale [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [pins_of $net]}]
  if {!$stale} {
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {![dict exists $masters $inst_name] || [dict get $masters $inst_name] ne [[[$iterm getInst] getMaster] getName]} {
        set stale 1
        break
      }
    }
  }
  if {$stale} {
    odb::dbWire_destroy $wire
    incr touched
  }
}
puts $summary "nets routed again $touched"
# A little overflow is left to the detailed router, as in the routing stage.
global_route -end_incremental -guide_file $::env(STAGE_DIR)/route_eco.guide -congestion_report_file $reports/eco_congestion.rpt \
  -allow_congestion

# DETAILED ROUTING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set route_args [list -droute_end_iter $::env(DRT_END_ITERATION) -output_drc $reports/eco_drt_violations.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# A bounded number of antenna rounds follows, each a diode pass on the
# routed wires and an incremental detailed route. The fill makes way for
# the diodes.
set antenna_rounds 0
while {$antenna_rounds < $::env(ECO_ANTENNA_ROUNDS) && [check_antennas]} {
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ECO_ANTENNA_MARGIN)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.txt
if {![design_is_routed]} { error "unrouted nets remain" }
global_connect

puts $summary "router_violations [drt::detailed_route_num_drvs]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
puts $summary "antenna_repair_rounds $antenna_rounds"
close $summary

write_db $::env(STAGE_DIR)/5_3_eco.odb
