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

# Delay an instance's clock input by buffers ahead of it, until the mean arrival of some timer pins at the
# slow corner comes within half a tolerance of a target, and return {added start reached}
# Each round adds the count that the delay per buffer so far suggests, never counting a buffer at under
# the nominal delay, and takes buffers back while that brings the mean nearer the target.
proc delay_to_target {inst pins clock target tolerance buffer prefix nominal} {
  set value [mean_clock_arrival_at $pins $clock slow]
  set start $value

  # Take the coarse delay cells while a large part of the delay remains
  lassign $::clock_coarse_delay coarse coarse_nominal
  set coarse_count [expr {max(0, int(floor(($target - $value - $nominal) / $coarse_nominal)))}]
  for {set count 0} {$count < $coarse_count} {incr count} {
    add_delay_ahead $inst $coarse ${prefix}_[incr ::delay_index]
  }
  if {$coarse_count} {
    estimate_parasitics -placement
    set value [mean_clock_arrival_at $pins $clock slow]
  }
  set base $value
  set added 0
  while {$value < $target - $tolerance / 2 && $added < 60} {
    set each [expr {$added ? max($nominal, ($value - $base) / $added) : $nominal}]
    set step [expr {max(1, int(floor(($target - $value) / $each)))}]
    for {set count 0} {$count < $step} {incr count} {
      add_delay_ahead $inst $buffer ${prefix}_[incr ::delay_index]
      incr added
    }
    estimate_parasitics -placement
    set value [mean_clock_arrival_at $pins $clock slow]
  }
  while {$added && $value > $target + $tolerance / 2} {
    remove_delay_ahead $inst
    incr added -1
    estimate_parasitics -placement
    set previous $value
    set value [mean_clock_arrival_at $pins $clock slow]
    if {abs($value - $target) > abs($previous - $target)} {
      add_delay_ahead $inst $buffer ${prefix}_[incr ::delay_index]
      incr added
      estimate_parasitics -placement
      set value $previous
      break
    }
  }
  return [list [expr {$added + $coarse_count}] $start $value]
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

# Return the arrival to which the groups of a clock must be brought for their registers' mean to reach a
# target, from {label inst pins mean} items and their register count: the target itself where every group
# can be brought to it, or else the floor below which no group may stay
proc group_floor {plan count target} {
  set means [lmap item $plan {lindex $item 3}]
  set low [tcl::mathfunc::min {*}$means]
  set high [tcl::mathfunc::max {*}$means]
  if {$target >= $high} {
    return $target
  }
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set sum 0.0
    foreach item $plan {
      set sum [expr {$sum + [llength [lindex $item 2]] * max([lindex $item 3], $middle)}]
    }
    if {$sum / $count > $target} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return $low
}
