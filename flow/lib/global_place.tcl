# Global placement and scan stitching

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the floorplan
read_db $build/2_floorplan.odb
read_timing_views {slow fast}
read_sdc flow/$::env(BLOCK)/func.sdc

# Free scan enable and test mode, which the functional constraints hold constant, because repair
# leaves a constant net unbuffered
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells

# Place the cells
set_routing_layers -signal $min_route_layer-$max_route_layer
global_placement -density $place_density -timing_driven -skip_io
pull_into_regions

# Stitch the chains by location
scan_stitch_chains $scan_chains $scan_max_length

write_db $build/3_1_global.odb
save_layout_image $build/reports/3_1_global.png
