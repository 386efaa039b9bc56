# Abstract views of a placed block

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set corner $::env(CORNER)

read_db $build/3_place.odb
read_timing_views $corner

# Read the constraints without the driving cell, which the view would count into every arc
set ::writing_views 1
read_sdc flow/$::env(BLOCK)/func.sdc
source flow/lib/parasitics.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
