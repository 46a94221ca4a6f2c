set stage_input $::env(STAGE_DIR)/5_4_shift.odb
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
set ::env(PLACE_ROUTE_FACTOR) $::env(ECO_ROUTE_FACTOR)
stage_timing $::env(SDC_FUNC) -tree_built -free_test_pins -layers -dont_use

# ROUTED ECO, FUNCTIONAL ROUND
# The first ECO pass repairs on the extraction of the first route and then
# routes the whole design again. On route-6e that reroute gave some nets
# longer wires than the repairs saw (12 slew and 11 capacitance pins over
# their limits at the slow corner), 126 nets over the antenna ratio, and one
# clock leaf net that grew from 0.170 to 0.206 pF. This round repairs on the
# extraction of the rerouted wires and routes again only the nets that it
# changes. Every other net keeps its wires and guides, and the detailed
# router leaves those wires in place. A second full reroute would move setup
# by as much as it gains elsewhere. The same repairs ahead of a full reroute
# of route-6 read -3.159 ns at global route, against -2.361 ns on route-6e's.

set summary [open $reports/eco_routed_summary.txt w]
proc figures {label} { return [eco_figures $::summary $::reports/eco_routed_electrical.txt $label] }

# EXTRACTED PARASITICS
# From a session of its own (flow/eco_extract.tcl). Nets without wires (the
# shift round's changes) and the nets that this round changes get placement
# estimates. The fill is removed first, because cells removed once the
# parasitics are in stop the resizer with EST-0104 (inconsistent parasitics
# state).
remove_fillers
estimate_parasitics -placement
read_corners $::env(STAGE_DIR)/eco_routed_func
figures "routed, functional mode, extracted parasitics"

eco_snapshot

# MACRO INPUT PINS
# The sample buffer's write data reach up to seven macro pins over the
# macro column. The routed wire goes round the macros, far longer than the
# Steiner tree that repair_design rebuffers on, so the first pass's repairs
# of these nets read clean on estimates and missed again after routing.
# route-6e kept 11 macro input pins over their 0.60 ns slew limit at the
# slow corner, and 88 over 0.45 ns. Each macro input pin over
# ECO_MACRO_PIN_SLEW gets a buffer of its own in front of the pin, which
# leaves the long wire to a cell input.
# The pins are all chosen first, on the extraction. Inserted one by one, each
# buffer turned its net's extraction into an estimate, and route-6f buffered
# 53 pins where 88 were over, and kept 9 over 0.60 ns.
set over_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$mterm getSigType] eq "CLOCK"} continue
    set pin [get_pins "[$inst getName]/[$mterm getName]"]
    if {[llength $pin] != 1} { error "no single timing pin for [$inst getName]/[$mterm getName]" }
    if {[get_property $pin slew_max] > $::env(ECO_MACRO_PIN_SLEW)} { lappend over_pins [list $inst $iterm $pin] }
  }
}
set pin_buffers 0
foreach entry $over_pins {
  lassign $entry inst iterm pin
  set macro_box [$inst getBBox]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  # 10 um off the macro edge nearer the pin
  if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
    set y [expr {[$macro_box yMin] / double($dbu) - 10.0}]
  } else {
    set y [expr {[$macro_box yMax] / double($dbu) + 10.0}]
  }
  insert_buffer -buffer_cell $::env(ECO_MACRO_PIN_BUFFER) -load_pins $pin -location [list $x $y] \
    -buffer_name eco_macro_buf_$pin_buffers -net_name eco_macro_net_$pin_buffers
  incr pin_buffers
}
puts $summary "macro input pin buffers $pin_buffers"

# CLOCK PINS
# A register clock pin whose extracted slew at the slow corner is over
# ECO_CLOCK_MOVE_SLEW moves to the nearest leaf net of the same tree that
# drives a register and has fewer than 8 loads. On route-6e the first
# pass's reroute lengthened the 500 um leaf net of u_sbuf.capture[48]_reg
# from 0.170 to 0.206 pF, and the register read 161.9 ps at sign-off's
# typical corner, against 150 ps. A double-width rule on that net made it
# 211.4 ps (route-6f). Moved by hand to a leaf whose buffer stands 85 um
# away, it read 0.045 ns at the slow corner in the flow's extraction
# (runs/route-6f.rst, trial C1). Both nets change pins, so both lose their
# wires and are routed again.
# The tree's twin leaves (clktwin_*) carry no root name, so the root is
# found up the tree from the pin's net.
proc tree_root {net} {
  for {set level 0} {$level < 64} {incr level} {
    if {[regexp {_(clk_[a-z]+_root)$} [$net getName] -> root]} { return $root }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  error "clock net [$net getName] names no tree root"
}

set moved_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_MOVE_SLEW)} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set old [$iterm getNet]
  set root [tree_root $old]
  lassign [$inst getLocation] rx ry
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {$net eq $old || ![string match clknet_*_$root [$net getName]]} continue
    if {[llength [$net getITerms]] - 1 >= 8} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set registers 0
    foreach load [$net getITerms] { if {[[[$load getInst] getMaster] isSequential]} { incr registers } }
    if {$registers == 0} continue
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $rx) + abs($dy - $ry)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf net with room for [get_full_name $pin]" }
  $iterm disconnect
  $iterm connect $best
  lappend moved_clock_pins "[get_full_name $pin] [$old getName] -> [$best getName] ([expr {$best_distance / double($dbu)}] um)"
}
puts $summary "clock pins moved [llength $moved_clock_pins]: $moved_clock_pins"

# REPAIR
repair_design -slew_margin $::env(ECO_ROUTED_DESIGN_MARGIN) -cap_margin $::env(ECO_ROUTED_DESIGN_MARGIN)
# repair_design leaves a few drivers over their capacitance limit on the
# extracted wires (four on route-6e, at 0.30 to 0.32 pF). Each gets the next
# stronger cell of its kind.
report_check_types -max_capacitance -violators > $reports/eco_routed_cap.txt
set handle [open $reports/eco_routed_cap.txt]
set upsized 0
while {[gets $handle line] >= 0} {
  if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} $inst_name]]
  if {[llength $cell] != 1} { error "capacitance report names $inst_name, which is not one cell of the design" }
  set master [[[sta::sta_to_db_inst $cell] getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} continue
  foreach stronger {2 4 8 16} {
    if {$stronger <= $drive || [llength [get_lib_cells -quiet */${family}_$stronger]] == 0} continue
    if {"${family}_$stronger" in $::env(DONT_USE_CELLS)} continue
    replace_cell $cell ${family}_$stronger
    incr upsized
    break
  }
}
close $handle
puts $summary "drivers upsized for capacitance $upsized"
eco_functional_mode
repair_timing -hold -hold_margin $::env(ECO_ROUTED_HOLD_MARGIN) -max_passes $::env(ECO_HOLD_PASSES)
eco_free_test_pins
figures "repaired, functional mode, extracted parasitics on unchanged nets"

# LEGALIZATION AND GUIDES
# The changed cells are legalized with every other cell locked, and the nets
# they touch lose their wires. The guides of every net that keeps its wires
# are saved, the whole design is routed globally as in the first pass, and
# the saved guides are put back, so that only the nets without wires take
# new guides. The detailed router then works as in a diode round on the
# routed database (3,162 violations after its first pass on route-6e, none
# after its sixth). Three other ways failed (runs/route-6f.rst). Started
# ahead of the repairs, the incremental global route stopped the resizer
# (EST-0104, RSZ-0074, SIGFPE in insert_buffer), and started after them it
# kept the old guides of the changed nets. Guide boxes drawn from each net's
# pins crossed the macro column, and the router stayed at thousands of
# shorts with the macros' supply pins on Metal4.
set changed [eco_legalize]
set to_route [eco_unwire]
puts $summary "new or resized cells $changed, nets to route [llength $to_route]"
set kept [eco_keep_guides $reports/eco_routed_congestion.rpt]
puts $summary "nets that keep their guides $kept"
global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set route_args [list -droute_end_iter $::env(ECO_ROUTED_DRT_END_ITERATION) -output_drc $reports/eco_routed_drt_violations.rpt \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
puts $summary "router_violations [drt::detailed_route_num_drvs]"
close $summary
# The diode rounds start from here (flow/eco_routed_antenna.tcl)
write_db $::env(STAGE_DIR)/5_4_routed.odb
