# Clock leaf arrivals of the frozen top, in a session of its own

# Writes each clock leaf's arrival at the slow corner on the frozen extraction, midway between early and
# late, to LEAVES (leaf net and ns on each line). The late change's stage reads the file: a session that
# has read a SPEF estimates the global routes of its other nets against it, and repair then stops with
# EST-0104. Relative arrivals are all that counts, so the nominal extraction is read unscaled.
source flow/lib/kit.tcl
source flow/hutt_bd/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set_thread_count $::env(THREADS)
read_db $::env(START)
read_timing_views {slow}
set ::clock_tree_built 1
read_spef -corner slow [file dirname $::env(START)]/6_final.spef
read_sdc flow/hutt_bd/func.sdc
sta::worst_slack_cmd max
set handle [open $::env(LEAVES) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {^clknet_leaf_\d+_} [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    if {[dict exists $corners slow]} {
      puts $handle [format "%s %.4f" [$net getName] [sta::time_sta_ui [dict get $corners slow]]]
      incr count
    }
  }
}
close $handle
if {!$count} {
  error "eco: no clock leaf arrival measured"
}
puts "eco: $count clock leaves timed"
