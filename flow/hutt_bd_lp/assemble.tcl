# Subsystem with the revised engine

source flow/lib/kit.tcl
source flow/hutt_bd/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set released $::env(RELEASED)
set engine $::env(ENGINE)

# Read the kit, the memories and the revised engine's abstract
read_lef $tech_lef
read_lef $cell_lef
foreach name $srams {
  read_lef [sram_lef $name]
}
read_lef $engine/hutt_engine.lef

# Read the released top late change as it stands
# Its DEF carries the whole layout (rows, tracks, regions, special and signal wires), so the database
# made from it differs from the released one only in the engine's abstract.
read_def $released/6_final.def
global_connect
check_placement -verbose
check_supplies

# Write the database, the DEF and the netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
save_layout_image $build/reports/6_final.png

# Extract the nominal parasitics with the kit's rules, as the released top's final stage does
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef

# List the views that the stream needs, the revised engine's among them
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
puts $handle "lef [file normalize $engine/hutt_engine.lef]"
puts $handle "gds [file normalize $engine/6_final.gds]"
close $handle
