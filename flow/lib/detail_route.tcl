# Detailed routing

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the global routes
read_db $build/5_1_grt.odb

# Route
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
detailed_route -verbose 1 -output_drc $build/reports/5_2_route_drc.rpt -drc_report_iter_step 10
check_antennas -report_file $build/reports/5_2_route_antennas.txt

write_db $build/5_2_route.odb

# Extract the nominal parasitics for the repair of the routed block, after the database is written
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/5_2_route.spef
