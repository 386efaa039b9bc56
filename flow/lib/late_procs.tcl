# Procedures of the clock tree, routing and views

# Return every instance whose name matches a pattern, and fail when none does
proc find_instances {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\/ /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "$pattern matches no instance"
  }
  return $found
}

# Take the clock pins that match some INSTANCE/PIN patterns off their nets, and return pins and nets
proc detach_clock_pins {patterns} {
  set detached {}
  foreach pattern $patterns {
    foreach inst [find_instances [file dirname $pattern]] {
      set iterm [$inst findITerm [file tail $pattern]]
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
  puts "clock: [expr {[llength $detached] / 2}] macro clock pins detached"
  return $detached
}

# Return the nets of a clock tree by depth, from its source net down through the tree's buffers
proc clock_tree_levels {net} {
  set levels [list [list $net]]
  while {1} {
    set next {}
    foreach net [lindex $levels end] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $::cts_buffers} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    if {![llength $next]} {
      return $levels
    }
    lappend levels $next
  }
}

# Drive the detached clock pins of each macro from a buffer of its own beside them, fed from the
# tree net of the given depth whose driver lies nearest
proc attach_early_clock_pins {detached depth buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pins {}
  foreach {iterm net} $detached {
    dict lappend pins [$iterm getInst] $iterm
    set source $net
  }
  set candidates [lindex [clock_tree_levels $source] $depth]
  set index 0
  dict for {macro iterms} $pins {

    # Find the middle of the clock pins and the side of the macro they face
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] valid pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    set box [$macro getBBox]
    set offset [expr {[ord::microns_to_dbu $::macro_halo] + 2 * $row_height}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $offset}]
    } else {
      set y [expr {[$box yMax] + $offset}]
    }

    # Pick the nearest tree net of the depth
    set best {}
    set best_distance {}
    foreach net $candidates {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }

    # Insert the buffer
    set name early_clock_buffer_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $best
    set output [odb::dbNet_create $block early_clock_net_$index]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    foreach iterm $iterms {
      $iterm connect $output
    }
    puts "clock: [$macro getName] on $name from [$best getName], [ord::dbu_to_microns $best_distance] um away"
    incr index
  }
}

# Print the mean and spread of each clock's arrival at its registers, and its arrival at some macro
# clock pins, at every corner
proc report_clock_arrival {macro_pins} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set values {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
          lappend values [dict get $corners $corner]
        }
      }
      puts [format "clock %s %s: %d registers, mean %.3f ns, from %.3f to %.3f ns" $name $corner [llength $values] \
        [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    }
  }
  foreach pattern $macro_pins {
    foreach pin [get_pins -quiet $pattern] {
      dict for {name corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          puts [format "clock %s %s: %s at %.3f ns" $name $corner [get_full_name $pin] [sta::time_sta_ui $time]]
        }
      }
    }
  }
}

# Read the parasitics of the routed block at a corner, extracted once with the kit's rules and scaled as
# sign-off scales them (capacitance 1.12 at slow and 0.88 at fast)
proc read_extracted_parasitics {build corner {stage 6_final}} {
  set nominal $build/$stage.spef
  if {![file exists $nominal] || [file mtime $nominal] < [file mtime $build/$stage.odb]} {
    error "$nominal is missing or older than the database"
  }
  set scale [dict get {slow 1.12 fast 0.88 typ 1} $corner]
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text
  set scaled $build/${stage}_$corner.spef
  set handle [open $scaled w]
  puts -nonewline $handle $text
  close $handle
  read_spef -corner $corner $scaled
}

# Put a diode beside each input pin of the hardened blocks and beside each gate that a block drives
# The blocks' abstracts carry no antenna values, so the router can't see a long wire that reaches
# a gate inside a block, or a gate of the top that only a block's output pin joins.
proc protect_block_pins {diode} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode]
  set targets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
    }
  }
  set count 0
  foreach iterm $targets {
    lassign [$iterm getAvgXY] valid x y
    set owner [$iterm getInst]
    if {[[$owner getMaster] isBlock]} {
      set y [expr {[[$owner getBBox] yMin] - [ord::microns_to_dbu $::macro_halo] - 3780}]
    }
    set inst [odb::dbInst_create $block $master protect_diode_$count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    incr count
  }
  puts "antenna: $count diodes at block pins"
}

# Give clock sinks that the tree left far from their driver a buffer of their own beside them
# The tree builder connects a lone sink straight to a branch net, hundreds of microns from the
# branch buffer, where its clock edge then breaks the slew limit.
proc buffer_distant_clock_sinks {max_distance diameter buffer} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $max_distance]
  set reach [ord::microns_to_dbu $diameter]
  set inserted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::cts_buffers || ![string match "clk*" [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$output getAvgXY] valid driver_x driver_y
    set distant {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[[$sink getMaster] getName] in $::cts_buffers || [[$sink getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] valid x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend distant [list $iterm $x $y]
      }
    }

    # Group the distant sinks that lie close together, one buffer for each group
    while {[llength $distant]} {
      lassign [lindex $distant 0] first first_x first_y
      set group {}
      set rest {}
      foreach entry $distant {
        lassign $entry iterm x y
        if {abs($x - $first_x) + abs($y - $first_y) <= $reach && [llength $group] < $::cts_cluster_size} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set distant $rest
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry iterm x y
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
      }
      set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
        [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
      insert_buffer -buffer_cell $buffer -net [sta::find_net [$net getName]] -load_pins $pins \
        -location $location -buffer_name clkbuf_near -net_name clknet_near
      incr inserted
    }
  }
  puts "clock: $inserted buffers beside distant clock sinks"
  return $inserted
}

# Remove the chains of rebuffer cells that timing repair strings along side paths
# Repair can line up dozens of single buffers on one net and then fail on that path, so every chain
# of at least the given length goes before the next repair.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set chained {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![string match "rebuffer*" [$inst getName]]} {
      continue
    }

    # Start only at a chain's first buffer
    set input_net [[$inst findITerm A] getNet]
    set driver [expr {$input_net eq "NULL" ? "NULL" : [$input_net getFirstOutput]}]
    if {$driver ne "NULL" && [string match "rebuffer*" [[$driver getInst] getName]] \
        && [llength [$input_net getITerms]] == 2} {
      continue
    }

    # Follow single loads through further buffers
    set chain [list $inst]
    set current $inst
    while {1} {
      set net [[$current findITerm X] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        break
      }
      set next [[lindex $loads 0] getInst]
      if {![string match "rebuffer*" [$next getName]]} {
        break
      }
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      incr chains
      set first_driver [expr {$driver eq "NULL" ? "a port" : [[$driver getInst] getName]}]
      puts "repair: chain of [llength $chain] from $first_driver through [[lindex $chain 0] getName] to [join [lmap load $loads {[$load getInst] getName}]]"
      foreach item $chain {
        lappend chained [$item getName]
      }
    }
  }
  puts "repair: [llength $chained] buffers in $chains chains of at least $min_length removed"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
