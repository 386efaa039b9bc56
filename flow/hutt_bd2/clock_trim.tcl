# Clock balance on the extraction of the routed base

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
source flow/hutt_engine_lp/tree_procs.tcl
source flow/hutt_engine_lp/clock_procs.tcl
source flow/hutt_bd2/clock_procs.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Read the routed base with its extraction at slow and fast, and the clock tree stage's groups
read_db $build/$source.odb
read_timing_views {slow fast}
set ::clock_tree_built 1
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
set trim_groups {}
source $build/4_cts_groups.tcl
set block [ord::get_db_block]
foreach name {engine_insertion engine_insertion_fast} corner {slow fast} {
  set handle [open [engine_views]/reports/6_clock_revision_$corner.txt]
  set text [read $handle]
  close $handle
  if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $text -> $name]} {
    error "clock: the engine's clock report gives no register mean at $corner"
  }
}

# Time every group and chain on the extraction, and fit the delay cells to the chains
set groups {}
set timed {}
foreach {port label name} $trim_groups {
  set inst [$block findInst $name]
  set output [$inst findITerm [expr {[[$inst getMaster] getName] eq $clock_gate_cell ? "GCLK" : "X"}]]
  set pins [subtree_registers [$output getNet]]
  lassign [corner_means $pins $port] slow fast
  lassign [chain_timing $inst $port] chain_slow chain_fast
  lassign [chain_cells $inst] coarse fine
  if {$coarse + $fine} {
    lappend timed [list $coarse $fine $chain_slow $chain_fast]
  }
  dict lappend groups $port [list $label $inst [llength $pins] [expr {$slow - $chain_slow}] [expr {$fast - $chain_fast}] \
    $slow $fast]
}
set engine_entry [$block findInst $trim_engine_entry]
set memory_root [$block findInst $trim_memory_root]
fit_cell_delays $timed

# Choose each clock's level at slow for all its groups, the one that brings its means nearest the released
# ones at slow and fast together, and the chains that give it
set plan {}
set means {}
foreach port {clk_core clk_fabric} {
  lassign [dict get $register_targets $port] slow_target fast_target
  set best_error 1e9
  for {set step -30} {$step <= 30} {incr step} {
    set level [expr {$slow_target + 0.005 * $step}]
    set count 0
    set slow_sum 0.0
    set fast_sum 0.0
    set chains {}
    foreach group [dict get $groups $port] {
      lassign $group label inst size slow fast
      set cells [delay_cells [expr {max(0.0, $level - $slow)}]]
      lassign [chain_delay {*}$cells] chain_slow chain_fast
      incr count $size
      set slow_sum [expr {$slow_sum + $size * ($slow + $chain_slow)}]
      set fast_sum [expr {$fast_sum + $size * ($fast + $chain_fast)}]
      lappend chains $inst $cells
    }
    set error [expr {max(abs($slow_sum / $count - $slow_target), abs($fast_sum / $count - $fast_target))}]
    if {$error < $best_error - 1e-6} {
      set best_error $error
      set best [list $level $chains [expr {$slow_sum / $count}] [expr {$fast_sum / $count}]]
    }
  }
  lassign $best level chains slow fast
  dict set means $port [list $slow $fast]
  lappend plan {*}$chains
  puts [format "clock: %s groups to %.3f ns at slow, means aimed at %.3f / %.3f ns against %.3f / %.3f ns" $port $level \
    $slow $fast $slow_target $fast_target]
}

# Bring the engines to the registers' means less their own insertion at both corners, and the memories ahead
set engine_pins [get_pins {u_engine_0/clk_core u_engine_1/clk_core u_engine_2/clk_core u_engine_3/clk_core}]
lassign [corner_means $engine_pins clk_core] slow fast
lassign [chain_timing $engine_entry clk_core] chain_slow chain_fast
lassign [dict get $means clk_core] core_slow core_fast
set cells [best_padding [list [expr {$slow - $chain_slow}] [expr {$fast - $chain_fast}]] \
  [list [expr {$core_slow - $engine_insertion}] [expr {$core_fast - $engine_insertion_fast}]] 4 8]
lappend plan $engine_entry $cells
puts [format "clock: engine pins at %.3f / %.3f ns, aimed at %.3f / %.3f ns" $slow $fast \
  [expr {$core_slow - $engine_insertion}] [expr {$core_fast - $engine_insertion_fast}]]
set memory_pins [get_pins -quiet */u_macro/A_CLK]
lassign [corner_means $memory_pins clk_core] slow fast
lassign [chain_timing $memory_root clk_core] chain_slow chain_fast
lappend plan $memory_root [delay_cells [expr {$core_slow - $memory_lead - $slow + $chain_slow}]]
puts [format "clock: memory pins at %.3f / %.3f ns, aimed at %.3f ns" $slow $fast [expr {$core_slow - $memory_lead}]]

# Set the chains that change, legalize them and route their nets
remove_fillers
check_placement
set state [layout_state]
global_route -start_incremental
set changed 0
set delay_index [llength [[ord::get_db_block] getInsts]]
foreach {inst cells} $plan {
  if {[chain_cells $inst] ne $cells} {
    set_delay_chain $inst {*}$cells
    incr changed
  }
}
puts "clock: $changed chains changed"
legalize_changes $state
report_changes $state
route_changes [changed_nets $state] $build/reports/${target}_drc.rpt

# Repair the antennas of the new wires, in up to three rounds
set antennas [check_antennas]
for {set round 0} {$round < 3 && $antennas} {incr round} {
  remove_fillers
  repair_antennas $diode_cell -ratio_margin 10
  legalize_changes $state
  filler_placement $fill_cells
  global_connect
  detailed_route -verbose 1 -output_drc $build/reports/${target}_drc.rpt
  if {[drt::detailed_route_num_drvs]} {
    error "detailed routing left [drt::detailed_route_num_drvs] violations after antenna repair"
  }
  set antennas [check_antennas]
}
if {$antennas} {
  error "$antennas nets keep antenna violations"
}
check_antennas -report_file $build/reports/${target}_antennas.txt
check_placement -verbose
global_connect
write_db $build/$target.odb

# Extract and time the trimmed tree, after the database is written
# Extraction reorders the wires, and the detailed router reads some reordered wires back as diagonal
# segments and stops with DRT-1010, so no routing may follow extraction in a session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$target.spef
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $target
}
report_clock_arrival $macro_clock_pins
