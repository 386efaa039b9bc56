# Nominal parasitics of a routed database, in a session of its own
# Extraction reorders the wires, and the detailed router reads some reordered wires back as diagonal
# segments and stops with DRT-1010, so no routing may follow extraction in one session.

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
set build $::env(BUILD)
set stage $::env(SOURCE)

read_db $build/$stage.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$stage.spef
