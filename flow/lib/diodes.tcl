# Antenna diodes beside macro pins, as an ECO on a routed database
# The abstracts of the SRAMs and of a hardened block state no metal or gate area inside the macro, so
# check_antennas can't see a long wire that reaches a gate inside one, nor a gate of this level that only a
# block's output pin joins. A diode beside such a pin joins the gate on the lowest metals, before the long
# wire is etched.
# This stage gives a diode to every pin that has none beside it on its net:
#   - each signal input pin of an SRAM or a hardened block
#   - each input pin of this level's cells that a hardened block's output drives
# Clock nets and nets that a tie cell drives are left as they are: a clock tree's leaf buffer and a tie cell
# stand beside the pins that they drive, and a new wire would move the tree's arrivals.
# Each new diode is put in front of its pin, outside the macro's halo, and legalized with every other cell
# locked, and only the nets that gained a diode are routed again.
# REPORT_ONLY=1 lists the pins and writes nothing.

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)
set report_only [expr {[info exists ::env(REPORT_ONLY)] && $::env(REPORT_ONLY)}]

# A diode counts as beside a pin within this Manhattan distance of the pin's centre: past the halo for a
# macro's pin, within a few cells for a gate of this level
set macro_reach [expr {$macro_halo + 10.0}]
set gate_reach 10.0

read_db $build/$source.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $diode_cell]

# Return 1 if a tie cell drives a net
proc tie_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Return the pins that need a diode beside them, as {iterm kind}
proc diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set hardened [expr {[$master getName] in $::blocks}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [tie_net $net]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins [list $iterm [expr {$hardened ? "block input" : "SRAM input"}]]
      } elseif {$hardened && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]
              && [[[$load getInst] getMaster] getName] ne $::diode_cell} {
            lappend pins [list $load "gate after a block output"]
          }
        }
      }
    }
  }
  return $pins
}

# Return the distance in um from a pin to the nearest diode on its net, or inf
proc nearest_diode {iterm} {
  lassign [$iterm getAvgXY] valid x y
  set best inf
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::diode_cell} {
      continue
    }
    lassign [[$other getInst] getLocation] dx dy
    set cx [expr {$dx + 720}]
    set cy [expr {$dy + 1890}]
    set best [expr {min($best, [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]])}]
  }
  return $best
}

# Return the place of a new diode in front of a pin: outside the halo on the macro's nearest edge, or on
# the gate's own cell
proc diode_place {iterm} {
  lassign [$iterm getAvgXY] valid x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [$inst getLocation]
  }
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu $::macro_halo]
  set edges [list \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}] \
    left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}]]
  set side bottom
  set least inf
  foreach {name distance} $edges {
    if {$distance < $least} {
      set side $name
      set least $distance
    }
  }
  switch $side {
    bottom { return [list [expr {$x - 720}] [expr {[$box yMin] - $halo - 3780}]] }
    top { return [list [expr {$x - 720}] [expr {[$box yMax] + $halo}]] }
    left { return [list [expr {[$box xMin] - $halo - 1440}] [expr {$y - 1890}]] }
    right { return [list [expr {[$box xMax] + $halo}] [expr {$y - 1890}]] }
  }
}

# Find the pins without a diode beside them
set pins [diode_pins]
set needed {}
set kinds {}
foreach entry $pins {
  lassign $entry iterm kind
  set reach [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_reach : $gate_reach}]
  set distance [nearest_diode $iterm]
  dict incr kinds "$kind: pins" 1
  if {$distance > $reach} {
    lappend needed $entry
    dict incr kinds "$kind: without a diode within $reach um" 1
  }
}
dict for {key count} $kinds {
  puts "diodes: $key $count"
}
puts "diodes: [llength $pins] pins, [llength $needed] without a diode beside them"
if {$report_only} {
  foreach entry $needed {
    lassign $entry iterm kind
    puts [format "diodes: needs one: %s/%s (net %s, %s), nearest %s um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $kind [nearest_diode $iterm]]
  }
  exit
}

# Put a diode in front of each of them, legalize the diodes around the locked cells, and route their nets again
remove_fillers
check_placement
set state [layout_state]
global_route -start_incremental
set count 0
set added {}
foreach entry $needed {
  lassign $entry iterm kind
  set name pin_diode_$count
  while {[$block findInst $name] ne "NULL"} {
    incr count
    set name pin_diode_$count
  }
  set inst [odb::dbInst_create $block $diode_master $name]
  $inst setLocation {*}[diode_place $iterm]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  lappend added [list $iterm $inst $kind]
  incr count
}
global_connect
legalize_changes $state
report_changes $state

# Where legalization put each diode
set far 0
set worst 0.0
foreach entry $added {
  lassign $entry iterm inst kind
  set reach [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_reach : $gate_reach}]
  set distance [nearest_diode $iterm]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $reach} {
    incr far
    puts [format "diodes: %s/%s (%s) got its diode %.1f um away, beyond %.1f um" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $kind $distance $reach]
  }
}
puts [format "diodes: %d added, the farthest %.1f um from its pin, %d beyond their reach" [llength $added] $worst $far]

route_changes [changed_nets $state] $build/reports/${target}_drc.rpt

# Repair the antennas that the new wires show, in up to six rounds, the repair's diodes legalized around the
# locked cells, with a margin of 10 that grows by 10 a round from the fourth on, as in the change stage: on the
# second base, three rounds at 10 kept two nets over the limit
set antennas [check_antennas]
for {set round 0} {$round < 6 && $antennas} {incr round} {
  set margin [expr {10 + 10 * max(0, $round - 2)}]
  puts "diodes: round [expr {$round + 1}] of antenna repair on $antennas nets, margin $margin"
  remove_fillers
  set repair_state [layout_state]
  repair_antennas $diode_cell -ratio_margin $margin
  legalize_changes $repair_state
  report_changes $repair_state
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/${target}_drc.rpt
  if {[drt::detailed_route_num_drvs]} {
    error "detailed routing left [drt::detailed_route_num_drvs] violations after antenna repair"
  }
  set antennas [check_antennas]
}
if {$antennas} {
  check_antennas -verbose -report_file $build/reports/${target}_antennas.txt
  error "$antennas nets with new diodes break the antenna rule, see $build/reports/${target}_antennas.txt"
}
check_placement -verbose

# Every pin must have its diode beside it now
set left 0
foreach entry [diode_pins] {
  lassign $entry iterm kind
  if {[nearest_diode $iterm] == inf} {
    incr left
    puts "diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no diode on its net"
  }
}
if {$left} {
  error "$left pins have no diode on their net"
}
write_db $build/$target.odb
