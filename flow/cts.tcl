set pass [expr {[info exists ::env(CTS_PASS)] ? $::env(CTS_PASS) : "tree"}]
set stage_input $::env(STAGE_DIR)/[expr {$pass eq "tree" ? "3_3_place.odb" : "4_cts.odb"}]
source [file join [file dirname [info script]] load.tcl]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
source [file join [file dirname [info script]] rc.tcl]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc units {value} { return [expr {round($value * $::dbu)}] }
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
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
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Tree nets and sinks below a root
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
proc net_loads {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend iterms $iterm }
  }
  return $iterms
}
proc register_sinks {sinks} {
  set pins {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend pins [pin_name $iterm]
  }
  return $pins
}
proc tree_registers {clock} {
  lassign [tree [root $clock]] nets sinks
  return [register_sinks $sinks]
}

# Nearest point outside every macro halo, inside the core
proc clear_of_macros {x y} {
  set halo [units $::env(HALO_OTHER)]
  foreach inst $::macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [lsort -real -index 0 [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]]
    lassign [lindex $moves 0] distance x y
  }
  set core [$::block getCoreArea]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [units 20])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  return [list $x $y]
}

# Register arrivals, late at the slow corner and early at the fast corner
proc clock_figures {handle label groups joint} {
  set union_late {}
  set union_early {}
  dict for {name pins} $groups {
    set late [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    set early [lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]
    if {$name in $joint} {
      lappend union_late {*}$late
      lappend union_early {*}$early
    }
    clock_line $handle "$label $name" [llength $pins] $late $early
  }
  if {[llength $joint] > 1} {
    clock_line $handle "$label [join $joint +]" [llength $union_late] $union_late $union_early
  }
}
proc clock_line {handle label count late early} {
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set early_min [tcl::mathfunc::min {*}$early]
  set early_max [tcl::mathfunc::max {*}$early]
  puts $handle [format "%-24s registers %5d  slow %.3f mean %.3f max %.3f skew %.3f  fast %.3f max %.3f skew %.3f" \
    $label $count $late_min [mean $late] $late_max [expr {$late_max - $late_min}] \
    $early_min $early_max [expr {$early_max - $early_min}]]
}

# Worst slew from the clock ports to the register and macro clock pins
proc clock_slew {} {
  set worst 0.0
  set worst_pin ""
  set seen [dict create]
  set queue {}
  foreach clock [all_clocks] { lappend queue {*}[get_property $clock sources] }
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[sta::Pin_is_top_level_port $driver]} {
      set net [get_nets [[[$::block findBTerm [get_name $driver]] getNet] getName]]
    } elseif {[[sta::sta_to_db_pin $driver] getNet] eq "NULL"} {
      # The tree builder's dummy loads drive no net.
      continue
    } else {
      set net [get_nets -of_objects $driver]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set pins [list $load]
      if {![get_property $load is_register_clock]} {
        foreach out [get_pins -quiet -of_objects [sta::Pin_instance $load] -filter "direction == output"] {
          if {[sta::is_clock $out] && ![dict exists $seen [get_full_name $out]]} {
            lappend pins $out
            lappend queue $out
          }
        }
      }
      foreach pin $pins {
        if {[dict exists $seen [get_full_name $pin]]} continue
        dict set seen [get_full_name $pin] 1
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  return [list $worst $worst_pin [dict size $seen]]
}

if {$pass eq "tree"} {
  set ::flow_free_test_pins 1
  read_sdc $::env(SDC_FUNC)
  set clock_report [open $reports/cts_clocks.txt w]
  close [open $reports/cts_timing.txt w]

  # SRAM CLOCK PINS
  # Taken off before the tree is built, so that the tree builder balances the
  # registers alone, and hung back on the tree afterwards. Every A port only
  # writes and every B port only reads, so only B_CLK is led, for the read
  # paths. On rel-10c7d21 the led A_CLK pins of the sample buffer sat up to
  # 0.42 ns ahead of the clk_adc registers and took the domain's skew to
  # 0.73 ns, for no path's gain.
  set macro_clocks {}
  foreach inst $macros {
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

  # ROOT MUXES
  foreach clock [dict keys $root_muxes] {
    set mux [dict get $root_muxes $clock]
    set points [lmap iterm [lindex [tree [root $clock]] 1] { [$iterm getInst] getLocation }]
    lassign [clear_of_macros [expr {round([mean [lmap point $points { lindex $point 0 }]])}] \
      [expr {round([mean [lmap point $points { lindex $point 1 }]])}]] x y
    lassign [$mux getLocation] old_x old_y
    $mux setLocation $x $y
    puts $clock_report [format "root mux %-9s moved %.0f um to the centroid of %d sinks at %.0f %.0f" $clock \
      [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $points] [microns $x] [microns $y]]
  }

  # TREES
  # Each root mux gets its own tree. Leaf clusters stay within the kit's
  # fanout limit of 8. The tree builder ignores the macros, because with them
  # it detoured around the context column and left a corner of clk_core
  # 0.3 ns late. Its buffers that land on a macro are legalized beside it.
  set root_nets [lmap clock [dict keys $root_muxes] { [root $clock] getName }]
  clock_tree_synthesis -clk_nets $root_nets \
    -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -no_obstruction_aware -apply_ndr none -repair_clock_nets
  foreach clock [dict keys $root_muxes] {
    lassign [[dict get $root_muxes $clock] getLocation] x y
    puts $clock_report [format "root mux %-9s at %.0f %.0f after the tree builder" $clock [microns $x] [microns $y]]
  }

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
          lappend loads [list [pin_name $iterm] $x $y]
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

  set feed_step [units $::env(CTS_FEED_DISTANCE)]

  # SLOW TREE NETS
  # The tree builder ignores the macros, and its buffers that land on one are
  # legalized beside it, a long way from their loads (clkbuf_7_1__f_clk_core_root
  # drove five leaf buffers over 1 mm, 0.15 ns of slew). A buffer whose loads
  # see more than the slew target gets a twin beside it on the same input
  # net, and its loads are split between the two across the wider side of
  # their box, so every branch keeps its depth.
  set twins 0
  proc twin_slow_drivers {} {
    for {set round 0} {$round < 3} {incr round} {
      estimate_parasitics -placement
      set slow {}
      foreach clock [dict keys $::root_muxes] {
        lassign [tree [root $clock]] nets sinks parent
        foreach net $nets {
          if {![dict exists $parent [$net getName]]} continue
          set loads [net_loads $net]
          set worst [tcl::mathfunc::max {*}[lmap iterm $loads { get_property [get_pins [pin_name $iterm]] slew_max }]]
          if {$worst > $::env(CTS_SLEW_TARGET) && [llength $loads] > 1} {
            lappend slow [list [dict get $parent [$net getName]] $loads]
          }
        }
      }
      if {![llength $slow]} break
      foreach entry $slow {
        lassign $entry input loads
        if {[llength [net_loads [$input getNet]]] >= 8} continue
        set points [lmap iterm $loads { [$iterm getInst] getLocation }]
        set xs [lmap point $points { lindex $point 0 }]
        set ys [lmap point $points { lindex $point 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set order [lsort -integer -index [expr {$axis ? 1 : 2}] [lmap iterm $loads point $points { list $iterm {*}$point }]]
        set driver [$input getInst]
        set twin [odb::dbInst_create $::block [$driver getMaster] clktwin_$::twins]
        $twin setLocation {*}[$driver getLocation]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [$input getNet]
        set output [odb::dbNet_create $::block clktwin_${::twins}_net]
        $output setSigType CLOCK
        [$twin findITerm X] connect $output
        foreach item [lrange $order [expr {[llength $order] / 2}] end] {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $output
        }
        incr ::twins
      }
      detailed_placement
    }
    estimate_parasitics -placement
  }
  detailed_placement
  twin_slow_drivers
  puts $clock_report "twin tree buffers: $twins"

  # FEEDS
  # Each clock port, and clk_scan for all three muxes, reaches its mux pins
  # through a buffer at the port and a chain of evenly spaced buffers, the
  # last one beside the mux. Buffers that placement left on these nets are
  # removed first.
  set feed_cell [get_name [lindex [get_lib_cells */$::env(CTS_FEED_BUF)] 0]]
  proc strip_feed {port} {
    set nets [list [[$::block findBTerm $port] getNet]]
    set buffers {}
    set loads {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
      foreach iterm [[lindex $nets $index] getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          lappend buffers [[$iterm getInst] getName]
          lappend nets [[[$iterm getInst] findITerm X] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    # remove_buffers strips every buffer in the design when a name does not
    # match, so each name is looked up first.
    if {[llength $buffers]} {
      if {[llength [get_cells -quiet $buffers]] != [llength $buffers]} { error "$port feed buffers not all found: $buffers" }
      remove_buffers {*}$buffers
    }
    foreach iterm $loads {
      if {[$iterm getNet] ne [[$::block findBTerm $port] getNet]} { error "[pin_name $iterm] is not on $port after removing buffers" }
    }
    return $loads
  }
  proc feed {port loads prefix} {
    set box [[$::block findBTerm $port] getBBox]
    lassign [clear_of_macros [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] source_x source_y
    insert_buffer -net [[[$::block findBTerm $port] getNet] getName] -load_pins [lmap iterm $loads { pin_name $iterm }] \
      -buffer_cell $::feed_cell -location [list [microns $source_x] [microns $source_y]] \
      -buffer_name clkport_$port -net_name clkport_${port}_net
    foreach iterm $loads {
      set clock [dict get $::mux_clock [[$iterm getInst] getName]]
      lassign [[$iterm getInst] getLocation] x y
      set count [expr {max(1, int(ceil((abs($x - $source_x) + abs($y - $source_y)) / double($::feed_step))))}]
      set load [pin_name $iterm]
      for {set index 0} {$index < $count} {incr index} {
        lassign [clear_of_macros [expr {round($x + ($source_x - $x) * $index / double($count))}] \
          [expr {round($y + ($source_y - $y) * $index / double($count))}]] step_x step_y
        set buffer [get_name [insert_buffer -load_pins [list $load] -buffer_cell $::feed_cell \
          -location [list [microns $step_x] [microns $step_y]] -buffer_name ${prefix}_${clock}_$index -net_name ${prefix}_${clock}_net]]
        set load $buffer/A
      }
      puts $::clock_report [format "feed %-9s to %-9s %4.0f um, %d buffers" $port $clock \
        [microns [expr {abs($x - $source_x) + abs($y - $source_y)}]] [expr {$count + 1}]]
    }
  }
  set mux_clock [dict create]
  dict for {clock mux} $root_muxes { dict set mux_clock [$mux getName] $clock }
  set scan_loads [strip_feed clk_scan]
  if {[lsort [lmap iterm $scan_loads { pin_name $iterm }]] ne [lsort [lmap mux [dict values $root_muxes] { string cat [$mux getName] /A1 }]]} {
    error "clk_scan reaches [lmap iterm $scan_loads { pin_name $iterm }], not the A1 pins of the root muxes"
  }
  feed clk_scan $scan_loads clkscan
  foreach clock [dict keys $root_muxes] {
    set loads [strip_feed $clock]
    if {[lmap iterm $loads { pin_name $iterm }] ne [list "[[dict get $root_muxes $clock] getName]/A0"]} {
      error "$clock reaches [lmap iterm $loads { pin_name $iterm }], not its root mux alone"
    }
    feed $clock $loads clkfeed
  }

  # Arrivals are read in functional mode, because with test_mode free its
  # input delay reaches every clock pin through the root muxes as data.
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement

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

  # PADS
  # Pad cells are taken largest first, each while the delay still left is at
  # least 0.7 of its own. A feed is padded right at its mux pin, so that each
  # delay cell drives only another delay cell or the mux.
  proc pad_cells {need cells} {
    set picked {}
    foreach {cell delay} $cells {
      while {$need >= 0.7 * $delay} {
        lappend picked $cell
        set need [expr {$need - $delay}]
      }
    }
    return $picked
  }
  set pads 0
  proc insert_pads {pin cells prefix} {
    set inst [[$::block findITerm $pin] getInst]
    lassign [$inst getLocation] x y
    foreach cell $cells {
      set pad [get_name [insert_buffer -load_pins [list $pin] -buffer_cell [get_name [lindex [get_lib_cells */$cell] 0]] \
        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_ -net_name ${prefix}_net]]
      set pin $pad/A
      incr ::pads
    }
    return [llength $cells]
  }

  # LEAF BALANCE
  # Each leaf buffer whose registers arrive more than the skew target ahead of
  # the domain's latest register gets buffers at its input. Delay cells are
  # not used here because they break the slew limit on a leaf buffer's input.
  foreach clock [dict keys $root_muxes] {
    set added 0
    for {set round 0} {$round < 3} {incr round} {
      lassign [tree [root $clock]] nets sinks parent
      set groups [dict create]
      foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend groups [[$iterm getNet] getName] [pin_name $iterm]
      }
      set floor [expr {[lindex [spread $clock] 2] - $::env(CTS_SKEW_TARGET)}]
      set inserted 0
      dict for {net pins} $groups {
        if {![dict exists $parent $net]} continue
        set earliest [tcl::mathfunc::min {*}[lmap pin $pins { arrival $pin }]]
        set cells [pad_cells [expr {$floor - $earliest}] $::env(CTS_LEAF_PAD)]
        incr inserted [insert_pads [pin_name [dict get $parent $net]] $cells clkleaf_$clock]
      }
      if {!$inserted} break
      incr added $inserted
      estimate_parasitics -placement
    }
    lassign [spread $clock] low average high
    puts $clock_report [format "balanced %-9s latency min %.3f  mean %.3f  max %.3f ns (slow), %d leaf pads" \
      $clock $low $average $high $added]
  }

  # REGISTER MEANS
  set register_latency [dict create]
  foreach clock [dict keys $root_muxes] {
    dict set register_latency $clock [lindex [spread $clock] 1]
  }

  # SRAM CLOCK OFFSET
  # Each pin is fed from an ancestor net of its nearest register leaf through
  # a chain of buffers that starts beside the net's driver, so that the tree
  # net gains only a short stub, and steps to the macro like the feeds. The
  # first pick adds one leaf buffer delay to the ancestor's arrival. The wire
  # to the macro is not in that estimate, so a few rounds then move each
  # chain one level up or down the branch, and the level that came closest to
  # the lead within the slew target is kept.
  proc pin_lead {pin} { return [expr {$pin eq "B_CLK" ? $::env(CTS_MACRO_LEAD) : $::env(CTS_MACRO_WRITE_LEAD)}] }
  set macro_master [$db findMaster $::env(CTS_MACRO_BUF)]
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
    set leaf_input [dict get $parent [[$nearest getNet] getName]]
    set leaf_delay [expr {[arrival [pin_name $nearest]] - [arrival [pin_name $leaf_input]]}]

    # The branch from the leaf's parent net up to the root
    set target [expr {[dict get $register_latency $clock] - [pin_lead $pin]}]
    set branch {}
    set level 0
    set best_error 1e18
    set net [$leaf_input getNet]
    while {[dict exists $parent [$net getName]]} {
      set input [dict get $parent [$net getName]]
      set estimate [expr {[arrival [pin_name $input]] + $leaf_delay}]
      if {abs($estimate - $target) < $best_error} {
        set best_error [expr {abs($estimate - $target)}]
        set level [llength $branch]
      }
      lappend branch $net
      set net [$input getNet]
    }
    lappend hung [dict create inst $inst pin $pin clock $clock branch $branch level $level best 0 error 1e18 \
      ceiling [llength $branch] chain {} prefix "clkmacro_[string map {. _} [$inst getName]]_$pin"]
  }

  # The kit's fanout limit of 8 holds on the tree nets too.
  proc fits {entry level} {
    set loads [net_loads [lindex [dict get $entry branch] $level]]
    set own [lindex [dict get $entry chain] end]
    return [expr {[llength [lsearch -all -inline -not -exact [lmap iterm $loads { [$iterm getInst] getName }] $own]] < 8}]
  }
  proc hang {entry level} {
    set iterm [[dict get $entry inst] findITerm [dict get $entry pin]]
    set old_nets {}
    foreach name [dict get $entry chain] {
      set buffer [$::block findInst $name]
      lappend old_nets [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    foreach net $old_nets { odb::dbNet_destroy $net }

    set net [lindex [dict get $entry branch] $level]
    lassign [[[$net getFirstOutput] getInst] getLocation] source_x source_y
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set count [expr {max(1, int(ceil((abs($x - $source_x) + abs($y - $source_y)) / double($::feed_step))))}]
    set load $iterm
    set chain {}
    for {set index 1} {$index <= $count} {incr index} {
      set name [dict get $entry prefix]_$index
      set buffer [odb::dbInst_create $::block $::macro_master $name]
      $buffer setLocation {*}[clear_of_macros [expr {round($x + ($source_x - $x) * $index / double($count))}] \
        [expr {round($y + ($source_y - $y) * $index / double($count))}]]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $::block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm X] connect $output
      $load connect $output
      set load [$buffer findITerm A]
      lappend chain $name
    }
    $load connect $net
    return $chain
  }
  proc macro_slew {entry} {
    set pins [list "[[dict get $entry inst] getName]/[dict get $entry pin]"]
    foreach buffer [dict get $entry chain] { lappend pins $buffer/A }
    return [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]
  }

  set next {}
  foreach entry $hung {
    set level [dict get $entry level]
    while {$level < [llength [dict get $entry branch]] && ![fits $entry $level]} { incr level }
    if {$level == [llength [dict get $entry branch]]} { error "no free tree net for [[dict get $entry inst] getName]" }
    dict set entry level $level
    dict set entry chain [hang $entry $level]
    lappend next $entry
  }
  set hung $next
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set next {}
    foreach entry $hung {
      set clock [dict get $entry clock]
      set level [dict get $entry level]
      set error [expr {[dict get $register_latency $clock] - [arrival "[[dict get $entry inst] getName]/[dict get $entry pin]"] \
        - [pin_lead [dict get $entry pin]]}]
      if {[macro_slew $entry] > $::env(CTS_SLEW_TARGET)} {
        dict set entry ceiling $level
        set level [expr {$level - 1}]
      } else {
        if {abs($error) < abs([dict get $entry error])} {
          dict set entry error $error
          dict set entry best $level
        }
        if {abs($error) <= 0.1} {
          lappend next $entry
          continue
        }
        # Late pins move up the branch, early ones down.
        set level [expr {$level + ($error < 0 ? 1 : -1)}]
      }
      if {$level >= 0 && $level < [dict get $entry ceiling] && [fits $entry $level]} {
        dict set entry level $level
        dict set entry chain [hang $entry $level]
        incr moved
      }
      lappend next $entry
    }
    set hung $next
    if {!$moved} break
  }
  set next {}
  foreach entry $hung {
    if {[dict get $entry best] != [dict get $entry level] && [fits $entry [dict get $entry best]]} {
      dict set entry chain [hang $entry [dict get $entry best]]
    }
    lappend next $entry
  }
  set hung $next
  estimate_parasitics -placement

  foreach entry $hung {
    set clock [dict get $entry clock]
    set value [arrival "[[dict get $entry inst] getName]/[dict get $entry pin]"]
    puts $clock_report [format "macro %-32s %s  %-8s latency %.3f  lead %.3f  slew %.3f ns, %d buffers (slow)" \
      [[dict get $entry inst] getName] [dict get $entry pin] $clock $value \
      [expr {[dict get $register_latency $clock] - $value}] [macro_slew $entry] [llength [dict get $entry chain]]]
  }

  # FUNCTIONAL LATENCY
  # clk_adc and clk_core exchange data at most of their registers. The
  # earlier of the two is padded on its own feed, which shift mode does not
  # use, until their register means agree.
  for {set round 0} {$round < 4} {incr round} {
    set adc [mean [lmap pin [tree_registers clk_adc] { arrival $pin }]]
    set core [mean [lmap pin [tree_registers clk_core] { arrival $pin }]]
    set early [expr {$adc < $core ? "clk_adc" : "clk_core"}]
    set cells [pad_cells [expr {abs($adc - $core)}] $::env(CTS_PAD_CELLS)]
    if {![llength $cells]} break
    insert_pads [[dict get $root_muxes $early] getName]/A0 $cells clkpad_$early
    estimate_parasitics -placement
  }
  puts $clock_report [format "functional means clk_adc %.3f clk_core %.3f ns (slow)" \
    [mean [lmap pin [tree_registers clk_adc] { arrival $pin }]] [mean [lmap pin [tree_registers clk_core] { arrival $pin }]]]

  # EXCHANGE BALANCE
  # The register means above do not bound the spread of the flops at the two
  # ends of the clk_adc/clk_core paths, which the skew limit covers as one
  # group. They are found as the clock check finds them, from the paths
  # between the two clocks, and each leaf whose earliest exchange flop
  # arrives more than CTS_EXCHANGE_TARGET before the latest one gets buffers
  # at its input, as in the leaf balance.
  proc exchange_flops {} {
    set found [dict create]
    foreach {from to} {clk_adc clk_core clk_core clk_adc} {
      set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
      foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        if {[sta::Pin_is_top_level_port $start] || [sta::Pin_is_top_level_port $end]} continue
        if {[get_name $end] in {RESET_B SET_B}} continue
        foreach pin [list $start $end] {
          set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
          if {$inst eq "NULL" || $inst eq ""} { error "exchange flop [get_full_name $pin] not found" }
          if {[[$inst getMaster] isBlock]} continue
          set clock_pin [$inst findITerm CLK]
          if {$clock_pin eq "NULL"} continue
          dict set found [$inst getName] $clock_pin
        }
      }
    }
    if {![dict size $found]} { error "clk_adc and clk_core exchange no data" }
    return $found
  }
  set exchange [exchange_flops]
  set exchange_added 0
  for {set round 0} {$round < 3} {incr round} {
    set arrivals [dict map {name iterm} $exchange { arrival [pin_name $iterm] }]
    set floor [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - $::env(CTS_EXCHANGE_TARGET)}]
    set leaves [dict create]
    dict for {name iterm} $exchange {
      set net [[$iterm getNet] getName]
      set value [dict get $arrivals $name]
      if {![dict exists $leaves $net] || $value < [dict get $leaves $net]} { dict set leaves $net $value }
    }
    set parents [dict create]
    foreach name {clk_adc clk_core} {
      lassign [tree [root $name]] nets sinks parent
      dict set parents $name $parent
    }
    set inserted 0
    dict for {net earliest} $leaves {
      set clock ""
      foreach name {clk_adc clk_core} {
        set parent [dict get $parents $name]
        if {[dict exists $parent $net]} { set clock $name; break }
      }
      if {$clock eq ""} continue
      set cells [pad_cells [expr {$floor - $earliest}] $::env(CTS_LEAF_PAD)]
      incr inserted [insert_pads [pin_name [dict get $parent $net]] $cells clkexchange_$clock]
    }
    if {!$inserted} break
    incr exchange_added $inserted
    estimate_parasitics -placement
  }
  set arrivals [dict values [dict map {name iterm} $exchange { arrival [pin_name $iterm] }]]
  puts $clock_report [format "exchange flops %d  latency min %.3f  max %.3f ns (slow), %d leaf pads" \
    [dict size $exchange] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $exchange_added]

  # WRITE POINTER LEAD
  # A beat's write pointer reaches the first stage of its clk_pkt
  # synchronizer later than the clk_core edge that writes it by the core
  # insertion, the clock-to-output delay and the wire. The Gray write
  # pointer's flops are therefore hung on a branch of their own, from the
  # ancestor net of their leaf whose arrival comes nearest to
  # CTS_WRITE_POINTER_LEAD ahead of the clk_core register mean. They launch
  # only into the synchronizers, and take the pointer from clk_core logic
  # that has most of the period to spare.
  set pointer_pins {}
  foreach inst [$block getInsts] {
    if {![string match *u_sync_write*stage1* [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    set driver [$net getFirstOutput]
    while {[regexp {^sg13g2_buf} [[[$driver getInst] getMaster] getName]]} {
      set driver [[[$driver getInst] findITerm A] getNet]
      set driver [$driver getFirstOutput]
    }
    set flop [$driver getInst]
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL"} { error "write pointer bit [$flop getName] is no flop" }
    lappend pointer_pins $clock_pin
  }
  if {![llength $pointer_pins]} { error "no write-pointer synchronizer found" }
  set pointer_old_nets [lsort -unique [lmap iterm $pointer_pins { [$iterm getNet] getName }]]
  set pointer_target [expr {[dict get $register_latency clk_core] - $::env(CTS_WRITE_POINTER_LEAD)}]
  lassign [tree [root clk_core]] nets sinks parent
  set first [lindex $pointer_pins 0]
  set leaf_input [dict get $parent [[$first getNet] getName]]
  set leaf_delay [expr {[arrival [pin_name $first]] - [arrival [pin_name $leaf_input]]}]
  set branch {}
  set net [$leaf_input getNet]
  while {[dict exists $parent [$net getName]]} {
    lappend branch $net
    set net [[dict get $parent [$net getName]] getNet]
  }
  # The pointer flops move to one new leaf buffer. hang builds its chain to
  # the first flop, and the others join the chain's last net.
  set pointer_entry [dict create inst [$first getInst] pin CLK clock clk_core branch $branch chain {} \
    prefix clkpointer]
  proc hang_pointer {entry level pins} {
    foreach iterm [lrange $pins 1 end] {
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    dict set entry chain [hang $entry $level]
    set net [[[dict get $entry inst] findITerm [dict get $entry pin]] getNet]
    foreach iterm [lrange $pins 1 end] { $iterm connect $net }
    return $entry
  }
  proc pointer_error {pins target} {
    return [expr {[mean [lmap iterm $pins { arrival [pin_name $iterm] }]] - $target}]
  }
  set best_level -1
  set best_error 1e18
  set level 0
  while {$level < [llength $branch] && ![fits $pointer_entry $level]} { incr level }
  for {set round 0} {$round < 4 && $level < [llength $branch]} {incr round} {
    set pointer_entry [hang_pointer $pointer_entry $level $pointer_pins]
    estimate_parasitics -placement
    set error [pointer_error $pointer_pins $pointer_target]
    if {abs($error) < abs($best_error)} { set best_error $error; set best_level $level }
    # Late pins move up the branch, early ones down.
    set next [expr {$level + ($error > 0 ? 1 : -1)}]
    while {$next >= 0 && $next < [llength $branch] && ![fits $pointer_entry $next]} {
      incr next [expr {$error > 0 ? 1 : -1}]
    }
    if {$next < 0 || $next >= [llength $branch] || abs($error) <= 0.05} break
    set level $next
  }
  if {$best_level < 0} { error "no free tree net for the write pointer" }
  if {$best_level != $level} {
    set pointer_entry [hang_pointer $pointer_entry $best_level $pointer_pins]
  }
  # A leaf buffer left without loads goes.
  foreach name $pointer_old_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [net_loads $net]]} continue
    set buffer [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  puts $clock_report [format "write pointer %d flops  latency %.3f  lead %.3f ns (slow), %d buffers" \
    [llength $pointer_pins] [mean [lmap iterm $pointer_pins { arrival [pin_name $iterm] }]] \
    [expr {[dict get $register_latency clk_core] - [mean [lmap iterm $pointer_pins { arrival [pin_name $iterm] }]]}] \
    [llength [dict get $pointer_entry chain]]]

  # SHIFT LATENCY
  # clk_scan reaches the three muxes over feeds of different length and then
  # trees of different depth. Each tree whose registers arrive before the
  # latest one's is padded on its clk_scan feed, which only shift mode uses.
  # The port's input delay as a test input is dropped, or it reaches every
  # clock pin as data and hides the clock arrival.
  unset_input_delay -clock clk_core [get_ports clk_scan]
  create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
  set_propagated_clock [get_clocks clk_scan]
  set_case_analysis 1 [get_ports test_mode]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means [dict map {clock mux} $root_muxes { mean [lmap pin [tree_registers $clock] { arrival $pin }] }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set inserted 0
    dict for {clock value} $means {
      incr inserted [insert_pads [[dict get $root_muxes $clock] getName]/A1 \
        [pad_cells [expr {$latest - $value}] $::env(CTS_PAD_CELLS)] clkpad_scan_$clock]
    }
    if {!$inserted} break
  }
  estimate_parasitics -placement
  dict for {clock mux} $root_muxes {
    puts $clock_report [format "shift mean %-9s %.3f ns (slow)" $clock [mean [lmap pin [tree_registers $clock] { arrival $pin }]]]
  }
  puts $clock_report "clock pads: $pads"
  delete_clock [get_clocks clk_scan]
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  close $clock_report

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

  # SETUP-CRITICAL NETS
  # Shift-mode hold repair sees only the shift constraints. The nets into
  # endpoints with little functional setup slack are kept from it.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set handle [open $reports/cts_timing.txt a]
  puts $handle "functional mode before shift-mode hold repair"
  puts $handle "  wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $handle "  tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
  puts $handle "  hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  close $handle
  set critical [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(CTS_SHIFT_SETUP_GUARD) \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set net [get_nets -quiet -of_objects [$path_end pin]]
    if {$net ne ""} { dict set critical [[sta::sta_to_db_net $net] getName] 1 }
  }
  set handle [open $reports/cts_setup_critical_nets.txt w]
  puts $handle [join [dict keys $critical] \n]
  close $handle
  puts "setup-critical nets: [dict size $critical]"

  write_db $::env(STAGE_DIR)/4_cts.odb

  # SHIFT AND REPORT SESSIONS
  # OpenSTA cannot replace an input delay that has a reference pin. The
  # shift constraints, and the functional ones after shift-mode repair, are
  # therefore read in sessions of their own, each on this script.
  foreach next_pass {shift report} {
    set ::env(CTS_PASS) $next_pass
    exec openroad -no_init -exit -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
  }
}

if {$pass eq "shift"} {
  # SHIFT-MODE HOLD
  # Scan shift clocks every register from clk_scan, so paths between trees
  # that functional mode leaves untimed (the output FIFO's Gray pointers into
  # their synchronizers) get a hold check here.
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_SHIFT)
  estimate_parasitics -placement
  set handle [open $reports/cts_timing.txt a]
  puts $handle "shift mode"
  puts $handle "  hold_wns_before_ns [format %.3f [sta::worst_slack -min -corner fast]]"

  set critical {}
  set source [open $reports/cts_setup_critical_nets.txt]
  foreach name [split [string trim [read $source]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend critical $net
  }
  close $source
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters $inst [$inst getMaster] }
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_passes $::env(CTS_REPAIR_PASSES)
  foreach net $critical { $net setDoNotTouch 0 }

  # Only new and resized cells are legalized, so that the functional paths
  # keep their placement.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $inst] && [dict get $masters $inst] eq [$inst getMaster]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  estimate_parasitics -placement

  puts $handle "  wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $handle "  hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  puts $handle "  hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
  lassign [clock_slew] slew pin count
  puts $handle "  clock_slew_ns [format %.3f $slew] at $pin"
  close $handle

  set clock_report [open $reports/cts_clocks.txt a]
  puts $clock_report "\nshift mode, placement parasitics, late arrivals at the slow corner and early at the fast corner"
  clock_figures $clock_report shift [dict map {clock mux} $root_muxes { tree_registers $clock }] [dict keys $root_muxes]
  puts $clock_report [format "clock slew %.3f ns at %s, %d pins (slow)" $slew $pin $count]
  close $clock_report
  report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_shift_hold_paths.txt

  write_db $::env(STAGE_DIR)/4_cts.odb
}

if {$pass eq "report"} {
  # REPORTS
  # Functional mode as sign-off times it, after both hold repairs.
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  estimate_parasitics -placement

  set clock_report [open $reports/cts_clocks.txt a]
  puts $clock_report "\nfunctional mode, placement parasitics, late arrivals at the slow corner and early at the fast corner"
  clock_figures $clock_report func [dict map {clock mux} $root_muxes { tree_registers $clock }] {clk_adc clk_core}
  lassign [clock_slew] slew pin count
  puts $clock_report [format "clock slew %.3f ns at %s, %d pins (slow)" $slew $pin $count]
  close $clock_report
  report_clock_latency -scenes slow -digits 3 >> $reports/cts_clocks.txt
  report_clock_latency -scenes fast -digits 3 >> $reports/cts_clocks.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt

  set handle [open $reports/cts_timing.txt a]
  puts $handle "functional mode, propagated clocks, placement parasitics"
  puts $handle "  wns_ns [format %.3f [sta::worst_slack -max -corner slow]]"
  puts $handle "  tns_ns [format %.3f [sta::total_negative_slack -max -corner slow]]"
  puts $handle "  hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
  puts $handle "  hold_wns_slow_ns [format %.3f [sta::worst_slack -min -corner slow]]"
  puts $handle "  clock_slew_ns [format %.3f $slew] at $pin"
  close $handle
  report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_paths.txt
  report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/cts_hold_paths.txt
}
