# Global routing and repair on the routes

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the tree
read_db $build/4_cts.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# Protect the hardened blocks' pins
if {[llength $blocks]} {
  protect_block_pins $diode_cell
  detailed_placement
  global_connect
}

# Route with part of the lower layers' tracks held back
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $build/reports/5_1_grt_congestion.rpt -verbose

# Judge timing on the routes
estimate_parasitics -global_routing
report_clock_arrival $macro_clock_pins
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/5_1_grt_before_repair.setup.txt

# Repair on the routes, hold with the delay cell alone
# The margins keep the memories' input slew and output load within their limits once the nets are
# routed and extracted, which global routes underestimate by up to a fifth on single nets.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin $route_setup_margin

# Strip the repair's buffer chains, and repair again by sizing alone
if {[remove_buffer_chains 4]} {
  repair_design -slew_margin 25 -cap_margin 25
  repair_timing -setup -setup_margin $route_setup_margin -skip_buffering
  remove_buffer_chains 4
}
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

# Legalize the repairs and route their nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_grt_repair_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 10 -digits 3 > $build/reports/5_1_grt.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/5_1_grt.hold.txt

# Repair antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin 10
check_antennas -report_file $build/reports/5_1_grt_antennas.txt

# Fill the rows, which routes clean when done ahead of detailed routing
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

write_db $build/5_1_grt.odb
save_layout_image $build/reports/5_1_grt.png
