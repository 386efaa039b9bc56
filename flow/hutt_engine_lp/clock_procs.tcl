# Clock tree procedures of the low-power engine

# Return the input pins of a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Split each clock net over the fanout limit among copies of its driving buffer, fed from the driver's
# own input net, so that every sink keeps its depth
# The tree builder leaves the first net of a small subtree driving up to 16 branch buffers when the
# branches are shorter than the buffer distance.
proc split_wide_clock_nets {limit} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads [net_loads $net]
    if {[llength $loads] <= $limit} {
      continue
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      error "clock: [$net getName] has [llength $loads] loads behind [$inst getName], which is no buffer"
    }
    set source [[$inst findITerm A] getNet]
    set items {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] valid x y
      lappend items [list $x $y $iterm]
    }
    set groups [split_by_location $items $limit]
    set index 0
    foreach group [lrange $groups 1 end] {
      lassign [middle_of $group] x y
      set copy [odb::dbInst_create $block $master [$inst getName]_split_$index]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $source
      set output [odb::dbNet_create $block [$net getName]_split_$index]
      $output setSigType CLOCK
      [$copy findITerm X] connect $output
      foreach item $group {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $output
      }
      incr index
    }
    puts "clock: [$net getName] split from [llength $loads] loads into [llength $groups] nets"
    if {[llength [net_loads $source]] > $limit} {
      error "clock: [$source getName] takes [llength [net_loads $source]] loads after the split"
    }
    incr split
  }
  puts "clock: $split nets split to the fanout limit of $limit"
}

# Take each clock gate's clock pin off its net, and return the pins
proc detach_gate_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      lappend pins $iterm
    }
  }
  puts "clock: [llength $pins] gate clock pins detached"
  return $pins
}

# Return the gate clock pins whose gate matches one of some patterns
proc matching_gate_clocks {iterms patterns} {
  set found {}
  foreach iterm $iterms {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [[$iterm getInst] getName]]]} {
        lappend found $iterm
        break
      }
    }
  }
  return $found
}

# Put a buffer beside the clock port that drives some pins through a net of its own, and return the net
proc add_port_branch {port iterms buffer name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] valid x y
  set inst [add_tree_buffer $buffer $name $x [expr {$y + [ord::microns_to_dbu 20]}] $iterms CLOCK]
  [$inst findITerm A] connect $net
  return [[$inst findITerm X] getNet]
}

# Move each clock gate to the middle of its registers, where its subtree's root stands
# A gate left beside its enable logic drives the subtree's root over a long wire with its weak output.
proc place_gates_at_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set items {}
    foreach iterm [net_loads [[$inst findITerm GCLK] getNet]] {
      lassign [$iterm getAvgXY] valid x y
      lappend items [list $x $y]
    }
    lassign [middle_of $items] x y
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    puts [format "clock: %s moved %.0f um to the middle of its %d registers" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x - $old_x) + abs($y - $old_y)}]] [llength $items]]
  }
}

# Drive each gate's registers through a subtree of equal depth, its root beside the gate
# The tree builder's subtrees under gates took five or six binary levels and over 1 ns at the slow corner
# for 50 to 100 registers; clusters of up to eight take two. A leaf group spans at most the given microns,
# width and height together, so that a sg13g2_buf_4 keeps its registers' clock edges sharp.
proc build_gate_subtrees {fanout masters span} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    build_equal_tree $net [net_loads $net] $fanout $masters clock_gate_tree_$count CLOCK [ord::microns_to_dbu $span]
    incr count
  }
  puts "clock: $count gate subtrees built"
}

# Put a buffer of its own beside the detached clock pins of each memory, and return its input, its output
# net and the pins, which it drives once the tree is built (the tree builder would otherwise build a tree
# of its own behind it)
proc add_memory_clock_buffers {detached buffer} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set pins {}
  foreach {iterm net} $detached {
    dict lappend pins [$iterm getInst] $iterm
  }
  set pending {}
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
    set inst [add_tree_buffer $buffer early_clock_buffer_$index $x $y {} CLOCK]
    lappend pending [$inst findITerm A] [[$inst findITerm X] getNet] $iterms
    puts "clock: [$macro getName] on early_clock_buffer_$index"
    incr index
  }
  return $pending
}

# Put a chain of buffers between the clock port and the tree, beside the port
proc delay_clock_root {port buffers} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [net_loads $net]
  lassign [$bterm getFirstPinLocation] valid x y
  set y [expr {$y + [ord::microns_to_dbu 20]}]
  set index 0
  foreach buffer $buffers {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clock_root_delay_$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_root_delay_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock: $index buffers between $port and the tree ([join $buffers {, }])"
}

# Return the clock arrival in ns at a pin at the slow corner, the later of rise and fall
# The timer searches the clock network lazily after an edit of the tree, and a pin that it has not
# reached lists no path until its arrivals are searched again.
proc slow_clock_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core slow]} {
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
  if {![dict exists $times clk_core slow]} {
    error "clock: clk_core does not reach [get_full_name $pin] at the slow corner"
  }
  return [sta::time_sta_ui [dict get $times clk_core slow]]
}

# Return the timer's pin of an instance pin
proc timer_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Return the mean clock arrival of some pins at the slow corner
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [slow_clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the pins where the clock enters a group of its own, each as {pin registers}: each gate's clock
# pin with the gate's registers, each memory buffer's input, and the input of each buffer whose subtree
# holds only ungated registers, with those registers
proc clock_groups {port} {
  set groups {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
          lappend groups [list $iterm [subtree_registers [[$inst findITerm GCLK] getNet]]]
        } elseif {[string match early_clock_buffer_* [$inst getName]]} {
          lappend groups [list $iterm {}]
        } elseif {[string match sg13g2_buf_* $master]} {
          set output [[$inst findITerm X] getNet]
          set registers [subtree_registers $output]
          if {[llength $registers] == [subtree_loads $output]} {
            lappend groups [list $iterm $registers]
          } else {
            lappend next $output
          }
        } elseif {![[$inst getMaster] isBlock]} {
          lappend groups [list $iterm [list [timer_pin $iterm]]]
        }
      }
    }
    set nets $next
  }
  return $groups
}

# Return the register clock pins behind a net through buffers, stopping at gates and memories
proc subtree_registers {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      lappend pins {*}[subtree_registers [[$inst findITerm X] getNet]]
    } elseif {[$master getName] ne $::clock_gate_cell && ![$master isBlock]} {
      lappend pins [timer_pin $iterm]
    }
  }
  return $pins
}

# Return the number of loads other than buffers behind a net through buffers
proc subtree_loads {net} {
  set count 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr count [subtree_loads [[$inst findITerm X] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

# Put a buffer right behind an instance's clock output, driving all that the output drove
proc add_delay_buffer {inst buffer name} {
  set output [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "GCLK" : "X"}]]
  set net [$output getNet]
  lassign [$inst getLocation] x y
  set delay [add_tree_buffer $buffer $name $x $y [net_loads $net] CLOCK]
  [$delay findITerm A] connect $net
}

# Take out the buffer right behind an instance's clock output
proc remove_delay_buffer {inst} {
  set output [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "GCLK" : "X"}]]
  set net [$output getNet]
  set delay [[lindex [net_loads $net] 0] getInst]
  set delayed [[$delay findITerm X] getNet]
  set loads [net_loads $delayed]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Delay each group behind its entry by buffers of its own: a gate or an ungated subtree until its registers' mean
# arrival at the slow corner comes within a tolerance of the latest group's or of a floor, whichever is
# later, a memory's buffer until the
# memory's clock comes within the tolerance of its target (given as {pattern time}, in ns)
proc balance_trunk {port tolerance buffer memory_targets floor} {
  sta::worst_slack_cmd max
  set plan {}
  foreach group [clock_groups $port] {
    lassign $group iterm registers
    set inst [$iterm getInst]
    if {[string match early_clock_buffer_* [$inst getName]]} {
      set memory_pin [lindex [net_loads [[$inst findITerm X] getNet]] 0]
      set macro [string map {\\ {}} [[$memory_pin getInst] getName]]
      set goal {}
      foreach {pattern time} $memory_targets {
        if {[string match $pattern $macro]} {
          set goal $time
        }
      }
      if {$goal eq ""} {
        error "clock: no arrival target for $macro"
      }
      lappend plan [list $iterm [slow_clock_arrival [timer_pin $memory_pin]] $goal $macro]
    } elseif {[[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend plan [list $iterm [mean_arrival $registers] {} "[string map {\\ {}} [$inst getName]], [llength $registers] registers"]
    } else {
      lappend plan [list $iterm [mean_arrival $registers] {} "[string map {\\ {}} [$inst getName]], [llength $registers] ungated registers"]
    }
  }
  set latest [tcl::mathfunc::max {*}[lmap item $plan {expr {[lindex $item 2] eq "" ? [lindex $item 1] : 0}}]]
  puts [format "clock: latest group of registers at %.3f ns, target %.3f ns" $latest $floor]
  set latest [expr {max($latest, $floor)}]
  set index 0
  foreach item $plan {
    lassign $item iterm value goal label
    if {$goal eq ""} {
      set goal $latest
    }
    set inst [$iterm getInst]
    set output [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "GCLK" : "X"}]]
    set probe [timer_pin [lindex [net_loads [$output getNet]] 0]]
    set start [slow_clock_arrival $probe]
    set added 0
    set reached $value

    # Add one buffer at a time, and take the last back where it leaves the group further from its goal
    while {$reached < $goal - $tolerance / 2} {
      add_delay_buffer $inst $buffer clock_delay_[incr index]
      incr added
      estimate_parasitics -placement
      set previous $reached
      set reached [expr {$value + [slow_clock_arrival $probe] - $start}]
      if {abs($reached - $goal) > abs($previous - $goal)} {
        remove_delay_buffer $inst
        incr added -1
        estimate_parasitics -placement
        set reached $previous
        break
      }
    }
    puts [format "clock: %s at %.3f ns, %d buffers behind its entry, now %.3f ns against %.3f ns" $label $value \
      $added $reached $goal]
  }
  return $latest
}

# Fail unless each clock gate is the root of a subtree of its own: its clock comes through buffers
# only from the port, and its output reaches through buffers only registers and no other gate
proc check_gate_subtrees {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    incr gates

    # Trace the clock back to the port
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        error "clock: [$inst getName] is clocked through [$driver getName], which is no buffer"
      }
      set net [[$driver findITerm A] getNet]
    }

    # Follow the output down to the registers
    set nets [list [[$inst findITerm GCLK] getNet]]
    set buffers 0
    set registers 0
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [net_loads $net] {
          set load [$iterm getInst]
          set master [[$load getMaster] getName]
          if {[string match sg13g2_buf_* $master]} {
            incr buffers
            lappend next [[$load findITerm X] getNet]
          } elseif {$master eq $::clock_gate_cell || [[$load getMaster] isBlock]} {
            error "clock: [$inst getName] drives [$load getName] within its subtree"
          } else {
            incr registers
          }
        }
      }
      set nets $next
    }
    puts "gate [$inst getName]: $buffers buffers, $registers registers"
  }
  puts "clock: $gates gates, each at the root of its own subtree"
}
