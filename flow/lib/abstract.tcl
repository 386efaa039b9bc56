# Abstract views of a routed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
set build $::env(BUILD)
set corner $::env(CORNER)

# Read the routed block at one corner with its extracted parasitics
read_db $build/6_final.odb
read_timing_views $corner
read_extracted_parasitics $build $corner

# Read the constraints without the driving cell, which the view would count into every arc
set ::writing_views 1
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
report_clock_arrival {}

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
