set stage_input $::env(STAGE_DIR)/2_pdn.odb
source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_DIR)/reports

set ::flow_free_test_pins 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# CAPTURE FLOPS
# A macro read ends late in the cycle and its pin drives little wire, so
# each flop on a DOUT pin is fixed in the channel row next to that pin while
# the rest is placed.
set rows [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [$row getOrient]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_ly [[$block getCoreArea] yMin]
set pin_halo [expr {round($::env(HALO_PIN) * $dbu)}]
set occupied [dict create]
set captured {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_up [expr {[$macro getOrient] eq "MX"}]
  foreach iterm [$macro getITerms] {
    if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "D" || ![[[$load getInst] getMaster] isSequential]} continue
      set flop [$load getInst]
      set width [[$flop getMaster] getWidth]
      set x [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site_width) * $site_width}]
      set x [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
      # Take the nearest row, counted from the pin edge, where the flop fits.
      for {set row 0} {$row < 8} {incr row} {
        if {$pins_up} {
          set y [expr {$core_ly + (int(ceil(double([$box yMax] + $pin_halo - $core_ly) / $row_height)) + $row) * $row_height}]
        } else {
          set y [expr {$core_ly + (int(floor(double([$box yMin] - $pin_halo - $core_ly) / $row_height)) - 1 - $row) * $row_height}]
        }
        set free 1
        if {[dict exists $occupied $y]} {
          foreach span [dict get $occupied $y] {
            lassign $span left right
            if {$x < $right && $left < $x + $width} { set free 0 }
          }
        }
        if {$free} break
      }
      if {!$free} { error "no channel row left beside [$macro getName] for [$flop getName]" }
      dict lappend occupied $y [list $x [expr {$x + $width}]]
      $flop setOrient [dict get $rows $y]
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend captured $flop
    }
  }
}
puts "capture flops fixed beside their pins: [llength $captured]"

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers and sizes of its own
# repair_design rounds and weights the critical nets, which holds the
# engine loops together. Cell padding is left off for the same reason.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

foreach flop $captured { $flop setPlacementStatus PLACED }

# PLACED TIMING
# Reported in functional mode, as sign-off times it.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set handle [open $reports/global_place_timing.txt w]
puts $handle "corner slow, placement parasitics, scan flops in, before repair"
puts $handle "wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
puts $handle "tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
close $handle
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/global_place_paths.txt

write_db $::env(STAGE_DIR)/3_1_global.odb
