proc figure {key value} {
  puts $::out "$key $value"
  puts [format "%-34s %s" $key $value]
}

proc ns {value} { return [format %.4f $value] }

proc instance_of {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc arrival {pin kind} {
  set value [get_property $pin $kind]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no clock arrival ($kind) at [get_full_name $pin]"
  }
  return $value
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

source [file join [file dirname [info script]] check_design.tcl]
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macros [$inst getName] 1 }
}

# PARASITICS
# Parasitics are read before the SDC and again after its set_load, because
# the SDC reads the clock arrival at the registers for its port delays.
set spef $::env(CHECK_SPEF)
proc parasitics {} {
  global spef
  if {$spef ne ""} {
    # Net names follow the SPEF's own divider while it is read.
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
    if {$divider ne ""} { sta::set_path_divider $divider }
    read_spef $spef
    sta::set_path_divider /
  } elseif {[file extension $::database] eq ".odb"} {
    estimate_parasitics -placement
  }
}
if {$spef eq "" && [file extension $database] eq ".odb"} { source $::env(CHECK_RC) }
parasitics
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
parasitics
if {$spef ne ""} {
  figure parasitics spef
} elseif {[file extension $database] eq ".odb"} {
  figure parasitics placement
} else {
  figure parasitics none
}

# REGISTER LEAVES AND MACRO PINS
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
figure clocks [join $clocks ,]
set leaf_late [dict create]
set sink_count [dict create]
foreach clock $clocks {
  set leaves {}
  set late {}
  set early {}
  set macro_late {}
  set macro_early {}
  # A macro port on the other clock is dropped here, because all_registers
  # gives each clock pin of a register that this clock reaches.
  set sinks 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {$clock ni [lmap object [get_property $pin clocks] { get_name $object }]} continue
    incr sinks
    if {[dict exists $macros [instance_of $pin]]} {
      lappend macro_late [arrival $pin arrival_max_rise]
      lappend macro_early [arrival $pin arrival_min_rise]
      continue
    }
    set value [arrival $pin arrival_max_rise]
    dict set leaf_late [instance_of $pin] $value
    lappend leaves $pin
    lappend late $value
    lappend early [arrival $pin arrival_min_rise]
  }
  if {![llength $leaves]} { error "no register clocked by $clock" }
  # Skew is taken over every clock sink of the domain, macro clock pins too
  lassign [spread [concat $late $macro_late]] late_min late_max
  lassign [spread [concat $early $macro_early]] early_min early_max
  lassign [spread $late] register_min register_max
  figure registers_$clock [llength $leaves]
  dict set sink_count $clock $sinks
  figure insertion_min_$clock [ns $early_min]
  figure insertion_max_$clock [ns $late_max]
  figure skew_$clock [ns [expr {$late_max - $late_min}]]
  figure skew_early_$clock [ns [expr {$early_max - $early_min}]]
  figure skew_registers_$clock [ns [expr {$register_max - $register_min}]]
  set sum 0.0
  foreach value $late { set sum [expr {$sum + $value}] }
  set mean [expr {$sum / [llength $late]}]
  figure leaf_mean_$clock [ns $mean]
  figure macro_pins_$clock [llength $macro_late]
  if {[llength $macro_late]} {
    lassign [spread $macro_late] macro_min macro_max
    figure macro_insertion_min_$clock [ns [lindex [spread $macro_early] 0]]
    figure macro_insertion_max_$clock [ns $macro_max]
    # Offset is how far a macro clock pin runs ahead of the mean register leaf.
    figure macro_offset_min_$clock [ns [expr {$mean - $macro_max}]]
    figure macro_offset_max_$clock [ns [expr {$mean - $macro_min}]]
  }
}

# SKEW AS REPORTED BY OPENSTA
sta::redirect_string_begin
report_clock_skew -setup
set text [sta::redirect_string_end]
if {![regexp {Clock \S+} $text]} { error "report_clock_skew gave no clock: $text" }
set current ""
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> current]} continue
  if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value] && $current ne ""} {
    figure report_clock_skew_$current [ns $value]
    set current ""
  }
}

# CLOCK TREE SLEW
# Every pin from the clock ports through buffers, gates and muxes to the
# register and macro clock pins.
proc note_slew {pin} {
  global worst worst_pin tree_pins
  incr tree_pins
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
  if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}

foreach clock $clocks {
  set worst -1.0
  set worst_pin ""
  set tree_pins 0
  set reached 0
  set seen [dict create]
  set queue [get_property [get_clocks $clock] sources]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[sta::Pin_is_top_level_port $driver]} {
      set bterm [[ord::get_db_block] findBTerm [get_name $driver]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port [get_name $driver] has no net" }
      set net [get_nets -quiet [string map {[ \\[ ] \\]} [[$bterm getNet] getName]]]
    } else {
      set net [get_nets -quiet -of_objects $driver]
    }
    if {$net eq ""} { error "no net at [get_full_name $driver]" }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      note_slew $load
      if {[get_property $load is_register_clock]} {
        incr reached
        continue
      }
      foreach output [get_pins -quiet -of_objects [sta::Pin_instance $load] -filter "direction == output"] {
        set name [get_full_name $output]
        if {![sta::is_clock $output] || [dict exists $seen $name]} continue
        dict set seen $name 1
        note_slew $output
        lappend queue $output
      }
    }
  }
  # The walk must reach every register and macro clock pin of the clock.
  if {$reached < [dict get $sink_count $clock]} {
    error "clock tree walk of $clock reached $reached of [dict get $sink_count $clock] register clock pins"
  }
  figure clock_tree_pins_$clock $tree_pins
  figure clock_slew_max_$clock [ns $worst]
  figure clock_slew_pin_$clock $worst_pin
}

# EXCHANGE FLOPS
# Both ends of every flop-to-flop path between clk_adc and clk_core, the
# launching flops as well as the capturing ones. They are found in the
# functional mode and looked up by name in the others.
set exchange [dict create]
if {$::env(CHECK_EXCHANGE_IN) ne ""} {
  set handle [open $::env(CHECK_EXCHANGE_IN)]
  foreach line [split [read $handle] \n] {
    if {$line eq ""} continue
    lassign $line inst domain
    if {![dict exists $leaf_late $inst]} { error "exchange flop $inst has no clock here" }
    dict set exchange $inst [list $domain [dict get $leaf_late $inst]]
  }
  close $handle
} elseif {"clk_adc" in $clocks && "clk_core" in $clocks} {
  # Searching from the clock is quick where a list of start pins is not.
  # One path for each start point of an endpoint is read, so that every
  # launching flop is seen.
  foreach {from to} {clk_adc clk_core clk_core clk_adc} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
    # Arrivals are taken from the leaves above. Reading one here would search
    # again for each path end and can free the path ends.
    foreach path $paths {
      set start [get_property $path startpoint]
      if {[sta::Pin_is_top_level_port $start] || [dict exists $macros [instance_of $start]]} continue
      set launch [instance_of $start]
      if {![dict exists $leaf_late $launch]} continue
      set end [get_property $path endpoint]
      set inst [instance_of $end]
      if {[dict exists $macros $inst] || [get_name $end] in {RESET_B SET_B}} continue
      if {![dict exists $leaf_late $inst]} continue
      if {![dict exists $exchange $launch]} {
        dict set exchange $launch [list $from [dict get $leaf_late $launch]]
      }
      if {![dict exists $exchange $inst]} {
        dict set exchange $inst [list $to [dict get $leaf_late $inst]]
      }
    }
  }
  if {$::env(CHECK_EXCHANGE_OUT) ne ""} {
    set handle [open $::env(CHECK_EXCHANGE_OUT) w]
    foreach {inst entry} $exchange { puts $handle [list $inst [lindex $entry 0]] }
    close $handle
  }
  if {![dict size $exchange]} { error "clk_adc and clk_core exchange no data" }
}
if {[dict size $exchange]} {
  set arrivals {}
  foreach {inst entry} $exchange { lappend arrivals [lindex $entry 1] }
  lassign [spread $arrivals] low high
  figure exchange_flops [dict size $exchange]
  figure exchange_skew [ns [expr {$high - $low}]]
  foreach domain {clk_adc clk_core} {
    set values {}
    foreach {inst entry} $exchange {
      if {[lindex $entry 0] eq $domain} { lappend values [lindex $entry 1] }
    }
    figure exchange_flops_$domain [llength $values]
    if {[llength $values]} {
      lassign [spread $values] low high
      figure exchange_insertion_min_$domain [ns $low]
      figure exchange_insertion_max_$domain [ns $high]
    }
  }
}

# OUTPUT CROSSING
# A write pointer bit reaches the first stage of its clk_pkt synchronizer
# later than the clk_core edge that writes it by the clk_core insertion,
# clock-to-output and wire, and that stage samples early by the clk_pkt
# insertion. The excess, with the stage's setup time, is what a beat can
# take beyond three clk_pkt cycles of its write.
if {"clk_pkt" in $clocks && "clk_core" in $clocks} {
  set excess_max -1e9
  set excess_pin ""
  set stages 0
  foreach pin [all_registers -clock [get_clocks clk_pkt] -clock_pins] {
    set inst [instance_of $pin]
    if {![string match *u_sync_write*stage1* $inst]} continue
    incr stages
    set data [get_pins $inst/D]
    set paths [find_timing_paths -to $data -from [get_clocks clk_core] -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "no clk_core path into $inst" }
    # The crossing's bound ignores latency, so its slack gives the setup time.
    # Path properties are read before any pin's, which would free the path.
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end_arrival [get_property [lindex [get_property $path points] end] arrival]
    set launch [get_pins [instance_of $start]/CLK]
    set path_delay [expr {$end_arrival - [arrival $launch arrival_max_rise]}]
    set setup [expr {8.333 - $slack - $path_delay}]
    set arrival [expr {max([arrival $data arrival_max_rise], [arrival $data arrival_max_fall])}]
    set excess [expr {$arrival + $setup - [arrival $pin arrival_min_rise]}]
    if {$excess > $excess_max} { set excess_max $excess; set excess_pin [get_full_name $data] }
  }
  if {!$stages} { error "no write-pointer synchronizer stage on clk_pkt" }
  figure crossing_stages $stages
  figure crossing_excess [ns $excess_max]
  figure crossing_excess_pin $excess_pin
}

# A figure file without this line is taken as a failed session.
figure complete 1
close $out
