# Functional change of the routed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
source flow/lib/eco_apply.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Place each unplaced cell at the mean of the drivers of its inputs and the loads of its outputs
# Only placed cells and ports count. A cell that reaches only other new cells takes its place in a later
# round. Loads of an input net are left out, or a gate on a net that fans out over the die would go to
# its middle.
proc place_new_cells {} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend pending $inst
    }
  }
  puts "eco: [llength $pending] new cells to place"
  for {set round 0} {$round < 20 && [llength $pending]} {incr round} {
    set left {}
    set placed {}
    foreach inst $pending {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [$neighbour getPlacementStatus] in {NONE UNPLACED}} {
            continue
          }
          if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
            lappend points [$neighbour getLocation]
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] valid pin_x pin_y
          if {$valid} {
            lappend points [list $pin_x $pin_y]
          }
        }
      }
      if {[llength $points]} {
        set x 0
        set y 0
        foreach point $points {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
        }
        lappend placed [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
      } else {
        lappend left $inst
      }
    }
    foreach entry $placed {
      lassign $entry inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set pending $left
  }
  if {[llength $pending]} {
    error "eco: [llength $pending] new cells reach no placed cell, first [[lindex $pending 0] getName]"
  }
}

# Relax the new cells towards the mean of their neighbours, new ones included, with the old cells held
# The first places follow the order in which the cells were reached, which drags a chain of new gates to
# whichever end was placed first.
proc relax_new_cells {state rounds} {
  lassign $state nets insts
  set block [ord::get_db_block]
  set movable {}
  foreach inst [$block getInsts] {
    if {![dict exists $insts [$inst getName]] && ![[$inst getMaster] isBlock]
        && ![string match eco_port_buffer_* [$inst getName]]} {
      dict set movable [$inst getName] [$inst getLocation]
    }
  }
  set neighbours {}
  dict for {name place} $movable {
    set inst [$block findInst $name]
    set list {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || !([$iterm isOutputSignal] || [$other isOutputSignal])} {
          continue
        }
        if {[dict exists $movable [$neighbour getName]]} {
          lappend list [list cell [$neighbour getName]]
        } else {
          lappend list [list point {*}[$neighbour getLocation]]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] valid pin_x pin_y
        if {$valid} {
          lappend list [list point $pin_x $pin_y]
        }
      }
    }
    dict set neighbours $name $list
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    dict for {name list} $neighbours {
      if {![llength $list]} {
        dict set next $name [dict get $movable $name]
        continue
      }
      set x 0
      set y 0
      foreach entry $list {
        if {[lindex $entry 0] eq "cell"} {
          lassign [dict get $movable [lindex $entry 1]] entry_x entry_y
        } else {
          lassign [lrange $entry 1 2] entry_x entry_y
        }
        set x [expr {$x + $entry_x}]
        set y [expr {$y + $entry_y}]
      }
      dict set next $name [list [expr {$x / [llength $list]}] [expr {$y / [llength $list]}]]
    }
    set movable $next
  }
  dict for {name place} $movable {
    [$block findInst $name] setLocation {*}$place
  }
  puts "eco: [dict size $movable] new cells relaxed in $rounds rounds"
}

# Return the net that drives a port, through the port's own net
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  return [$bterm getNet]
}

# Return the flop that drives a chain's end, through buffers
proc chain_end_flop {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCE] ne "NULL"} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no scan flop drives [$net getName]"
}

# Replace a plain register by its scan twin of the same name and connections
proc scan_register {inst} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set master [[ord::get_db] findMaster [string map {dfrbpq sdfrbpq} [[$inst getMaster] getName]]]
  if {$master eq "NULL"} {
    error "eco: no scan twin of [[$inst getMaster] getName]"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

# Move each new register's clock pin to the leaf net of the nearest register on the same tree, on a leaf
# that keeps within the kit's fanout limit of 8, or hang it on a clock buffer of its own group
# The patch takes a leaf of a register that the logic relates to, which can lie far off and leave a port
# register late against the mean arrival. Where every leaf within reach is full, up to seven new registers
# share a new buffer at their middle. The buffer takes the place of the nearest old sink on the nearest
# leaf, and that sink moves under the buffer, so the leaf keeps its fanout and the group arrives about one
# buffer later than its neighbours. Where the level measured its leaves' arrivals (::eco_leaf_arrival, leaf
# net to ns), a register takes only a leaf within ::eco_leaf_band of its tree's median, and a group's buffer,
# of the leaf driver's size, hangs beside the driver of such a leaf, on its input net, and moves no old
# sink, so that the new registers are clocked with the bulk of the tree and not on its few late branches.
proc local_clock_nets {names buffer reach} {
  set block [ord::get_db_block]
  set sinks {}
  set loads {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst getName] in $names || [$clock getNet] eq "NULL"} {
      continue
    }
    set net [[$clock getNet] getName]
    if {[regexp {^clknet_leaf_\d+_(.*)$} $net -> tree]} {
      lassign [$inst getLocation] x y
      dict lappend sinks $tree [list $x $y $net [$inst getName]]
      dict incr loads $net
    }
  }
  set direct {}
  if {[info exists ::eco_leaf_arrival] && [dict size $::eco_leaf_arrival]} {
    set by_tree {}
    dict for {net arrival} $::eco_leaf_arrival {
      regexp {^clknet_leaf_\d+_(.*)$} $net -> tree
      dict lappend by_tree $tree $arrival
    }
    dict for {net arrival} $::eco_leaf_arrival {
      regexp {^clknet_leaf_\d+_(.*)$} $net -> tree
      set values [lsort -real [dict get $by_tree $tree]]
      set median [lindex $values [expr {[llength $values] / 2}]]
      if {abs($arrival - $median) <= $::eco_leaf_band} {
        dict set direct $net 1
      }
    }
    puts "eco: [dict size $direct] leaves within $::eco_leaf_band ns of their tree's median arrival"
  }
  set limit [ord::microns_to_dbu $reach]
  set far {}
  foreach name $names {
    set inst [$block findInst $name]
    set net [[[$inst findITerm CLK] getNet] getName]
    if {![regexp {^clknet_leaf_\d+_(.*)$} $net -> tree]} {
      error "eco: clock of $name is on $net, not on a leaf of the tree"
    }
    lassign [nearest_leaf $sinks $loads $tree {*}[$inst getLocation] 8 $direct] best distance
    if {$distance > $limit} {
      dict lappend far $tree $name
      continue
    }
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [$block findNet $best]
    dict incr loads $best
    puts [format "eco: clock of %s on %s, %.1f um from its nearest register" $name $best [ord::dbu_to_microns $distance]]
  }
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  dict for {tree group} $far {
    while {[llength $group]} {
      lassign [[$block findInst [lindex $group 0]] getLocation] first_x first_y
      set ranked [lsort -real -index 1 [lmap name $group {
        lassign [[$block findInst $name] getLocation] x y
        list $name [expr {abs($x - $first_x) + abs($y - $first_y)}]
      }]]
      # A group takes up to seven registers within reach of its first: in top-eco-21 seven registers
      # from across the validator loaded their group's buffer with 0.45 pF and were clocked 0.4 ns late
      set members {}
      set group {}
      foreach entry $ranked {
        if {[llength $members] < 7 && [lindex $entry 1] <= $limit} {
          lappend members [lindex $entry 0]
        } else {
          lappend group [lindex $entry 0]
        }
      }
      set x 0
      set y 0
      foreach name $members {
        lassign [[$block findInst $name] getLocation] member_x member_y
        set x [expr {$x + $member_x}]
        set y [expr {$y + $member_y}]
      }
      set x [expr {$x / [llength $members]}]
      set y [expr {$y / [llength $members]}]
      if {[dict size $direct]} {
        lassign [nearest_parent $sinks $tree $x $y $direct] best distance parent leaf_master
        set inst [odb::dbInst_create $block $leaf_master eco_clock_buffer_$index]
      } else {
        set inst [odb::dbInst_create $block $master eco_clock_buffer_$index]
      }
      set net [odb::dbNet_create $block eco_clock_net_$index]
      $net setSigType CLOCK
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $net
      foreach name $members {
        set clock [[$block findInst $name] findITerm CLK]
        $clock disconnect
        $clock connect $net
      }
      if {[dict size $direct]} {
        [$inst findITerm A] connect $parent
        puts [format "eco: eco_clock_buffer_%d beside the driver of %s on %s, %.1f um away, drives %d new registers" \
          $index $best [$parent getName] [ord::dbu_to_microns $distance] [llength $members]]
      } else {
        lassign [nearest_leaf $sinks $loads $tree $x $y 9] best distance sink
        set moved [[$block findInst $sink] findITerm CLK]
        $moved disconnect
        $moved connect $net
        dict set sinks $tree [lsearch -all -inline -not -exact -index 3 [dict get $sinks $tree] $sink]
        [$inst findITerm A] connect [$block findNet $best]
        puts [format "eco: eco_clock_buffer_%d on %s in place of %s, %.1f um away, drives %d new registers" \
          $index $best $sink [ord::dbu_to_microns $distance] [llength $members]]
      }
      incr index
    }
  }
}

# Return the leaf net of an allowed set nearest to a point whose driver's input net has room for another
# load within the kit's fanout limit of 8, the distance, that input net and the leaf driver's master
# A group's buffer there stands beside the leaf's own driver, one level below the same tree node, and is
# clocked as the leaf is.
proc nearest_parent {sinks tree x y allowed} {
  set block [ord::get_db_block]
  set ranked {}
  foreach sink [dict get $sinks $tree] {
    lassign $sink sink_x sink_y sink_net sink_name
    if {[dict exists $allowed $sink_net]} {
      lappend ranked [list $sink_net [expr {abs($sink_x - $x) + abs($sink_y - $y)}]]
    }
  }
  foreach entry [lsort -real -index 1 $ranked] {
    lassign $entry name distance
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set parent [$input getNet]
    set loads 0
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads < 8} {
      return [list $name $distance $parent [$driver getMaster]]
    }
  }
  error "eco: no leaf of $tree within reach has a driver whose input net has room"
}

# Return the leaf net of a tree with fewer sinks than a limit nearest to a point, the distance, and the
# sink that lies nearest; with a dict of allowed leaf nets, only among those
proc nearest_leaf {sinks loads tree x y limit {allowed {}}} {
  set best ""
  set best_distance inf
  set best_sink ""
  foreach sink [dict get $sinks $tree] {
    lassign $sink sink_x sink_y sink_net sink_name
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$distance < $best_distance && [dict get $loads $sink_net] < $limit
        && (![dict size $allowed] || [dict exists $allowed $sink_net])} {
      set best $sink_net
      set best_distance $distance
      set best_sink $sink_name
    }
  }
  if {$best eq ""} {
    error "eco: no leaf of $tree has room"
  }
  return [list $best $best_distance $best_sink]
}

# Return the place of the port buffer of the port nearest to a port, where rows are free to take another
# The pins of some ports lie beside a channel that holds no cells.
proc neighbour_port_buffer {port} {
  lassign [$port getFirstPinLocation] valid port_x port_y
  set best ""
  set best_distance inf
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$bterm eq $port || $net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [$bterm getFirstPinLocation] valid x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$distance < $best_distance} {
          set best [$inst getLocation]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco: no port buffer near [$port getName]"
  }
  return $best
}

# Put a buffer between each signal port and the logic that the patch joined to it directly
proc buffer_bare_ports {state buffer} {
  lassign $state nets insts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {test_se test_mode}} {
      continue
    }
    set iterms [$net getITerms]
    set pins [lsort [concat [lmap iterm $iterms {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
      [lmap other [$net getBTerms] {$other getName}]]]
    if {![llength $iterms] || ([dict exists $nets [$net getName]] && [dict get $nets [$net getName]] eq $pins)} {
      continue
    }
    set bare 0
    foreach iterm $iterms {
      if {![regexp {^sg13g2_(buf_|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set inst [odb::dbInst_create $block $master eco_port_buffer_$index]
    set inner [odb::dbNet_create $block eco_port_net_$index]
    if {[$bterm getIoType] eq "OUTPUT"} {
      $bterm disconnect
      $bterm connect $inner
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $inner
    } else {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $inner
    }
    lassign [neighbour_port_buffer $bterm] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "eco: [$inst getName] buffers port [$bterm getName]"
    incr index
  }
}

# Read the frozen routed block
read_db $::env(START)
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set block [ord::get_db_block]

# Free the rows, take the state to compare with, and let the global router follow the edits
# The router must start its incremental mode ahead of the edits, or it keeps the old guides of the changed
# nets, and the detailed router then runs them across the supply stripes.
remove_fillers
check_placement
set state [layout_state]

# Take the level's own steps on the frozen block, where it has any and the stage keeps them
# A small change to a routed release, such as the register block mend, takes none of them (ECO_OWN_STEPS=0).
set own_steps [expr {![info exists ::env(ECO_OWN_STEPS)] || $::env(ECO_OWN_STEPS)}]
set eco_leaf_arrival {}
if {$own_steps && [file exists flow/$::env(BLOCK)/eco_start.tcl]} {
  source flow/$::env(BLOCK)/eco_start.tcl
}

# A level that spreads its new cells with the global placer also repairs them, which stops with GRT-0703
# inside the incremental mode, so it routes globally anew after all its edits instead
set full_route [expr {$own_steps && [file exists flow/$::env(BLOCK)/eco_place.tcl]}]
if {!$full_route} {
  global_route -start_incremental
}

# Apply the netlist patch
source $build/5_1_patch.tcl

# Buffer the ports that the patch joined to logic, as the flow buffers every port
buffer_bare_ports $state sg13g2_buf_4

# Give the new registers their scan twins ahead of placement, and stitch them once they are placed
source $build/5_1_registers.tcl
foreach name $new_registers {
  scan_register [$block findInst $name]
}

# Place the new cells among their neighbours
place_new_cells
relax_new_cells $state 50
if {$full_route} {
  source flow/$::env(BLOCK)/eco_place.tcl
}
# A scratch run may keep the placed block for inspection
if {[info exists ::env(ECO_PLACED_DB)]} {
  write_db $::env(ECO_PLACED_DB)
}
legalize_changes $state
# A level's placement step may clock some new registers itself (eco_own_clock)
set tree_registers {}
foreach name $new_registers {
  if {![info exists eco_own_clock] || $name ni $eco_own_clock} {
    lappend tree_registers $name
  }
}
local_clock_nets $tree_registers sg13g2_buf_4 100
legalize_changes $state

# Stitch each new register at the end of the chain whose end lies nearest, among the chains of its clock
# A chain's last flop feeds the first new register that it takes, and the last of them feeds the port's
# output buffer, which keeps driving the scan output. SCAN_LOG holds the frozen chains, and SCAN_CHAINS the
# scan output bits of the chains that may take them.
set chains {}
set handle [open $::env(SCAN_LOG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^scan: chain (\d+) on (\S+), (\d+) flops} $line -> bit clock length]} {
    dict set chains $bit [list $clock $length]
  }
}
close $handle
set ends {}
foreach bit $::env(SCAN_CHAINS) {
  set port [$block findBTerm scan_out\[$bit\]]
  set hook $port
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set hook [[$driver getInst] findITerm A]
  }
  set end_flop [chain_end_flop [$hook getNet]]
  dict set ends $bit [list $hook [$hook getNet] $end_flop [$end_flop getName] \
    [[$end_flop findITerm SCE] getNet] {*}[$end_flop getLocation]]
}
set left $new_registers
while {[llength $left]} {
  set best ""
  set best_distance inf
  foreach name $left {
    lassign [[$block findInst $name] getLocation] name_x name_y
    dict for {bit end} $ends {
      lassign $end hook net flop previous scan_enable x y
      set distance [expr {abs($name_x - $x) + abs($name_y - $y)}]
      if {$distance < $best_distance} {
        set best [list $name $bit]
        set best_distance $distance
      }
    }
  }
  lassign $best name bit
  lassign [dict get $ends $bit] hook net flop previous scan_enable
  set left [lsearch -all -inline -exact -not $left $name]
  set inst [$block findInst $name]
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $net
  puts [format "eco: %s stitched into chain %d after %s, %.1f um on" $name $bit $previous \
    [ord::dbu_to_microns $best_distance]]
  dict set ends $bit [list $hook [[$inst findITerm Q] getNet] $flop $name $scan_enable {*}[$inst getLocation]]
  dict set chains $bit [list [lindex [dict get $chains $bit] 0] [expr {[lindex [dict get $chains $bit] 1] + 1}]]
}
dict for {bit end} $ends {
  lassign $end hook net
  if {[$hook getNet] ne $net} {
    $hook disconnect
    $hook connect $net
  }
}
dict for {bit entry} $chains {
  puts "scan: chain $bit on [lindex $entry 0], [lindex $entry 1] flops"
}

# Take the level's own steps ahead of routing, where it has any
if {$own_steps && [file exists flow/$::env(BLOCK)/eco.tcl]} {
  source flow/$::env(BLOCK)/eco.tcl
}

report_changes $state
global_connect
check_placement -verbose

# Route the changed nets again
if {$full_route} {
  set changed [changed_nets $state]
  foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [llength $changed] changed nets removed"
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_change_congestion.rpt
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/5_1_change_drc.rpt
  if {[drt::detailed_route_num_drvs]} {
    error "detailed routing left [drt::detailed_route_num_drvs] violations"
  }
} else {
  route_changes [changed_nets $state] $build/reports/5_1_change_drc.rpt
}

# Repair the antennas of the new wires, in up to six rounds, with a margin of 10 that grows by 10 a round
# from the fourth on: top-eco-16 kept one net over the limit after three rounds at 10
set antennas [check_antennas]
for {set round 0} {$round < 6 && $antennas} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin [expr {10 + 10 * max(0, $round - 2)}]
  legalize_changes $state
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/5_1_change_drc.rpt
  if {[drt::detailed_route_num_drvs]} {
    error "detailed routing left [drt::detailed_route_num_drvs] violations after antenna repair"
  }
  set antennas [check_antennas]
}
if {$antennas} {
  check_antennas -verbose -report_file $build/reports/5_1_change_antennas.txt
  error "$antennas nets keep antenna violations, see $build/reports/5_1_change_antennas.txt"
}

# Route globally once more where the level routed anew, so that the guides reach the diodes of the antenna
# rounds, which the timing ECO's incremental global route needs (RSZ-0074 otherwise)
if {$full_route} {
  global_route -congestion_iterations 50
}
check_antennas -report_file $build/reports/5_1_change_antennas.txt
check_placement -verbose
report_changes $state

# List the frozen cells that the stage resized or moved, for the frozen check's exceptions
lassign $state frozen_nets frozen_insts
set handle [open $build/reports/5_1_frozen_changes.txt w]
dict for {name place} $frozen_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place
      && ![string match sg13g2_fill* [lindex $place 0]] && ![string match sg13g2_decap* [lindex $place 0]]} {
    puts $handle $name
  }
}
close $handle

write_db $build/5_1_change.odb
