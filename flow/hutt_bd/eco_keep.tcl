# Legalization of the top's late change that moves no frozen cell
#
# legalize_changes (lib/eco_procs.tcl) locks the unchanged cells and lets the legalizer move the new and
# resized ones. In top-eco-29 and -30 the stage's repairs resized 313 frozen cells and the legalizer moved
# 182 of them (4.5 um at the median, 57 um at most), against the late change's goal of no frozen cell
# moved. Here each resized frozen cell stays at its frozen place, with the widest size of its family, up to
# the one that repair chose, that fits between the locked cells of its row segment, and with its former size
# where none does. Every frozen cell and every cell unchanged since the stage's start is then locked, and
# the legalizer places only the new and the resized new cells around them. 5_1_change marks the frozen
# cells by a property ahead of its repairs (keep_mark_frozen), which the database keeps for 5_2_eco: a name
# alone does not tell, since repair may give a new buffer the name of a frozen one that the patch or a
# chain removal took out (wire5096 in a trial, build/eco/b2).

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

# Whether a master is a standard cell that takes a row
proc keep_in_row {master} {
  return [string match CORE* [$master getType]]
}

# Return the masters of a cell's family (its name up to the drive strength, with the same pins) that
# repair may use, widest first
proc keep_family {master} {
  global dont_use_cells
  set family [regsub {_[0-9]+$} [$master getName] {}]
  set pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {[regsub {_[0-9]+$} $name {}] ne $family || $name in $dont_use_cells} {
        continue
      }
      if {[lsort [lmap term [$candidate getMTerms] {$term getName}]] eq $pins} {
        lappend sizes [list [$candidate getWidth] $candidate]
      }
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $sizes] {lindex $entry 1}]
}

# Whether [x0, x1) on row y lies inside a row segment and clear of the occupied intervals of the row,
# leaving out one interval (the cell's own)
proc keep_fits {segments occupied y x0 x1 own} {
  set inside 0
  if {[dict exists $segments $y]} {
    foreach segment [dict get $segments $y] {
      if {$x0 >= [lindex $segment 0] && $x1 <= [lindex $segment 1]} {
        set inside 1
      }
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach interval [dict get $occupied $y] {
      if {$interval eq $own} {
        continue
      }
      lassign $interval a b
      if {$x0 < $b && $a < $x1} {
        return 0
      }
    }
  }
  return 1
}

# Whether an instance stays locked at the next legalization: a frozen cell, or one unchanged since the state
proc keep_locked {insts inst} {
  set name [$inst getName]
  if {[keep_is_frozen $inst]} {
    return 1
  }
  return [expr {[dict exists $insts $name] && [lindex [dict get $insts $name] 0] eq [[$inst getMaster] getName]}]
}

# Put each resized frozen cell back at its place with the widest size that fits there, and return the
# frozen cells that did not keep the size that repair gave them
proc keep_fit_frozen {state} {
  lassign $state nets insts
  set block [ord::get_db_block]

  # Take the row segments (rows are cut around blocks and memories)
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # Take the footprints of the cells that stay locked, the resized frozen ones at their former size
  set occupied {}
  set resized {}
  foreach inst [$block getInsts] {
    if {![keep_in_row [$inst getMaster]] || ![keep_locked $insts $inst]} {
      continue
    }
    set name [$inst getName]
    if {![keep_is_frozen $inst]} {
      lassign [$inst getLocation] x y
      dict lappend occupied $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
      continue
    }
    if {![dict exists $insts $name]} {
      error "eco: frozen cell $name is not in the state"
    }
    lassign [dict get $insts $name] master x y orient
    set former [[ord::get_db] findMaster $master]
    set x1 [expr {$x + [$former getWidth]}]
    dict lappend occupied $y [list $x $x1]
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized [list $name $inst $former $x $y $orient $x1]
    }
  }

  # Blocks and memories cover the rows under them
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    dict for {y ends} $segments {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Give each resized frozen cell, in name order, the widest size up to repair's that fits at its place
  set kept 0
  set narrowed 0
  set restored 0
  set limited {}
  foreach entry [lsort -index 0 $resized] {
    lassign $entry name inst former x y orient x1
    set chosen [$inst getMaster]
    set size $former
    foreach candidate [keep_family $chosen] {
      if {[$candidate getWidth] > [$chosen getWidth]} {
        continue
      }
      set end [expr {$x + [$candidate getWidth]}]
      if {$candidate eq $former || [keep_fits $segments $occupied $y $x $end [list $x $x1]]} {
        set size $candidate
        break
      }
    }
    if {$size eq $chosen} {
      incr kept
    } elseif {$size eq $former} {
      incr restored
      lappend limited $inst
    } else {
      incr narrowed
      lappend limited $inst
    }
    if {$size ne $chosen} {
      $inst swapMaster $size
    }
    set intervals [dict get $occupied $y]
    set at [lsearch -exact $intervals [list $x $x1]]
    dict set occupied $y [lreplace $intervals $at $at [list $x [expr {$x + [$size getWidth]}]]]
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  puts "eco: resized frozen cells: $kept kept at their size, $narrowed narrowed to fit, $restored given back their former size"
  return $limited
}

# Fit the resized frozen cells at their places, lock every frozen and unchanged cell, and legalize the others
# around them (a trial in 5_2_eco that locked only the frozen cells let the legalizer move 40 of
# 5_1_change's routed new cells, build/eco/b4)
proc legalize_keeping_frozen {state} {
  lassign $state nets insts
  keep_fit_frozen $state
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[keep_locked $insts $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] frozen and unchanged cells locked"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Every later legalization of the stage keeps the frozen cells, the antenna rounds' too
proc legalize_changes {state} {
  legalize_keeping_frozen $state
}

# Size up the failing paths' cells, with the frozen cells that cannot keep repair's size held at the size
# that fits, for up to three rounds
proc repair_setup_keeping_frozen {state args} {
  set held {}
  for {set round 0} {$round < 3} {incr round} {
    repair_timing -setup {*}$args
    set limited [keep_fit_frozen $state]
    if {![llength $limited]} {
      break
    }
    foreach inst $limited {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "eco: [llength [lsort -unique $held]] frozen cells held at the size that fits during sizing"
}
