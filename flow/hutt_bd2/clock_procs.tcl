# Clock tree procedures of the second base

# Return the clock arrival in ns at a timer pin at a corner, the later of rise and fall
# The timer searches the clock network lazily after an edit of the tree, and a pin that it has not
# reached lists no path until its arrivals are searched again.
proc clock_arrival_at {pin clock corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }
  if {![dict exists $times $clock $corner]} {
    error "clock: $clock does not reach [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

# Return the mean clock arrival of some timer pins at a corner
proc mean_clock_arrival_at {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival_at $pin $clock $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return the y bounds of the two memory rows, halos included, in database units
proc memory_rows {} {
  set rows {}
  foreach inst [find_instances *u_soft_buffer/u_bank_*_sram_*/u_macro] {
    set box [$inst getBBox]
    dict set rows [$box yMin] [$box yMax]
  }
  if {[dict size $rows] != 2} {
    error "clock: the memories stand in [dict size $rows] rows, not 2"
  }
  set halo [ord::microns_to_dbu $::macro_halo]
  return [lmap {bottom top} [lsort -stride 2 -integer -index 0 $rows] {list [expr {$bottom - $halo}] [expr {$top + $halo}]}]
}

# Split a clock port's remaining loads into the bands south of, between and north of the memory rows,
# give each band a buffer at a location in um that drives them through a net of its own, and return
# {band buffer} pairs
# A branch that crosses a memory row runs round it or over it, and in the released tree such branches were
# 0.3 to 1 ns late.
proc build_band_roots {port location} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  lassign [memory_rows] lower upper
  set south [expr {([lindex $lower 0] + [lindex $lower 1]) / 2}]
  set north [expr {([lindex $upper 0] + [lindex $upper 1]) / 2}]
  set bands {}
  foreach iterm [net_loads $net] {
    lassign [$iterm getAvgXY] valid x y
    set band [expr {$y < $south ? "south" : ($y < $north ? "middle" : "north")}]
    dict lappend bands $band [list $x $y $iterm]
  }
  set roots {}
  lassign $location x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  dict for {band items} $bands {
    set inst [add_tree_buffer $::cts_root_buffer ${port}_${band}_root $x $y [lmap item $items {lindex $item 2}] CLOCK]
    [$inst findITerm A] connect $net
    puts "clock: $port $band band, [llength $items] registers on [$inst getName]"
    lappend roots $band $inst
  }
  return $roots
}

# Give some detached pins a buffer at their middle, fed from a clock port's net, and return the buffer
proc build_branch_root {port iterms name} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid x y
    lappend items [list $x $y $iterm]
  }
  lassign [middle_of $items] x y
  set inst [add_tree_buffer $::cts_root_buffer $name $x $y $iterms CLOCK]
  [$inst findITerm A] connect $net
  return $inst
}

# Put a chain of buffers between a clock port and all its loads, along waypoints in um, a buffer at least
# every step um, and return the last buffer
proc build_trunk {port waypoints buffer step} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [net_loads $net]
  lassign [$bterm getFirstPinLocation] valid x y
  set points [list [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  foreach {x y} $waypoints {
    lappend points [list $x $y]
  }
  set places {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    for {set index 1} {$index <= $count} {incr index} {
      lappend places [list [expr {$x0 + ($x1 - $x0) * $index / double($count)}] [expr {$y0 + ($y1 - $y0) * $index / double($count)}]]
    }
  }
  set index 0
  foreach place $places {
    lassign $place x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] ${port}_trunk_$index]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${port}_trunk_net_$index]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock: $index buffers on the trunk of $port"
  return $inst
}

# Put a buffer right ahead of an instance's clock input, so that it drives that input alone
proc add_delay_ahead {inst buffer name} {
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
  set net [$input getNet]
  lassign [$inst getLocation] x y
  set delay [add_tree_buffer $buffer $name $x $y [list $input] CLOCK]
  [$delay findITerm A] connect $net
}

# Take out the buffer right ahead of an instance's clock input
proc remove_delay_ahead {inst} {
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
  set delay [[[$input getNet] getFirstOutput] getInst]
  set net [[$delay findITerm A] getNet]
  set delayed [$input getNet]
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  $input connect $net
}


# Put buffers along each net of some buffers' outputs whose single load lies over a length in um from its
# driver, evenly on the straight line between them
proc add_repeaters {insts length buffer} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $length]
  set added 0
  foreach inst $insts {
    foreach iterm [net_loads [[$inst findITerm X] getNet]] {
      lassign [[$inst findITerm X] getAvgXY] valid x0 y0
      lassign [$iterm getAvgXY] valid x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {int(ceil($distance / double($limit))) - 1}]
      set load $iterm
      for {set index $count} {$index >= 1} {incr index -1} {
        set x [expr {round($x0 + ($x1 - $x0) * $index / double($count + 1))}]
        set y [expr {round($y0 + ($y1 - $y0) * $index / double($count + 1))}]
        set net [$load getNet]
        set repeater [add_tree_buffer $buffer [$inst getName]_repeater_[incr added] $x $y [list $load] CLOCK]
        [$repeater findITerm A] connect $net
        set load [$repeater findITerm A]
      }
    }
  }
  return $added
}

# Put a buffer beside a driver's output that takes all its loads but some, and return it
proc split_off_loads {driver keep master name} {
  set output [$driver findITerm X]
  set net [$output getNet]
  set moved {}
  foreach iterm [net_loads $net] {
    if {[$iterm getInst] ni $keep} {
      lappend moved $iterm
    }
  }
  lassign [$driver getLocation] x y
  set inst [add_tree_buffer $master $name $x $y $moved CLOCK]
  [$inst findITerm A] connect $net
  return $inst
}

# Free the reset trees' nets, which hold repair and the antenna repair must reach, and keep their buffers
proc free_reset_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      incr count
    }
  }
  puts "reset: $count tree nets freed for hold and antenna repair"
}

# Drive the loads of a buffer's output through a tree of equal depth, with repeaters on its long nets, and
# return the buffers at the tree's top level, each the entry of a subtree to balance
# The tree's own root would stand beside the buffer, so it is taken out and the buffer drives the top level.
proc build_subtrees {inst masters span prefix} {
  set net [[$inst findITerm X] getNet]
  set tree [build_equal_tree $net [net_loads $net] $::cts_cluster_size [concat [lrange $masters 0 2] {{}}] $prefix \
    CLOCK [ord::microns_to_dbu $span]]
  set root [lindex $tree end]
  set output [[$root findITerm X] getNet]
  set tops [lmap iterm [net_loads $output] {$iterm getInst}]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output
  set repeaters [add_repeaters [list $inst {*}[lrange $tree 0 end-1]] $::repeater_length $::cts_root_buffer]

  # Take each subtree's children in its place until none holds more than the largest group
  set entries $tops
  while {1} {
    set next {}
    set split 0
    foreach entry $entries {
      if {[subtree_loads [[$entry findITerm X] getNet]] > $::balance_group_size} {
        lappend next {*}[subtree_children $entry]
        set split 1
      } else {
        lappend next $entry
      }
    }
    set entries $next
    if {!$split} {
      break
    }
  }
  puts "clock: [llength $entries] subtrees behind [$inst getName], $repeaters repeaters"
  return $entries
}

# Return the buffers that a tree buffer drives, each followed through its chain of repeaters
proc subtree_children {inst} {
  set children {}
  foreach iterm [net_loads [[$inst findITerm X] getNet]] {
    set child [$iterm getInst]
    while {[string match *_repeater_* [$child getName]]} {
      set child [[lindex [net_loads [[$child findITerm X] getNet]] 0] getInst]
    }
    if {[string match sg13g2_buf_* [[$child getMaster] getName]]} {
      lappend children $child
    }
  }
  return $children
}


# Return the delay cells in the chain right ahead of an instance's clock input, nearest first
proc delay_chain {inst} {
  set chain {}
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
  while {1} {
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
      return $chain
    }
    lappend chain [$driver getInst]
    set input [[$driver getInst] findITerm A]
  }
}

# Give an instance's clock input a chain of delay cells ahead of it: coarse cells, then fine ones
proc set_delay_chain {inst coarse fine} {
  foreach delay [delay_chain $inst] {
    remove_delay_ahead $inst
  }
  lassign $::clock_coarse_delay coarse_cell
  for {set count 0} {$count < $fine} {incr count} {
    add_delay_ahead $inst $::clock_delay_buffer clock_delay_[incr ::delay_index]
  }
  for {set count 0} {$count < $coarse} {incr count} {
    add_delay_ahead $inst $coarse_cell clock_delay_[incr ::delay_index]
  }
}


# Return the coarse and fine cells that give a delay in ns at slow, from the cells' nominal delays
proc delay_cells {delay} {
  lassign $::clock_coarse_delay coarse_cell coarse_delay
  set coarse [expr {max(0, int(floor(($delay + $::clock_delay_delay / 2) / $coarse_delay)))}]
  set fine [expr {max(0, int(round(($delay - $coarse * $coarse_delay) / $::clock_delay_delay)))}]
  return [list $coarse $fine]
}

# Return the delay in ns at slow and fast of a chain, from the cells' nominal delays
proc chain_delay {coarse fine} {
  lassign $::clock_coarse_delay coarse_cell coarse_slow coarse_fast
  return [list [expr {$coarse * $coarse_slow + $fine * $::clock_delay_delay}] \
    [expr {$coarse * $coarse_fast + $fine * $::clock_delay_fast}]]
}

# Legalize the tree's cells and route every net globally, for estimates from the global routes, and where
# asked open an incremental routing for the edits that follow
# Long clock wires take the upper layers there, and the placement's estimates read them up to a tenth of a
# nanosecond slower at the slow corner.
proc route_for_estimates {first open} {
  detailed_placement
  if {$first} {
    foreach {layer adjustment} $::route_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_report_file $::build/reports/4_cts_congestion.rpt
  } else {
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  if {$open} {
    global_route -start_incremental
  }
}

# Return the mean clock arrival of some timer pins at slow and fast
proc corner_means {pins clock} {
  return [list [mean_clock_arrival_at $pins $clock slow] [mean_clock_arrival_at $pins $clock fast]]
}


# Return the delay at slow and fast of the chain of delay cells ahead of an instance, as timed
proc chain_timing {inst clock} {
  set chain [delay_chain $inst]
  if {![llength $chain]} {
    return {0.0 0.0}
  }
  set input [$inst findITerm [expr {[[$inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]]
  set end [timer_pin $input]
  set start [timer_pin [[lindex $chain end] findITerm A]]
  return [list [expr {[clock_arrival_at $end $clock slow] - [clock_arrival_at $start $clock slow]}] \
    [expr {[clock_arrival_at $end $clock fast] - [clock_arrival_at $start $clock fast]}]]
}

# Return the coarse and fine cells of a padding, up to some of each, whose delays at slow and fast bring
# means at slow and fast nearest their targets, the worse corner counted
proc best_padding {now target most_coarse most_fine} {
  lassign $now slow fast
  lassign $target slow_target fast_target
  set best {0 0}
  set best_error 1e9
  for {set coarse 0} {$coarse <= $most_coarse} {incr coarse} {
    for {set fine 0} {$fine <= $most_fine} {incr fine} {
      lassign [chain_delay $coarse $fine] slow_delay fast_delay
      set error [expr {max(abs($slow + $slow_delay - $slow_target), abs($fast + $fast_delay - $fast_target))}]
      if {$error < $best_error - 1e-6} {
        set best [list $coarse $fine]
        set best_error $error
      }
    }
  }
  return $best
}

# Fail unless each clock gate is the root of a subtree of its own: its clock comes through buffers and delay
# cells only from a clock pin, and its output reaches through buffers only registers and no other gate
proc check_gate_roots {} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
      continue
    }
    incr gates
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]] && \
          ![string match sg13g2_dlygate* [[$driver getMaster] getName]]} {
        error "clock: [$inst getName] is clocked through [$driver getName], which is no buffer or delay cell"
      }
      set net [[$driver findITerm A] getNet]
    }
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

# Return the level, among the groups' own arrivals at slow, to which the earlier groups are delayed so that
# the registers' means at slow and fast come nearest their targets, the worse corner counted, from
# {label inst registers slow fast} items
proc best_level {plan target} {
  lassign $target slow_target fast_target
  set best 0
  set best_error 1e9
  foreach level [lsort -real [lmap item $plan {lindex $item 3}]] {
    set count 0
    set slow_sum 0.0
    set fast_sum 0.0
    foreach item $plan {
      lassign $item label inst size slow fast
      lassign [chain_delay {*}[delay_cells [expr {max(0.0, $level - $slow)}]]] chain_slow chain_fast
      incr count $size
      set slow_sum [expr {$slow_sum + $size * ($slow + $chain_slow)}]
      set fast_sum [expr {$fast_sum + $size * ($fast + $chain_fast)}]
    }
    set error [expr {max(abs($slow_sum / $count - $slow_target), abs($fast_sum / $count - $fast_target))}]
    if {$error < $best_error - 1e-6} {
      set best $level
      set best_error $error
    }
  }
  return $best
}

# Return arrivals at slow and fast on the extraction as the global routes' estimates read them, and back
# (the offsets of a branch, from a trial route)
proc estimated {times branch} {
  lassign $times slow fast
  lassign [dict get $::estimate_offsets $branch] slow_offset fast_offset
  return [list [expr {$slow + $slow_offset}] [expr {$fast + $fast_offset}]]
}

proc extracted {times branch} {
  lassign $times slow fast
  lassign [dict get $::estimate_offsets $branch] slow_offset fast_offset
  return [list [expr {$slow - $slow_offset}] [expr {$fast - $fast_offset}]]
}

# Fit the delay cells' delays at slow and fast to chains as timed, each given as {coarse fine slow fast}, by
# least squares, and keep the nominal delays where the chains can't tell the two cells apart
proc fit_cell_delays {chains} {
  foreach corner {slow fast} index {2 3} {
    set a 0.0
    set b 0.0
    set c 0.0
    set d 0.0
    set e 0.0
    foreach chain $chains {
      lassign $chain coarse fine
      set time [lindex $chain $index]
      set a [expr {$a + $coarse * $coarse}]
      set b [expr {$b + $coarse * $fine}]
      set c [expr {$c + $fine * $fine}]
      set d [expr {$d + $coarse * $time}]
      set e [expr {$e + $fine * $time}]
    }
    set determinant [expr {$a * $c - $b * $b}]
    if {abs($determinant) < 1e-9} {
      continue
    }
    set coarse_delay [expr {($d * $c - $b * $e) / $determinant}]
    set fine_delay [expr {($a * $e - $b * $d) / $determinant}]
    if {$coarse_delay <= 0 || $fine_delay <= 0} {
      continue
    }
    if {$corner eq "slow"} {
      lset ::clock_coarse_delay 1 $coarse_delay
      set ::clock_delay_delay $fine_delay
    } else {
      lset ::clock_coarse_delay 2 $coarse_delay
      set ::clock_delay_fast $fine_delay
    }
  }
  puts [format "clock: delay cells fitted to %d chains: coarse %.3f / %.3f ns, fine %.3f / %.3f ns" [llength $chains] \
    [lindex $::clock_coarse_delay 1] [lindex $::clock_coarse_delay 2] $::clock_delay_delay $::clock_delay_fast]
}

# Return the coarse and fine cells in the chain ahead of an instance
proc chain_cells {inst} {
  lassign $::clock_coarse_delay coarse_cell
  set coarse 0
  set fine 0
  foreach delay [delay_chain $inst] {
    if {[[$delay getMaster] getName] eq $coarse_cell} {
      incr coarse
    } else {
      incr fine
    }
  }
  return [list $coarse $fine]
}
