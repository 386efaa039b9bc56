# Netlist of a routed stage

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)

read_db $build/$::env(SOURCE).odb
write_verilog $build/$::env(SOURCE).v
