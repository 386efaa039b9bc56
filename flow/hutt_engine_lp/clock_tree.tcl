# Clock tree and timing repair

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/hutt_engine_lp/tree_procs.tcl
source flow/hutt_engine_lp/reset_procs.tcl
source flow/hutt_engine_lp/clock_procs.tcl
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
# Without it, a trial route's tree read 0.14 ns later at the slow corner on its extraction than on
# these estimates, on average over its buffers.
foreach corner $timing_corners {
  set_wire_rc -clock -corner $corner -resistance $clock_wire_resistance \
    -capacitance [expr {$clock_wire_capacitance * [dict get {slow 1.12 fast 0.88} $corner]}]
}
estimate_parasitics -placement

# Take the memories' and the gates' clock pins off the net, and move each gate to its registers
set detached [detach_clock_pins $early_clock_pins]
set memory_clocks [add_memory_clock_buffers $detached $early_clock_buffer]
set gate_clocks [detach_gate_clocks]
place_gates_at_registers

# Build each gate's subtree
build_gate_subtrees $cts_cluster_size $gate_tree_buffers $gate_leaf_span

# Build four branches from beside the port: a tree to the ungated registers, a tree of equal depth to the
# gates of the deepest subtrees, one to the other gates, and a net to the memories' buffers
# The tree builder put the gates behind shared chains of buffers, and with its own balance it delayed the
# whole ungated tree by 1.37 ns; each group is delayed by buffers of its own below instead.
set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
set registers [add_port_branch clk_core [net_loads $port_net] $cts_root_buffer clock_registers]
set direct_clocks [matching_gate_clocks $gate_clocks $direct_gates]
build_equal_tree $port_net $direct_clocks $gate_trunk_fanout $gate_trunk_buffers clock_direct CLOCK
build_equal_tree $port_net [lmap iterm $gate_clocks {expr {$iterm in $direct_clocks ? [continue] : $iterm}}] \
  $gate_trunk_fanout $gate_trunk_buffers clock_gates CLOCK
add_port_branch clk_core [lmap {input output iterms} $memory_clocks {set input}] $cts_root_buffer clock_memories
clock_tree_synthesis -clk_nets [$registers getName] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_buffer $cts_leaf_buffer -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_levels $cts_cluster_levels \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# Hang the memories on their buffers, split the tree's nets to the fanout limit and delay the root
foreach {input output iterms} $memory_clocks {
  foreach iterm $iterms {
    $iterm connect $output
  }
}
split_wide_clock_nets $cts_cluster_size
delay_clock_root clk_core $clock_root_delay

# Buffer the sinks left far from their branch buffer
buffer_distant_clock_sinks $distant_sink_limit $cts_cluster_diameter $cts_leaf_buffer
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
estimate_parasitics -placement

# Bring every group of registers to the latest group's arrival, and each memory to its own target
balance_trunk clk_core $clock_balance_tolerance $clock_delay_buffer $early_clock_targets $clock_register_target
check_gate_subtrees
detailed_placement
estimate_parasitics -placement
report_clock_arrival $macro_clock_pins
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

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

# Free the reset tree's nets for the diodes of the antenna repair
free_reset_nets

write_db $build/4_cts.odb
save_layout_image $build/reports/4_cts.png
