# Port slacks of release 1.2's subsystem

source flow/lib/kit.tcl
source flow/hutt_bd/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/hutt_bd2/port_targets.tcl
set build $::env(REFERENCE)
set engine $::env(ENGINE)

# Read the subsystem at the headroom stage's corners, with the revision's timing views
read_db $build/6_final.odb
define_corners slow fast typ
set ::timing_corners {slow fast typ}
foreach corner $timing_corners {
  read_liberty -corner $corner $cell_lib($corner)
  foreach name $srams {
    read_liberty -corner $corner [sram_lib $name $corner]
  }
  read_liberty -corner $corner $engine/hutt_engine_$corner.lib
}
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner
}

# Time the ports in functional mode, as the timing views are written
set ::clock_tree_built 1
read_sdc flow/hutt_bd/func.sdc
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner
}

# Write each budgeted port's worst setup and hold slack
set handle [open $::env(OUT) w]
puts $handle "# port setup_slack hold_slack (ns), release 1.2's subsystem, from flow/hutt_bd2/port_reference.tcl"
set count 0
set untimed 0
foreach port [budgeted_ports] {
  set slacks [port_slacks $port]
  if {![llength $slacks]} {
    puts $handle "[get_full_name $port] untimed untimed"
    incr untimed
    continue
  }
  puts $handle [format "%s %.4f %.4f" [get_full_name $port] {*}$slacks]
  incr count
}
close $handle
puts "port_reference: $count ports and $untimed untimed ones written to $::env(OUT)"
