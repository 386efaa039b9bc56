# Low-power engine settings

source flow/hutt_engine/setup.tcl

# Take the revision's RTL from the file list of its design description
set handle [open designs/hutt_engine_lp.json]
set description [read $handle]
close $handle
if {![regexp {"files":\s*\[([^\]]*)\]} $description -> listed]} {
  error "designs/hutt_engine_lp.json lists no RTL files"
}
set rtl_files {}
foreach {match name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend rtl_files $name
}

# Reset tree from the release register, leaves first: leaf, branch, root and trunk buffers
set reset_release_register reset_release_reg
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_8}
