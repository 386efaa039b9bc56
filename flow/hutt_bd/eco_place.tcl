# Top placement of the late change's cells

# Return the new cells of a set of new registers' data cones: the registers whose names match one of the
# patterns, and the new combinational cells that reach their D pins through new cells only
proc new_register_cones {frozen_insts patterns} {
  set block [ord::get_db_block]
  set cells {}
  set todo {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_insts $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict set cells $name $inst
        lappend todo $inst
        break
      }
    }
  }
  set registers [llength $todo]
  while {[llength $todo]} {
    set inst [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set sequential [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ($sequential && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
        continue
      }
      set cell [$driver getInst]
      set name [$cell getName]
      if {[dict exists $frozen_insts $name] || [dict exists $cells $name] || [[$cell getMaster] isSequential]} {
        continue
      }
      dict set cells $name $cell
      lappend todo $cell
    }
  }
  puts "eco: [dict size $cells] cells in the cones of $registers new registers"
  return [dict values $cells]
}

# Place cells in a box by rounds of relaxation and spreading
# A round moves each cell to the weighted mean of its neighbours, the other pins of its nets (clique
# model, weight 1/(pins-1), clock and supply nets and nets of more than 200 pins left out), pins outside
# the box taken at the box's edge. It then spreads the cells evenly over the box's rows: the cells, in
# order of y, fill the rows to equal width, and a row's cells, in order of x, share its width in
# proportion to their own. The cells start from their current places mapped into the box.
proc place_in_region {cells x1 y1 x2 y2 rounds} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {max(1, int(($y2 - $y1) / $row_height))}]
  set index {}
  set count 0
  foreach inst $cells {
    dict set index [$inst getName] $count
    set width($count) [[$inst getMaster] getWidth]
    set height($count) [[$inst getMaster] getHeight]
    incr count
  }
  set low_x inf
  set low_y inf
  set high_x -inf
  set high_y -inf
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set i 0
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set px($i) [expr {$x1 + ($x - $low_x) / max(1.0, $high_x - $low_x) * ($x2 - $x1)}]
    set py($i) [expr {$y1 + ($y - $low_y) / max(1.0, $high_y - $low_y) * ($y2 - $y1)}]
    set links {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$pins < 2 || $pins > 200} {
        continue
      }
      set weight [expr {1.0 / ($pins - 1)}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $index [$neighbour getName]]} {
          lappend links [list $weight [dict get $index [$neighbour getName]]]
        } else {
          lassign [$neighbour getLocation] x y
          lappend links [list $weight -1 [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] valid x y
        if {$valid} {
          lappend links [list $weight -1 [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]]
        }
      }
    }
    set link($i) $links
    incr i
  }
  set total 0.0
  for {set i 0} {$i < $count} {incr i} {
    set total [expr {$total + $width($i)}]
  }
  set row_width [expr {$total / $rows}]
  for {set round 0} {$round < $rounds} {incr round} {
    # Relax
    for {set i 0} {$i < $count} {incr i} {
      set sum 0.0
      set sx 0.0
      set sy 0.0
      foreach entry $link($i) {
        lassign $entry weight other x y
        if {$other >= 0} {
          set x $px($other)
          set y $py($other)
        }
        set sum [expr {$sum + $weight}]
        set sx [expr {$sx + $weight * $x}]
        set sy [expr {$sy + $weight * $y}]
      }
      if {$sum > 0} {
        set nx($i) [expr {$sx / $sum}]
        set ny($i) [expr {$sy / $sum}]
      } else {
        set nx($i) $px($i)
        set ny($i) $py($i)
      }
    }
    # Spread
    set order {}
    for {set i 0} {$i < $count} {incr i} {
      lappend order [list $i $ny($i) $nx($i)]
    }
    set filled 0.0
    set members {}
    foreach entry [lsort -real -index 1 $order] {
      lassign $entry i y x
      set row [expr {min($rows - 1, int(($filled + $width($i) / 2.0) / $row_width))}]
      dict lappend members $row [list $i $x]
      set filled [expr {$filled + $width($i)}]
    }
    dict for {row list} $members {
      set row_total 0.0
      foreach entry $list {
        set row_total [expr {$row_total + $width([lindex $entry 0])}]
      }
      set used 0.0
      foreach entry [lsort -real -index 1 $list] {
        set i [lindex $entry 0]
        set px($i) [expr {$x1 + ($used + $width($i) / 2.0) / $row_total * ($x2 - $x1)}]
        set py($i) [expr {$y1 + ($row + 0.5) * $row_height}]
        set used [expr {$used + $width($i)}]
      }
    }
  }
  set i 0
  foreach inst $cells {
    $inst setLocation [expr {int($px($i) - $width($i) / 2)}] [expr {int($py($i) - $height($i) / 2)}]
    incr i
  }
  puts "eco: [llength $cells] cells placed in [format %.1f [ord::dbu_to_microns [expr {$x2 - $x1}]]] by [format %.1f [ord::dbu_to_microns [expr {$y2 - $y1}]]] um, $rows rows, after $rounds rounds"
}

lassign $state frozen_nets frozen_insts

# Give the second power chain room of its own beside the frozen one
# In top-eco-18 the copied chain's gates went to free sites scattered among the frozen cells of the
# validator's part of the strip, each drove two to three times the wire of a compact placement, and the
# routed chain missed setup by 0.94 ns. The rows left of the frozen power chain hold no cell over about
# 500 by 250 um. The copied chain is bounded by registers on both sides (the result's residue in, the
# alternate Y out to its own remainder shift register), so it is placed there in a square region, at
# 55 percent of the region's sites, its right edge on the frozen chain's left edge and its middle at the
# frozen chain's height.
set chain [new_register_cones $frozen_insts {{u_validator\\/alternate_*} {u_validator\\/remainder_alternate_y*}}]
set frozen_chain {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_insts [$inst getName]] && [regexp {^u_validator\\/power_(terms|folded|y)\\} [$inst getName]]} {
    lappend frozen_chain $inst
  }
}
if {[llength $chain] == 0 || [llength $frozen_chain] == 0} {
  error "eco: the second power chain ([llength $chain] cells) or the frozen one ([llength $frozen_chain] registers) not found"
}
set area 0
foreach inst $chain {
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set left inf
set bottom inf
set top -inf
foreach inst $frozen_chain {
  set box [$inst getBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set top [expr {max($top, [$box yMax])}]
}
set side [expr {int(sqrt($area / 0.55))}]
set region_x2 [expr {int($left) - [ord::microns_to_dbu 5]}]
set region_x1 [expr {$region_x2 - $side}]
set region_y1 [expr {int(($bottom + $top) / 2) - $side / 2}]
set region_y2 [expr {$region_y1 + $side}]
set occupied 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[dict exists $frozen_insts [$inst getName]] && [$box xMax] > $region_x1 && [$box xMin] < $region_x2
      && [$box yMax] > $region_y1 && [$box yMin] < $region_y2} {
    set occupied [expr {$occupied + double([$box getDX]) * [$box getDY]}]
  }
}
puts [format "eco: %d cells of the second power chain, %.0f um2, in a region of %.1f um square at (%.1f, %.1f), %.1f percent taken by frozen cells" \
  [llength $chain] [expr {$area / 1e6}] [ord::dbu_to_microns $side] [ord::dbu_to_microns $region_x1] \
  [ord::dbu_to_microns $region_y1] [expr {100.0 * $occupied / (double($side) * $side)}]]
# Place the chain in the region by relaxation and spreading
# The global placer could not hold the chain in a region: with a group of its own it reported a negative
# free area and diverged (GPL-0302, GPL-0305), and with placement blockages around the region it saw half
# of the region's free area and pushed the chain out over the blockages. Here each round moves every
# cell of the chain to the mean of its neighbours (its nets' other pins, those outside the region taken
# at the region's edge), then spreads the cells evenly over the region's rows, keeping their order in y
# and within a row in x. The legalizer then puts them on sites.
place_in_region $chain $region_x1 $region_y1 $region_x2 $region_y2 30

# Buffer each net that enters the chain from outside, at the middle of its loads in the region
# In top-eco-21 frozen drivers of the power stage's control nets, down to unit-drive buffers, carried the
# tree of their new loads over the region as well, up to 0.3 pF, and frozen paths of the power and
# remainder stages lost 0.2 to 0.35 ns on the extraction. A buffer at the loads' middle leaves each such
# driver one new pin; repair then sizes the buffers and splits their fanout.
set in_chain {}
foreach inst $chain {
  dict set in_chain [$inst getName] 1
}
set entering {}
foreach inst $chain {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $in_chain [[$driver getInst] getName]]} {
      continue
    }
    dict lappend entering [$net getName] $iterm
  }
}
# A net from a tie cell is no signal to buffer: the frozen top ties each RESET_B through a tie cell of its
# own beside the register, so the tie cell goes to its loads instead, and the legalizer puts it on the
# nearest free sites. (Up to release 1.0.1 each of the 109 tied RESET_B pins of the chain's new registers
# reached its tie cell, left at the register's first place, through a sg13g2_buf_4 at the register.)
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set tied 0
dict for {name loads} $entering {
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  [$driver getInst] setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  dict unset entering $name
  incr tied
}
puts "eco: $tied tie cells moved to their loads in the chain"
set index 0
set input_master [[ord::get_db] findMaster sg13g2_buf_4]
dict for {name loads} $entering {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  set buffer [odb::dbInst_create $block $input_master eco_chain_input_$index]
  set net [odb::dbNet_create $block eco_chain_input_net_$index]
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  incr index
}
puts "eco: $index nets entering the chain buffered at their loads"

# Clock the chain's registers from a subtree of their own
# In top-eco-20 the chain's registers hung, seven at a time, under group buffers on five parent nets of the
# tree, and its registers' clocks spread over 0.52 ns, which the fold's paths lost from register to
# register. Here every chain register is clocked through two levels of copies of a leaf driver: leaf
# buffers at the middles of groups of up to eight registers, fed by up to eight per middle buffer, all
# middle buffers on one parent net, the input net of the driver of the allowed leaf (within the band
# around its tree's median arrival) nearest to the region whose input net has room for them.
set chain_registers {}
foreach inst $chain {
  if {[[$inst getMaster] isSequential]} {
    lappend chain_registers $inst
  }
}
# The fold's registers (alternate_folded) form groups of their own, whose leaf buffers hang under three
# more copies of the leaf driver in series: in top-eco-24 the fold (alternate_terms to alternate_folded)
# missed by 0.66 ns after sizing, while the next phase (alternate_folded to alternate_y) kept 0.51 ns and
# the one after (alternate_y to alternate_terms) 0.36 ns, so the fold's capture clock is taken about
# 0.3 ns later, inside the chain's loop.
set fold_stages 3
set groups {}
set fold_groups {}
foreach kind {fold other} {
  set left {}
  foreach inst $chain_registers {
    if {[string match {u_validator\\/alternate_folded*} [$inst getName]] == ($kind eq "fold")} {
      lappend left $inst
    }
  }
  while {[llength $left]} {
    lassign [[lindex $left 0] getLocation] first_x first_y
    set ranked [lsort -real -index 1 [lmap inst $left {
      lassign [$inst getLocation] x y
      list $inst [expr {abs($x - $first_x) + abs($y - $first_y)}]
    }]]
    if {$kind eq "fold"} {
      lappend fold_groups [lmap entry [lrange $ranked 0 7] {lindex $entry 0}]
    } else {
      lappend groups [lmap entry [lrange $ranked 0 7] {lindex $entry 0}]
    }
    set left [lmap entry [lrange $ranked 8 end] {lindex $entry 0}]
  }
}
if {![llength $fold_groups] || [llength $fold_groups] > 8} {
  error "eco: [llength $fold_groups] groups of fold registers, expected 1 to 8"
}
set middles [expr {([llength $groups] + 1 + 7) / 8}]
regexp {^clknet_leaf_\d+_(.*)$} [[[[lindex $chain_registers 0] findITerm CLK] getNet] getName] -> tree
set centre_x [expr {($region_x1 + $region_x2) / 2}]
set centre_y [expr {($region_y1 + $region_y2) / 2}]
set ranked {}
dict for {net arrival} $::eco_leaf_arrival {
  if {![regexp "^clknet_leaf_\\d+_${tree}\$" $net]} {
    continue
  }
  set values [lsort -real [lmap {name value} $::eco_leaf_arrival {
    expr {[regexp "^clknet_leaf_\\d+_${tree}\$" $name] ? $value : [continue]}
  }]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  if {abs($arrival - $median) > $::eco_leaf_band} {
    continue
  }
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  lappend ranked [list $net [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
}
set parent ""
foreach entry [lsort -real -index 1 $ranked] {
  lassign $entry net distance
  set driver [[[$block findNet $net] getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads + $middles <= 8} {
    set parent [$input getNet]
    set leaf_master [$driver getMaster]
    set parent_distance $distance
    break
  }
}
if {$parent eq ""} {
  error "eco: no allowed leaf of $tree has a driver whose input net has room for $middles buffers"
}
set eco_own_clock {}
set leaf_buffers {}
set fold_leaf_buffers {}
set index 0
foreach group [concat $groups $fold_groups] {
  set x 0
  set y 0
  foreach inst $group {
    lassign [$inst getLocation] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  set buffer [odb::dbInst_create $block $leaf_master eco_clock_buffer_chain_leaf_$index]
  set net [odb::dbNet_create $block eco_clock_net_chain_leaf_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach inst $group {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
    lappend eco_own_clock [$inst getName]
  }
  if {$index < [llength $groups]} {
    lappend leaf_buffers $buffer
  } else {
    lappend fold_leaf_buffers $buffer
  }
  incr index
}
# The fold's delay stages, at the middle of its leaf buffers, the first of them among the middle buffers' loads
set x 0
set y 0
foreach buffer $fold_leaf_buffers {
  lassign [$buffer getLocation] member_x member_y
  set x [expr {$x + $member_x}]
  set y [expr {$y + $member_y}]
}
set x [expr {$x / [llength $fold_leaf_buffers]}]
set y [expr {$y / [llength $fold_leaf_buffers]}]
set loads $fold_leaf_buffers
for {set stage [expr {$fold_stages - 1}]} {$stage >= 0} {incr stage -1} {
  set buffer [odb::dbInst_create $block $leaf_master eco_clock_buffer_chain_fold_$stage]
  set net [odb::dbNet_create $block eco_clock_net_chain_fold_$stage]
  $net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm X] connect $net
  foreach load $loads {
    [$load findITerm A] connect $net
  }
  set loads [list $buffer]
}
lappend leaf_buffers $buffer
set leaf_buffers [lsort -integer -index 1 [lmap buffer $leaf_buffers {list $buffer [lindex [$buffer getLocation] 1]}]]
set per_middle [expr {([llength $leaf_buffers] + $middles - 1) / $middles}]
for {set index 0} {$index < $middles} {incr index} {
  set members [lmap entry [lrange $leaf_buffers [expr {$index * $per_middle}] [expr {($index + 1) * $per_middle - 1}]] {lindex $entry 0}]
  set x 0
  set y 0
  foreach buffer $members {
    lassign [$buffer getLocation] member_x member_y
    set x [expr {$x + $member_x}]
    set y [expr {$y + $member_y}]
  }
  set middle [odb::dbInst_create $block $leaf_master eco_clock_buffer_chain_$index]
  set net [odb::dbNet_create $block eco_clock_net_chain_$index]
  $net setSigType CLOCK
  $middle setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $middle setPlacementStatus PLACED
  [$middle findITerm X] connect $net
  [$middle findITerm A] connect $parent
  foreach buffer $members {
    [$buffer findITerm A] connect $net
  }
}
puts [format "eco: %d chain registers under %d leaf buffers (%d of them after %d fold stages) and %d middle buffers of %s on %s, %.1f um from the region's middle" \
  [llength $chain_registers] [expr {[llength $groups] + [llength $fold_groups]}] [llength $fold_groups] $fold_stages \
  $middles [$leaf_master getName] [$parent getName] [ord::dbu_to_microns $parent_distance]]

# The other new cells stay at their relaxed places for the legalizer
# With the chain fixed in its region, the global placer (timing-driven, target density 0.92) spread the
# 576 other new cells and the buffers of its own repair over the validator's part of the strip, up to
# 300 um from one gate to the next on the decision's paths, and setup fell to -60.8 ns before repair. The
# 137 cells that the patch removes free sites where the decision's new logic belongs.
