# Repair and detailed placement

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the placed cells
read_db $build/3_1_global.odb
read_timing_views {slow fast}
read_sdc flow/$::env(BLOCK)/func.sdc

# Free scan enable and test mode, which the functional constraints hold constant, because repair
# leaves a constant net unbuffered
unset_case_analysis [get_ports {test_se test_mode}]
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Buffer the ports with the drive that the budgets assume, and repair slew, capacitance and fanout
buffer_ports -buffer_cell sg13g2_buf_4
clear_blockages
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin $setup_margin

# Take out chains of repair buffers and repair again without buffering
# Repair can string dozens of single-load buffers on a side path and then fail on it.
set chained [chained_repair_buffers]
puts "repair: [llength $chained] chained buffers"
if {[llength $chained]} {
  remove_buffers {*}$chained
  repair_timing -setup -setup_margin $setup_margin -skip_buffering
}
report_design_area

# Legalize
clear_blockages
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
save_layout_image $build/reports/3_place.png
