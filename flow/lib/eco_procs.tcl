# Procedures of the timing ECO

# Return every signal net's pins and every instance's master and place
proc layout_state {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $nets $insts]
}

# Return the nets whose pins changed since a state was taken, and the nets of the instances that were
# added, resized or moved since
proc changed_nets {state} {
  lassign $state nets insts
  lassign [layout_state] new_nets new_insts
  set changed {}
  dict for {name pins} $new_nets {
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  set block [ord::get_db_block]
  dict for {name place} $new_insts {
    if {[dict exists $insts $name] && [dict get $insts $name] eq $place} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# Print how many instances were added, removed, resized, moved or reconnected since a state
proc report_changes {state} {
  lassign $state nets insts
  lassign [layout_state] new_nets new_insts
  set pin_nets {}
  dict for {net pins} $nets {
    foreach pin $pins {
      dict set pin_nets $pin $net
    }
  }
  set block [ord::get_db_block]
  set counts [dict create added 0 removed 0 resized 0 moved 0 reconnected 0]
  dict for {name place} $new_insts {
    if {![dict exists $insts $name]} {
      dict incr counts added
      continue
    }
    set old [dict get $insts $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      dict incr counts resized
    } elseif {$old ne $place} {
      dict incr counts moved
    } else {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        set pin $name/[[$iterm getMTerm] getName]
        if {$net ne "NULL" && [dict exists $pin_nets $pin] && [dict get $pin_nets $pin] ne [$net getName]} {
          dict incr counts reconnected
          break
        }
      }
    }
  }
  dict for {name place} $insts {
    if {![dict exists $new_insts $name]} {
      dict incr counts removed
    }
  }
  puts "eco: cells [join [lmap {key value} $counts {list $value $key}] {, }]"
}

# Legalize the new and resized instances around the others, which stay locked where they stand
proc legalize_changes {state} {
  lassign $state nets insts
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts $name]
        && [lindex [dict get $insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Return the register clock pins over a slew limit in ns at any loaded corner, by clock net
proc slow_clock_pins {limit} {
  set groups {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
    if {$slew > $limit} {
      puts [format "eco: clock pin %s at %.3f ns" [get_full_name $pin] $slew]
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $groups
}

# Drive the slow clock pins of each clock net from a buffer of their own placed among them
proc buffer_clock_pins {groups buffer prefix} {
  set index 0
  dict for {net pins} $groups {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid pin_x pin_y
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$y / [llength $pins]}]]]
    set inst [insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
      -buffer_name ${prefix}_clock_buffer_$index -net_name ${prefix}_clock_net_$index]
    puts "eco: [get_full_name $inst] drives [llength $pins] pins of $net"
    incr index
  }
}

# Return the nets with a pin over its slew or capacitance limit at any loaded corner
proc overloaded_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -no_line_splits
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      error "unread limit check: $line"
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports $name]
    }
    dict set nets [get_full_name [get_nets -of_objects $object]] 1
  }
  return [dict keys $nets]
}

# Return the nets on failing setup paths whose driver slews over a limit in ns at any loaded corner
proc slow_path_nets {limit} {
  set nets {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
      if {$slew > $limit} {
        puts [format "eco: %s slews %.3f ns on a failing path" [get_full_name $pin] $slew]
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
  }
  return [dict keys $nets]
}

# Put a buffer beside the driver of each net, so that the driver sees only the buffer and the buffer
# drives the wire
proc buffer_drivers {nets buffer prefix} {
  set index 0
  foreach name $nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] valid x y
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] valid x y
    }
    set inst [insert_buffer -buffer_cell $buffer -net [get_nets $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_drive_buffer_$index -net_name ${prefix}_drive_net_$index]
    puts "eco: [get_full_name $inst] drives $name"
    incr index
  }
}

# Print the worst slack, the overloaded nets and the slow clock pins, and return how many misses remain
proc report_misses {clock_limit} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set overloaded [llength [overloaded_nets]]
  set clocks 0
  dict for {net pins} [slow_clock_pins $clock_limit] {
    incr clocks [llength $pins]
  }
  set late [llength [concat {*}[dict values [late_port_registers $::port_skew_left_out $::port_skew_limit]]]]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d overloaded nets, %d slow clock pins, %d late port registers" \
    $setup $hold $overloaded $clocks $late]
  return [expr {($setup < 0) + ($hold < 0) + $overloaded + $clocks + $late}]
}

# Route the changed nets again from the start, and fail on any violation that the router leaves
proc route_changes {nets drc_report} {
  set block [ord::get_db_block]
  set count 0
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "eco: wires of $count of [llength $nets] changed nets removed"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $drc_report
  set violations [drt::detailed_route_num_drvs]
  if {$violations} {
    error "detailed routing left $violations violations, see $drc_report"
  }
}


# Return the registers on paths from or to the ports, other than the ports left out, by clock pin
# Sign-off holds these registers to the mean clock arrival within a limit (clocks, port skew).
proc port_register_clock_pins {left_out} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set skip 0
    foreach pattern $left_out {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend ports $port
    }
  }
  set registers {}
  foreach port $ports {
    if {[sta::port_direction $port] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} {
        continue
      }
      dict set registers [get_full_name $inst] 1
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Return the register clock pins on port paths that a clock reaches more than a limit in ns after its
# mean arrival at the slow corner, by clock net, and print them
proc late_port_registers {left_out limit} {
  set port_pins {}
  foreach pin [port_register_clock_pins $left_out] {
    dict set port_pins [get_full_name $pin] 1
  }
  set groups {}
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    if {![dict exists $means slow]} {
      continue
    }
    set mean [sta::time_sta_ui [dict get $means slow]]
    dict for {pin corners} $pins {
      if {![dict exists $port_pins [get_full_name $pin]] || ![dict exists $corners slow]} {
        continue
      }
      set time [sta::time_sta_ui [dict get $corners slow]]
      if {$time > $mean + $limit} {
        puts [format "eco: port register clock %s at %.3f ns, mean of %s %.3f ns" [get_full_name $pin] $time $name $mean]
        dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $pin $mean]
      }
    }
  }
  puts "eco: [dict size $port_pins] port register clock pins, [llength [concat {*}[dict values $groups]]] late"
  return $groups
}

# Plan a new clock buffer for each group of late port registers, placed among them and fed from the
# input net of the nearest tree buffer whose output the clock reaches within the limit less 0.1 ns of
# its mean arrival, and return {pins x y source} for each
# The tree builder can feed a cluster from a buffer on the far side of a memory row, and the clock
# wire then detours round the row. A tree buffer near the cluster with an earlier output shows that
# an earlier source lies at hand.
proc plan_port_clock_buffers {groups limit radius} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $radius]
  set plan {}
  dict for {net entries} $groups {
    set iterms {}
    set x 0
    set y 0
    foreach entry $entries {
      lassign $entry pin mean
      set iterm [sta::sta_to_db_pin $pin]
      lappend iterms $iterm
      lassign [$iterm getAvgXY] valid pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set old_driver [[[$block findNet $net] getFirstOutput] getInst]
    set best {}
    set best_distance {}
    foreach inst [$block getInsts] {
      if {$inst eq $old_driver || [[$inst getMaster] getName] ni $::cts_buffers} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$inst getLocation] inst_x inst_y
      set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
      if {$distance > $reach || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      if {[llength [[[$inst findITerm A] getNet] getITerms]] > 8} {
        continue
      }
      set time {}
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise] {
        if {[dict exists $corners slow]} {
          set time [sta::time_sta_ui [dict get $corners slow]]
        }
      }
      if {$time eq "" || abs($time - $mean) > $limit - 0.1} {
        continue
      }
      set best $inst
      set best_distance $distance
      set best_time $time
    }
    if {$best eq ""} {
      puts "eco: no tree buffer within $radius um can feed the late registers of $net earlier"
      continue
    }
    puts [format "eco: %d late registers of %s to be fed beside %s, %.0f um away (output at %.3f ns)" \
      [llength $iterms] $net [$best getName] [ord::dbu_to_microns $best_distance] $best_time]
    lappend plan [list $iterms $x $y $best]
  }
  return $plan
}

# Insert the planned clock buffers, each a copy of its source's tree buffer
proc insert_port_clock_buffers {plan prefix} {
  set block [ord::get_db_block]
  set index 0
  foreach step $plan {
    lassign $step iterms x y source
    set inst [odb::dbInst_create $block [$source getMaster] ${prefix}_port_clock_buffer_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$source findITerm A] getNet]
    set output [odb::dbNet_create $block ${prefix}_port_clock_net_$index]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    puts "eco: [$inst getName] drives [llength $iterms] registers"
    incr index
  }
}
