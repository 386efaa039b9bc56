# Second base settings

source flow/hutt_bd/setup.tcl

# Take the RTL from the file list of the design description
set handle [open designs/hutt_bd2.json]
set description [read $handle]
close $handle
if {![regexp {"files":\s*\[([^\]]*)\]} $description -> listed]} {
  error "designs/hutt_bd2.json lists no RTL files"
}
set rtl_files {}
foreach {match name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend rtl_files $name
}

# Take the files of rtl/ from another folder where BD2_BASE_RTL names one (release 1.2's register block)
if {[info exists ::env(BD2_BASE_RTL)]} {
  set rtl_files [lmap name $rtl_files {regsub {^rtl/} $name $::env(BD2_BASE_RTL)/}]
}

# Reset trees, as {leaf branch root trunk}, each leaf group within the given microns, width and height together
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_8}
set reset_leaf_span 120

# Least delay of each engine's reset net, from its release register's clock pin to the engine's reset pin at
# the fast corner: the engine's hold arc at its reset pin, plus the planned arrival at the engine's clock pin,
# the hold uncertainty and a margin, less the planned arrival at the top's registers (ns)
set engine_clock_arrival_fast 0.608
set register_clock_arrival_fast 1.429
set engine_reset_margin 0.15
set engine_reset_buffer sg13g2_buf_4
set engine_reset_stage_delay 0.05

# The layout stages, up to the register block mend, read the revision's timing views from before its antenna
# diodes, whose folder BLOCK_VIEWS names: the layout was built on them, and the diode stage and every later one
# read the final views beside this level. The engine's abstract is the same in both.
proc engine_views {} {
  if {[info exists ::env(BLOCK_VIEWS)]} {
    return $::env(BLOCK_VIEWS)
  }
  return $::build/../hutt_engine
}

# Each of read_liberty and read_lef takes the engine's file from there
proc engine_view_path {path} {
  if {[file tail [file dirname $path]] eq "hutt_engine"} {
    set path [engine_views]/[file tail $path]
    puts "engine views: $path"
  }
  return $path
}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach command {read_liberty read_lef} {
    if {[info commands ::$command] ne "" && [info commands ::final_$command] eq ""} {
      rename ::$command ::final_$command
      proc ::$command {args} "::final_$command {*}\[lrange \$args 0 end-1\] \[engine_view_path \[lindex \$args end\]\]"
    }
  }
}
