# Buffer tree procedures

# Split located items ({x y object}) into groups of at most size, halving the longer side at the median,
# and with a span, groups whose width and height together exceed it in database units too
proc split_by_location {items size {span 0}} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 $half-1] $size $span] \
    [split_by_location [lrange $sorted $half end] $size $span]]
}

# Return the middle of located items
proc middle_of {items} {
  set count [expr {double([llength $items])}]
  return [list [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count)}] \
    [expr {round([tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count)}]]
}

# Create a buffer at a location, driving a new net of a type that takes the given input pins
proc add_tree_buffer {master name x y iterms type} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType $type
  [$inst findITerm X] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Drive some input pins from a net through a tree of equal depth, and return its buffers
# Leaf buffers take groups of at most fanout pins, each level above takes groups of the level below,
# a root buffer at the middle drives the last groups and a trunk buffer beside the net's driver drives
# the root. Masters are given as {leaf branch root trunk}, and buffers are named after the prefix.
proc build_equal_tree {net iterms fanout masters prefix type {leaf_span 0}} {
  lassign $masters leaf_buffer branch_buffer root_buffer trunk_buffer
  set items {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] valid x y
    lappend items [list $x $y $iterm]
  }
  set buffers {}
  set level 0
  set counts {}
  while {[llength $items] > $fanout} {
    set master [expr {$level == 0 ? $leaf_buffer : $branch_buffer}]
    set next {}
    set index 0
    foreach group [split_by_location $items $fanout [expr {$level == 0 ? $leaf_span : 0}]] {
      lassign [middle_of $group] x y
      set inst [add_tree_buffer $master ${prefix}_${level}_$index $x $y [lmap item $group {lindex $item 2}] $type]
      lappend buffers $inst
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    lappend counts "[llength $next] $master"
    set items $next
    incr level
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  } else {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] valid driver_x driver_y
  }
  if {$trunk_buffer eq ""} {
    set root [add_tree_buffer $root_buffer ${prefix}_root $driver_x $driver_y [lmap item $items {lindex $item 2}] $type]
    [$root findITerm A] connect $net
    lappend buffers $root
    lappend counts "1 $root_buffer"
  } else {
    lassign [middle_of $items] x y
    set root [add_tree_buffer $root_buffer ${prefix}_root $x $y [lmap item $items {lindex $item 2}] $type]
    set trunk [add_tree_buffer $trunk_buffer ${prefix}_trunk $driver_x $driver_y [list [$root findITerm A]] $type]
    [$trunk findITerm A] connect $net
    lappend buffers $root $trunk
    lappend counts "1 $root_buffer" "1 $trunk_buffer"
  }
  puts "tree: [llength $iterms] pins of [$net getName] under [llength $counts] levels of buffers ([join $counts {, }], leaves first)"
  return $buffers
}
