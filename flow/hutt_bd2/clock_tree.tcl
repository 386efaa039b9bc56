# Clock trees and timing repair

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/hutt_engine_lp/tree_procs.tcl
source flow/hutt_engine_lp/clock_procs.tcl
source flow/hutt_bd2/clock_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the placed cells
read_db $build/3_place.odb
read_timing_views {slow fast}
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Scale the clock wires' capacitance by corner, as sign-off scales the extraction
foreach corner $timing_corners {
  set_wire_rc -clock -corner $corner -resistance $clock_wire_resistance \
    -capacitance [expr {$clock_wire_capacitance * [dict get {slow 1.12 fast 0.88} $corner]}]
}
estimate_parasitics -placement

# Read the engine's own insertion delay at the slow corner
set handle [open $build/../hutt_engine/reports/6_clock_revision_slow.txt]
set text [read $handle]
close $handle
if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $text -> engine_insertion]} {
  error "clock: the engine's clock report gives no register mean"
}
puts "clock: engine insertion $engine_insertion ns at slow"

# Take the memories', the engines' and the gates' clock pins off their nets, and move each gate to its registers
set memories [detach_clock_pins $memory_clock_pins]
set engines [detach_clock_pins $engine_clock_pins]
set gates [detach_clock_pins {*_gate/u_cell/CLK}]
place_gates_at_registers
build_gate_subtrees $cts_cluster_size $gate_tree_buffers $gate_leaf_span

# Give each band of each clock's ungated registers a root at the end of its trunk, and each gate an entry there
set bands {}
set entries {}
foreach port {clk_core clk_fabric} {
  set end [lrange [dict get $trunk_waypoints $port] end-1 end]
  if {$port eq "clk_core"} {
    dict set bands $port [build_band_roots $port $end]
  }
  lassign $end x y
  foreach {iterm net} $gates {
    if {$port eq "clk_fabric" && [[[ord::get_db_block] findBTerm $port] getNet] eq $net} {
      $iterm connect $net
    } elseif {[[[ord::get_db_block] findBTerm $port] getNet] eq $net} {
      set inst [add_tree_buffer $cts_root_buffer [[$iterm getInst] getName]_entry [ord::microns_to_dbu $x] \
        [ord::microns_to_dbu $y] {} CLOCK]
      [$inst findITerm A] connect $net
      $iterm connect [[$inst findITerm X] getNet]
      lappend entries $inst
    }
  }
}
add_repeaters $entries $repeater_length $cts_root_buffer

# Hang the memories on a root at the end of the core trunk
lassign [lrange [dict get $trunk_waypoints clk_core] end-1 end] x y
set memory_root [add_tree_buffer $cts_root_buffer clock_memory_entry [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] \
  [lmap {iterm net} $memories {set iterm}] CLOCK]
[$memory_root findITerm A] connect [[[ord::get_db_block] findBTerm clk_core] getNet]

# Run each clock's trunk from its pin to the root under the middle of the strip
set trunk_ends {}
foreach port {clk_core clk_fabric} {
  dict set trunk_ends $port [build_trunk $port [dict get $trunk_waypoints $port] $trunk_buffer [dict get $trunk_step $port]]
}

# Build each band's subtrees, the memories' and the fabric's, as trees of equal depth
# The tree builder's subtrees spread over the band left some leaf clusters 0.5 mm wide and registers up to
# 0.7 ns late; leaves of at most eight pins within a span, and delays behind each subtree, keep them close.
set subtrees {}
foreach {band inst} [dict get $bands clk_core] {
  foreach top [build_subtrees $inst $band_tree_buffers $band_leaf_span clock_$band] {
    dict lappend subtrees clk_core [list "clk_core $band band, [$top getName]" $top]
  }
}
set memory_tree [build_equal_tree [[$memory_root findITerm X] getNet] [lmap {iterm net} $memories {set iterm}] 2 \
  [list $cts_root_buffer $cts_root_buffer $cts_root_buffer {}] clock_memory CLOCK]
puts "clock: [add_repeaters $memory_tree $repeater_length $cts_root_buffer] repeaters on the memories' branch"
set fabric_end [dict get $trunk_ends clk_fabric]
set gate_clocks {}
foreach iterm [net_loads [[$fabric_end findITerm X] getNet]] {
  if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_cell} {
    lappend gate_clocks $iterm
    $iterm disconnect
  }
}
foreach top [build_subtrees $fabric_end $band_tree_buffers $band_leaf_span clock_fabric] {
  dict lappend subtrees clk_fabric [list "clk_fabric ungated, [$top getName]" $top]
}
# Clock the bus gate from ahead of the trunk's last buffer, which the gate's own delay replaces
foreach iterm $gate_clocks {
  $iterm connect [[$fabric_end findITerm A] getNet]
}

# Drive the engines' clock pins from the core trunk's end through a tree of equal depth of their own, with
# repeaters on its long nets, ahead of the padded root of the registers and memories
set core_end [dict get $trunk_ends clk_core]
set engine_tree [build_equal_tree [[$core_end findITerm X] getNet] [lmap {iterm net} $engines {set iterm}] \
  2 [list $cts_root_buffer $cts_root_buffer $cts_root_buffer {}] clock_engine CLOCK]
set engine_entry [lindex $engine_tree end]
puts "clock: [add_repeaters $engine_tree $engine_repeater_length $cts_root_buffer] repeaters on the engines' branch"
set register_root [split_off_loads $core_end [list $engine_entry] $cts_root_buffer clk_core_register_root]
set pads [list clk_core [split_off_loads $core_end [list $engine_entry] $clock_pad_buffer clk_core_pad] \
  clk_fabric [dict get $trunk_ends clk_fabric]]
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
estimate_parasitics -placement

# Collect the groups behind their entries: each band's subtrees and each gate with its registers
set groups {}
dict for {port items} $subtrees {
  foreach item $items {
    lassign $item label inst
    dict lappend groups $port [list $label $inst [subtree_registers [[$inst findITerm X] getNet]]]
  }
}
foreach {iterm net} $gates {
  set inst [$iterm getInst]
  set port [expr {[string match *u_bus_clock_gate* [$inst getName]] ? "clk_fabric" : "clk_core"}]
  dict lappend groups $port [list "[string map {\\ {}} [$inst getName]]" $inst \
    [subtree_registers [[$inst findITerm GCLK] getNet]]]
}

# Bring each clock's registers to the released mean: the latest group by the padding and every other group
# to it where that keeps the mean, or else the early groups to the floor that gives the mean
set delay_index 0
foreach port {clk_core clk_fabric} {
  set target [dict get $register_targets $port]
  set plan {}
  set count 0
  foreach group [dict get $groups $port] {
    lassign $group label inst pins
    set mean [mean_clock_arrival_at $pins $port slow]
    puts [format "clock: %s, %d registers, mean %.3f ns before padding" $label [llength $pins] $mean]
    lappend plan [list $label $inst $pins $mean]
    incr count [llength $pins]
  }
  set means [lmap item $plan {lindex $item 3}]
  set latest [tcl::mathfunc::max {*}$means]
  set floor [group_floor $plan $count $target]
  puts [format "clock: %s groups from %.3f to %.3f ns, floor %.3f ns for a mean of %.3f ns" $port \
    [tcl::mathfunc::min {*}$means] $latest $floor $target]
  if {$floor > $latest} {
    set latest_pins [lindex [lsearch -inline -real -index 3 $plan $latest] 2]
    lassign [delay_to_target [dict get $pads $port] $latest_pins $port $floor $clock_balance_tolerance \
      $clock_pad_buffer clock_pad $clock_pad_delay] added start reached
    puts [format "clock: %s padded by %d buffers, latest group %.3f to %.3f ns" $port $added $start $reached]
  }
  foreach item $plan {
    lassign $item label inst pins
    lassign [delay_to_target $inst $pins $port $floor $clock_balance_tolerance $clock_delay_buffer clock_delay \
      $clock_delay_delay] added start reached
    puts [format "clock: %s at %.3f ns, %d buffers behind its entry, now %.3f ns against %.3f ns" $label $start $added \
      $reached $floor]
  }
}

# Bring the engines to the registers' mean less their own insertion, and the memories ahead of the registers
set core_target [dict get $register_targets clk_core]
set engine_pins [lmap {iterm net} $engines {timer_pin $iterm}]
lassign [delay_to_target $engine_entry $engine_pins clk_core [expr {$core_target - $engine_insertion}] \
  $clock_balance_tolerance $clock_delay_buffer clock_delay $clock_delay_delay] added start reached
puts [format "clock: engine pins at %.3f ns, %d buffers behind their entry, now %.3f ns against %.3f ns" $start $added \
  $reached [expr {$core_target - $engine_insertion}]]
set memory_pins [lmap {iterm net} $memories {timer_pin $iterm}]
lassign [delay_to_target $memory_root $memory_pins clk_core [expr {$core_target - $memory_lead}] \
  $clock_balance_tolerance $clock_delay_buffer clock_delay $clock_delay_delay] added start reached
puts [format "clock: memory pins at %.3f ns, %d buffers behind their root, now %.3f ns against %.3f ns" $start $added \
  $reached [expr {$core_target - $memory_lead}]]
check_gate_subtrees
detailed_placement
estimate_parasitics -placement
report_clock_arrival $macro_clock_pins
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
write_db $build/4_cts_tree.odb

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin

# Strip the repair's buffer chains, and repair again by sizing alone
if {[remove_buffer_chains 4]} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
  remove_buffer_chains 4
}

# Leave hold repair only the delay cell, so that it lengthens paths without sharpening their drivers
free_reset_nets
set plain_buffers {}
foreach cell [get_lib_cells {*/sg13g2_buf_* */sg13g2_dlygate*}] {
  if {[get_name $cell] ne $hold_buffer} {
    lappend plain_buffers $cell
  }
}
set_dont_use $plain_buffers
repair_timing -hold -hold_margin $hold_margin
unset_dont_use $plain_buffers
set_dont_use $dont_use_cells
report_design_area

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement
report_clock_arrival $macro_clock_pins
report_worst_slack -max
report_worst_slack -min

write_db $build/4_cts.odb
save_layout_image $build/reports/4_cts.png
