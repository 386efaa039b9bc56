# Floorplan

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Read the netlist and its views
read_lef $tech_lef
read_lef $cell_lef
foreach name $srams {
  read_lef [sram_lef $name]
}
foreach name $blocks {
  read_lef $build/../$name/$name.lef
}
read_timing_views slow
read_verilog $build/1_synth.v
link_design $design
read_sdc flow/$::env(BLOCK)/func.sdc

# Remove the synthesis buffers, which repair rebuilds with proper sizes after placement
remove_buffers

# Size the die
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Replace the flops by scan flops before the grid is built
scan_replace_flops test_se

# Place macros and pins and define the grid
source flow/$::env(BLOCK)/floorplan.tcl
pdngen
global_connect

# Check the macros and the supplies
check_macros
check_supplies

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
save_layout_image $build/reports/2_floorplan.png
