# Final database, netlist and parasitics

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the routed block
read_db $build/$::env(SOURCE).odb
global_connect
check_placement -verbose
check_supplies

# Write the database and the DEF ahead of extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
save_layout_image $build/reports/6_final.png

# Extract the nominal parasitics with the kit's rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

# List the views that the stream needs
set handle [open $build/6_final.views w]
puts $handle "map $layer_map"
foreach path [list $tech_lef $cell_lef] {
  puts $handle "lef [file normalize $path]"
}
puts $handle "gds [file normalize $cell_gds]"
foreach name $srams {
  puts $handle "lef [file normalize [sram_lef $name]]"
  puts $handle "gds [file normalize [sram_gds $name]]"
}
foreach name $blocks {
  puts $handle "lef [file normalize $build/../$name/$name.lef]"
  puts $handle "gds [file normalize $build/../$name/6_final.gds]"
}
close $handle
