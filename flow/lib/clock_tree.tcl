# Clock tree and timing repair

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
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
estimate_parasitics -placement

# Take the memories' clock pins off the net
set detached [detach_clock_pins $early_clock_pins]

# Build the tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets -dont_use_dummy_load

# Hang the memories near the root
attach_early_clock_pins $detached $early_clock_depth $early_clock_buffer

# Buffer the sinks left far from their branch buffer
buffer_distant_clock_sinks $distant_sink_limit $cts_cluster_diameter sg13g2_buf_4
detailed_placement
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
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

write_db $build/4_cts.odb
save_layout_image $build/reports/4_cts.png
