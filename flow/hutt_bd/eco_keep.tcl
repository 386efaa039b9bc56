# Legalization of the top's late change that moves no frozen cell
#
# Not yet used by the flow: a trial of it (build/eco/b4, runs/eco_top.rst) is recorded, and the flow of
# top-eco-30 legalizes with legalize_changes (lib/eco_procs.tcl).
#
# legalize_changes (lib/eco_procs.tcl) locks the unchanged cells and lets the legalizer move the new and
# resized ones. In top-eco-29 and -30 the stage's repairs resized 313 frozen cells and the legalizer moved
# 182 of them (4.5 um at the median, 57 um at most), against the late change's goal of no frozen cell
# moved. Here each resized frozen cell goes back to its frozen place, with its new size where that fits
# between the other frozen cells of its row (their frozen footprints, and the new sizes kept so far, taken
# in name order), and with its frozen size where it does not. Every frozen cell is then locked, and the
# legalizer places only the new cells around them. 5_1_change marks the frozen cells by a property ahead
# of its repairs (keep_mark_frozen), which the database keeps for 5_2_eco: a name alone does not tell,
# since repair may give a new buffer the name of a frozen one that the patch or a chain removal took out
# (wire5096 in a trial, build/eco/b2).

# Mark the cells of a state that still stand as frozen
proc keep_mark_frozen {state} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists [lindex $state 1] [$inst getName]]} {
      odb::dbBoolProperty_create $inst eco_frozen 1
      incr count
    }
  }
  puts "eco: $count frozen cells marked"
}

# Whether an instance is a frozen one
proc keep_is_frozen {inst} {
  return [expr {[odb::dbBoolProperty_find $inst eco_frozen] ne "NULL"}]
}

# Return the row intervals of a set of footprints, by row origin: {y {{x0 x1} ...}}
proc keep_row_add {rows_name y x0 x1} {
  upvar $rows_name rows
  dict lappend rows $y [list $x0 $x1]
}

# Whether [x0, x1) on row y overlaps an interval of the row, other than one equal to skip
proc keep_row_overlaps {rows y x0 x1 skip} {
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach interval [dict get $rows $y] {
    lassign $interval a b
    if {$interval eq $skip} {
      continue
    }
    if {$x0 < $b && $a < $x1} {
      return 1
    }
  }
  return 0
}

proc legalize_keeping_frozen {state} {
  lassign $state nets insts
  set block [ord::get_db_block]

  # Row segments, by row origin (rows are cut around blocks and memories)
  set row_ends {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Frozen footprints at their frozen places and sizes; resized frozen cells listed apart
  set rows {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![keep_is_frozen $inst]} {
      continue
    }
    if {![dict exists $insts $name]} {
      error "eco: frozen cell $name is not in the state"
    }
    lassign [dict get $insts $name] master x y orient
    set frozen_master [[ord::get_db] findMaster $master]
    if {[$frozen_master getType] ne "CORE" && ![string match "CORE*" [$frozen_master getType]]} {
      continue
    }
    set x1 [expr {$x + [$frozen_master getWidth]}]
    keep_row_add rows $y $x $x1
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized [list $name $inst $frozen_master $x $y $orient $x1]
    }
  }

  # Blocks and memories cover the rows under them
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    dict for {y ends} $row_ends {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        keep_row_add rows $y [$box xMin] [$box xMax]
      }
    }
  }

  # Keep each resized frozen cell's new size where it fits at its frozen place
  set kept 0
  set restored 0
  foreach entry [lsort -index 0 $resized] {
    lassign $entry name inst frozen_master x y orient x1
    set new_x1 [expr {$x + [[$inst getMaster] getWidth]}]
    set fits 0
    if {[dict exists $row_ends $y]} {
      foreach segment [dict get $row_ends $y] {
        if {$x >= [lindex $segment 0] && $new_x1 <= [lindex $segment 1]} {
          set fits 1
        }
      }
    }
    if {$fits && [keep_row_overlaps $rows $y $x $new_x1 [list $x $x1]]} {
      set fits 0
    }
    if {$fits} {
      set intervals [dict get $rows $y]
      set at [lsearch -exact $intervals [list $x $x1]]
      dict set rows $y [lreplace $intervals $at $at [list $x $new_x1]]
      incr kept
    } else {
      $inst swapMaster $frozen_master
      incr restored
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  puts "eco: $kept resized frozen cells kept at their places, $restored given back their frozen size"

  # Lock every frozen cell and every cell unchanged since the state, and legalize the others around them
  # (a trial in 5_2_eco that locked only the frozen cells let the legalizer move 40 of 5_1_change's
  # routed new cells, build/eco/b4)
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set unchanged [expr {[dict exists $insts $name] && [lindex [dict get $insts $name] 0] eq [[$inst getMaster] getName]}]
    if {([keep_is_frozen $inst] || $unchanged) && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] frozen cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
