# Reset, scan enable and clock pins of an ECO's new registers

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)
set fanout_limit 8

# Return the number of loads of a net, antenna diodes aside, as timing counts fanout
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count -1
    }
  }
  return $count
}

# Return the buffer driving a net, or NULL
proc driving_buffer {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# Return the number of buffers between a net and the root of its buffer tree
proc tree_depth {net} {
  set depth 0
  while {[set buffer [driving_buffer $net]] ne "NULL"} {
    set net [[$buffer findITerm A] getNet]
    incr depth
  }
  return $depth
}

# Return every net of the buffer tree that holds a net, with the place of its driver and its depth
proc buffer_tree {net} {
  set root $net
  while {[set buffer [driving_buffer $root]] ne "NULL"} {
    set root [[$buffer findITerm A] getNet]
  }
  set nets {}
  set todo [list [list $root 0]]
  while {[llength $todo]} {
    lassign [lindex $todo 0] current depth
    set todo [lrange $todo 1 end]
    set driver [$current getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] valid x y
    } else {
      lassign [[lindex [$current getBTerms] 0] getFirstPinLocation] valid x y
    }
    lappend nets [list $current $x $y $depth]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend todo [list [[$inst findITerm X] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $nets
}

# Read the changed block
read_db $build/$source.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set block [ord::get_db_block]
source $build/5_1_registers.tcl

# Move each new register's reset and scan enable off a net over the fanout limit, to the nearest net of its
# tree with room
# The patch joins a new register's reset to the net of a related register, and the scan stitch its enable to
# the chain end's net, either of which may be full already. Sign-off does not count the scan enable, which
# case analysis holds in both modes, but the tester drives it. A level with planned trees (ECO_SAME_DEPTH=1)
# takes only a net at the depth of the full one, so that every pin of the tree keeps the same depth. A
# level whose change stage left a new register on the clock leaf that the patch gave it has its clock pin
# moved in the same way.
set same_depth [expr {[info exists ::env(ECO_SAME_DEPTH)] && $::env(ECO_SAME_DEPTH)}]
set moves {}
foreach name $new_registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach pin {RESET_B SET_B SCE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [load_count [$iterm getNet]] <= $fanout_limit} {
      continue
    }
    set best ""
    set best_distance inf
    set depth [tree_depth [$iterm getNet]]
    foreach entry [buffer_tree [$iterm getNet]] {
      lassign $entry net net_x net_y net_depth
      set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
      if {$same_depth && $net_depth != $depth} {
        continue
      }
      if {[load_count $net] < $fanout_limit && $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no net of the tree of [[$iterm getNet] getName] has room for $name/$pin"
    }
    lappend moves [list $iterm $best $best_distance]
  }
}

# Route the moved pins' nets again
if {[llength $moves]} {
  remove_fillers
  check_placement
  set state [layout_state]
  global_route -start_incremental
  foreach move $moves {
    lassign $move iterm net distance
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    puts [format "eco: %s/%s moved from %s (now %d loads) to %s (%d loads), %.1f um from its driver" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] [load_count $old] [$net getName] \
      [load_count $net] [ord::dbu_to_microns $distance]]
  }
  report_changes $state
  route_changes [changed_nets $state] $build/reports/${target}_drc.rpt
  if {[check_antennas]} {
    check_antennas -verbose -report_file $build/reports/${target}_antennas.txt
    error "the moved resets' nets break the antenna rule, see $build/reports/${target}_antennas.txt"
  }
}
puts "eco: [llength $moves] reset, scan enable or clock pins moved"

# Fail on any net over the fanout limit, and on a new register's clock net over it
set over 0
foreach name $new_registers {
  set net [[[$block findInst $name] findITerm CLK] getNet]
  if {[load_count $net] > $fanout_limit} {
    puts "eco: [$net getName] clocks [load_count $net] loads, over $fanout_limit"
    incr over
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL RESET} && [load_count $net] > $fanout_limit} {
    puts "eco: [$net getName] drives [load_count $net] loads, over $fanout_limit"
    incr over
  }
}
if {$over} {
  error "$over nets over the fanout limit"
}
check_placement -verbose

write_db $build/$target.odb
