# Abstract views of the subsystem with the revised engine

source flow/lib/kit.tcl
source flow/hutt_bd/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set engine $::env(ENGINE)
set corner $::env(CORNER)

# Read the subsystem at one corner, with the revised engine's timing view
read_db $build/6_final.odb
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach name $srams {
  read_liberty -corner $corner [sram_lib $name $corner]
}
read_liberty -corner $corner $engine/hutt_engine_$corner.lib
read_extracted_parasitics $build $corner

# Read the constraints without the driving cell, which the view would count into every arc
set ::writing_views 1
set ::clock_tree_built 1
read_sdc flow/hutt_bd/func.sdc
report_clock_arrival {}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
