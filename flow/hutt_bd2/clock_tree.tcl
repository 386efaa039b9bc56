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

# Read the engine's own insertion delay at the slow and fast corners
set handle [open [engine_views]/reports/6_clock_revision_slow.txt]
set text [read $handle]
close $handle
if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $text -> engine_insertion]} {
  error "clock: the engine's clock report gives no register mean"
}
set handle [open [engine_views]/reports/6_clock_revision_fast.txt]
set text [read $handle]
close $handle
if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $text -> engine_insertion_fast]} {
  error "clock: the engine's clock report gives no register mean at fast"
}
puts "clock: engine insertion $engine_insertion ns at slow, $engine_insertion_fast ns at fast"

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
set register_pad [split_off_loads $core_end [list $engine_entry] $clock_pad_buffer clk_core_pad]
set engine_pins [lmap {iterm net} $engines {timer_pin $iterm}]
set memory_pins [lmap {iterm net} $memories {timer_pin $iterm}]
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

# Balance the tree on global routes, in rounds: each group's registers to the latest group, then each clock's
# registers to the released means at slow and fast by a padding, the engines to the registers' means less
# their own insertion, and the memories ahead of the registers
# Each round times the chains that are in place, takes them out of each group's arrival and sets every chain
# anew from the cells' nominal delays.
set delay_index 0
set pads [dict create clk_core $register_pad]
set aims {}
set corrections {clk_core {0.0 0.0} clk_fabric {0.0 0.0}}
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  route_for_estimates [expr {$round == 1}] 1

  # Fit the delay cells' delays to the chains in place
  set timed {}
  foreach port {clk_core clk_fabric} {
    foreach group [dict get $groups $port] {
      set inst [lindex $group 1]
      lassign [chain_cells $inst] coarse fine
      if {$coarse + $fine} {
        lappend timed [list $coarse $fine {*}[chain_timing $inst $port]]
      }
    }
  }
  foreach inst [list $register_pad $engine_entry $memory_root] {
    lassign [chain_cells $inst] coarse fine
    if {$coarse + $fine} {
      lappend timed [list $coarse $fine {*}[chain_timing $inst clk_core]]
    }
  }
  if {[llength $timed] >= 2} {
    fit_cell_delays $timed
  }
  set means {}
  foreach port {clk_core clk_fabric} {
    set plan {}
    set count 0
    lassign [expr {[dict exists $pads $port] ? [chain_timing [dict get $pads $port] $port] : {0.0 0.0}}] pad_slow pad_fast
    foreach group [dict get $groups $port] {
      lassign $group label inst pins
      lassign [corner_means $pins $port] slow fast
      lassign [chain_timing $inst $port] chain_slow chain_fast
      lappend plan [list $label $inst [llength $pins] [expr {$slow - $chain_slow - $pad_slow}] \
        [expr {$fast - $chain_fast - $pad_fast}] $slow $fast]
      incr count [llength $pins]
    }

    # Correct the targets by what the last round's aim missed
    set measured_slow 0.0
    set measured_fast 0.0
    foreach item $plan {
      lassign $item label inst size slow fast now_slow now_fast
      set measured_slow [expr {$measured_slow + $size * $now_slow}]
      set measured_fast [expr {$measured_fast + $size * $now_fast}]
    }
    if {[dict exists $aims $port]} {
      lassign [dict get $aims $port] aim_slow aim_fast
      lassign [dict get $corrections $port] slow_correction fast_correction
      dict set corrections $port [list [expr {$slow_correction + $aim_slow - $measured_slow / $count}] \
        [expr {$fast_correction + $aim_fast - $measured_fast / $count}]]
    }

    # Align every group to the latest one, or for a clock without padding to the level among the groups'
    # arrivals that brings its means nearest the released ones
    set latest [tcl::mathfunc::max {*}[lmap item $plan {lindex $item 3}]]
    lassign [estimated [dict get $register_targets $port] $port] target_slow target_fast
    lassign [dict get $corrections $port] slow_correction fast_correction
    set target [list [expr {$target_slow + $slow_correction}] [expr {$target_fast + $fast_correction}]]
    if {![dict exists $pads $port]} {
      set latest [best_level $plan $target]
    }
    set slow_sum 0.0
    set fast_sum 0.0
    set chains {}
    foreach item $plan {
      lassign $item label inst size slow fast
      set cells [delay_cells [expr {max(0.0, $latest - $slow)}]]
      lassign [chain_delay {*}$cells] chain_slow chain_fast
      set slow_sum [expr {$slow_sum + $size * ($slow + $chain_slow)}]
      set fast_sum [expr {$fast_sum + $size * ($fast + $chain_fast)}]
      dict set chains $inst $cells
    }

    # Pad the clock's registers towards the released means at both corners
    set padding [expr {[dict exists $pads $port] ? [best_padding [list [expr {$slow_sum / $count}] \
      [expr {$fast_sum / $count}]] $target 4 8] : {0 0}}]
    lassign [chain_delay {*}$padding] pad_slow pad_fast
    dict set means $port [list [expr {$slow_sum / $count + $pad_slow}] [expr {$fast_sum / $count + $pad_fast}]]
    dict set aims $port [dict get $means $port]
    foreach item $plan {
      lassign $item label inst size slow fast now_slow now_fast
      lassign [dict get $chains $inst] coarse fine
      if {![dict exists $pads $port]} {
        lassign [delay_cells [expr {max(0.0, $latest - $slow) + $pad_slow}]] coarse fine
      }
      puts [format "clock: round %d, %s, %d registers at %.3f / %.3f ns, %d coarse and %d fine delay cells" $round \
        $label $size $now_slow $now_fast $coarse $fine]
      set_delay_chain $inst $coarse $fine
    }
    if {[dict exists $pads $port]} {
      set_delay_chain [dict get $pads $port] {*}$padding
    }
    puts [format "clock: round %d, %s registers aimed at %.3f / %.3f ns against %.3f / %.3f ns, padding of %d coarse and %d fine cells" \
      $round $port {*}[dict get $means $port] {*}$target {*}$padding]
  }

  # Bring the engines to the registers' means less their own insertion, at both corners
  lassign [corner_means $engine_pins clk_core] slow fast
  lassign [chain_timing $engine_entry clk_core] chain_slow chain_fast
  lassign [dict get $corrections clk_core] slow_correction fast_correction
  lassign [extracted [list [expr {[lindex [dict get $means clk_core] 0] - $slow_correction}] \
    [expr {[lindex [dict get $means clk_core] 1] - $fast_correction}]] clk_core] core_slow core_fast
  set target [estimated [list [expr {$core_slow - $engine_insertion}] [expr {$core_fast - $engine_insertion_fast}]] \
    engines]
  set padding [best_padding [list [expr {$slow - $chain_slow}] [expr {$fast - $chain_fast}]] $target 4 8]
  set_delay_chain $engine_entry {*}$padding
  puts [format "clock: round %d, engine pins at %.3f / %.3f ns, aimed at %.3f / %.3f ns, %d coarse and %d fine cells" \
    $round $slow $fast {*}$target {*}$padding]

  # Clock the memories ahead of the registers at slow
  lassign [corner_means $memory_pins clk_core] slow fast
  lassign [chain_timing $memory_root clk_core] chain_slow chain_fast
  set memory_target [lindex [estimated [list [expr {$core_slow - $memory_lead}] 0] memories] 0]
  set cells [delay_cells [expr {$memory_target - $slow + $chain_slow}]]
  set_delay_chain $memory_root {*}$cells
  puts [format "clock: round %d, memory pins at %.3f / %.3f ns, aimed at %.3f ns, %d coarse and %d fine cells" \
    $round $slow $fast $memory_target {*}$cells]
}
route_for_estimates 0 0
foreach port {clk_core clk_fabric} {
  set pins {}
  foreach group [dict get $groups $port] {
    lappend pins {*}[lindex $group 2]
  }
  puts [format "clock: %s registers at %.3f / %.3f ns after balancing" $port {*}[corner_means $pins $port]]
}
puts [format "clock: engine pins at %.3f / %.3f ns, memory pins at %.3f / %.3f ns after balancing" \
  {*}[corner_means $engine_pins clk_core] {*}[corner_means $memory_pins clk_core]]
check_gate_roots

# Read the constraints again, so that the port budgets count from the balanced tree
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
estimate_parasitics -global_routing
report_clock_arrival $macro_clock_pins
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# Keep the balance's groups for the trim on the extraction after routing
set handle [open $build/4_cts_groups.tcl w]
puts $handle "# Groups of the clock balance, written by the clock tree stage"
foreach port {clk_core clk_fabric} {
  foreach group [dict get $groups $port] {
    puts $handle [list lappend trim_groups $port [lindex $group 0] [[lindex $group 1] getName]]
  }
}
puts $handle [list set trim_engine_entry [$engine_entry getName]]
puts $handle [list set trim_memory_root [$memory_root getName]]
close $handle

# Free the reset trees' nets, which repair now finds within their limits, for the hold and antenna repairs of
# the routing stage
free_reset_nets

write_db $build/4_cts.odb
save_layout_image $build/reports/4_cts.png
