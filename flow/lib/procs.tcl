# Shared procedures

# Read the Liberty of the cells, memories and hardened blocks at some corners
proc read_timing_views {corner_list} {
  define_corners {*}$corner_list
  set ::timing_corners $corner_list
  foreach corner $corner_list {
    read_liberty -corner $corner $::cell_lib($corner)
    foreach name $::srams {
      read_liberty -corner $corner [sram_lib $name $corner]
    }
    foreach name $::blocks {
      read_liberty -corner $corner $::build/../$name/${name}_$corner.lib
    }
  }
}

# Return the one instance whose name matches a pattern
proc find_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\/ /} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Return the bit names of the ports that match some patterns, each bus in index order
proc port_bits {patterns} {
  set bits {}
  foreach pattern $patterns {
    set indexed {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(.*)\[(\d+)\]$} $name -> stem index]} {
        set stem $name
        set index -1
      }
      if {[string match $pattern $stem]} {
        lappend indexed [list $stem $index $name]
      }
    }
    if {![llength $indexed]} {
      error "no port matches $pattern"
    }
    foreach item [lsort -index 0 [lsort -integer -index 1 $indexed]] {
      lappend bits [lindex $item 2]
    }
  }
  return $bits
}

# Place pins in a row along one edge, from a coordinate upwards, taking the layers in turn
proc place_pin_row {names edge from pitch layers} {
  set die [[ord::get_db_block] getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set position $from
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    incr count
    switch $edge {
      south { set location [list $position 0] }
      north { set location [list $position $height] }
      west { set location [list 0 $position] }
      east { set location [list $width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size {0.3 1.0} \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Round a coordinate down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Save a picture of the layout with the supply nets hidden, so that the cells show
proc save_layout_image {path} {
  if {[catch {save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path} message]} {
    puts "picture not saved: $message"
  }
}

# Fail on a macro that is unplaced, off the core or the grid, turned, or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
  set problems {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni $::macro_orients} {
      lappend problems "$name has orientation [$inst getOrient]"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach problem $problems {
    puts "macro: $problem"
  }
  if {[llength $problems]} {
    error "macro placement is illegal"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Fail on a supply pin that is on no supply net, or with grid set, that the grid does not reach
proc check_supplies {{grid 1}} {
  set open 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr total
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open of $total supply pins are unconnected"
  }
  foreach net [expr {$grid ? {VDD VSS} : {}}] {
    if {![check_power_grid -net $net]} {
      error "the $net grid is not connected"
    }
  }
  puts "supplies: all $total supply pins connected"
}

# Keep the instances that match a pattern inside a box, in microns
proc confine {name pattern box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\/ /} [$inst getName]]]} {
      $region addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "$pattern matches no instance"
  }
  puts "region $name: $count instances"
}

# Move movable cells off placement blockages and macros to the rows just below, where the
# legalizer finds room
proc clear_blockages {} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach blockage [$block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $inst setLocation $x [expr {[$box yMin] - 2 * $row_height}]
        incr moved
        break
      }
    }
  }
  puts "blockages: $moved cells moved out"
}

# Return the repair buffers that stand in chains of single-load buffers
proc chained_repair_buffers {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  return [dict keys $chained]
}

# Gather the instances of each region into its box, keeping their placed order
# The global placer leaves region members where their nets pull them, so they are scaled into the
# box after it, and the legalizer finishes the job.
proc pull_into_regions {} {
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set insts [$region getRegionInsts]
    set xs {}
    set ys {}
    foreach inst $insts {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x_min [tcl::mathfunc::min {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set x_span [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x_min)}]
    set y_span [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y_min)}]
    set width [expr {[$box xMax] - [$box xMin] - 10000}]
    set height [expr {[$box yMax] - [$box yMin] - 10000}]
    foreach inst $insts x $xs y $ys {
      $inst setLocation [expr {[$box xMin] + int(double($x - $x_min) / $x_span * $width)}] \
        [expr {[$box yMin] + int(double($y - $y_min) / $y_span * $height)}]
    }
    puts "region [$region getName]: [llength $insts] instances gathered"
  }
}
