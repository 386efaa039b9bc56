# Reset tree

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/hutt_engine_lp/tree_procs.tcl
source flow/hutt_engine_lp/reset_procs.tcl
set build $::env(BUILD)

# Read the placed registers
read_db $build/3_1_global.odb

# Build the tree from the bypass mux behind the release register
build_reset_tree [reset_root_net] $reset_tree_fanout $reset_tree_buffers

# Report the depth of every reset pin
set depths {}
foreach sink [reset_tree_sinks [reset_root_net]] {
  dict incr depths [lindex $sink 1]
}
dict for {depth count} $depths {
  puts "reset: $count pins at depth $depth"
}
if {[dict size $depths] != 1} {
  error "reset: the tree has pins at [dict size $depths] depths"
}

write_db $build/3_1_global.odb
save_layout_image $build/reports/3_1_reset.png
