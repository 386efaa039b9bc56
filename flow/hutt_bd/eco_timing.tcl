# Timing ECO of the top's late change on the routed top: useful skew on the copied chain and the decision,
# then sizing and hold repair on the extraction

# The frozen timing ECO (lib/eco_timing.tcl) estimates the nets that it changes on global routes. On the
# late change's routed top the global router's routes of some untouched nets miss pins that their wires
# reach, and repair stops with RSZ-0074 (top-eco-9, top-eco-12 to -14). Here repair works on the
# extraction of every net, the stage then legalizes the changed and new cells, with every other cell
# locked, and routes their nets again. The global router's incremental mode is open only so that it
# follows the changes.
#
# Pin swaps are off. Their estimated gains did not survive routing the swapped nets again (the swapped
# nets' extracted networks still name the old pins; whether repair estimates them anew was not traced): in
# top-eco-28 eleven swaps estimated -0.155 to +0.039 ns and routed at -0.122 ns, and a second round on that result (build/eco/a2)
# estimated +0.055 ns and routed at -0.222 ns. Sizing alone estimated -0.110 ns and routed at -0.109 ns
# (build/eco/a3).
source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/lib/eco_procs.tcl
source flow/$::env(BLOCK)/eco_keep.tcl
set build $::env(BUILD)
set source $::env(SOURCE)
set target $::env(TARGET)
set_thread_count $::env(THREADS)

# Read the routed block with its extraction
read_db $build/$source.odb
set block [ord::get_db_block]
read_timing_views {slow fast}
set ::clock_tree_built 1
read_sdc flow/$::env(BLOCK)/func.sdc
unset_case_analysis [get_ports {test_se test_mode}]
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $source
}
source flow/lib/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

remove_fillers
check_placement
set state [layout_state]
global_route -start_incremental

# Useful skew: new clock buffers in front of the late change's registers, a move of the decision's clock
# buffers up the tree, and, after sizing, clock buffers of their own for registers still short of the margin
# (in top-eco-29 one frozen register, u_scheduler/reports[15])

# Give pins a net of their own behind a new copy of a clock buffer, driven from their present net
proc clock_buffer_behind {master name location pins} {
  set block [ord::get_db_block]
  set driver [[[lindex $pins 0] getNet] getFirstOutput]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block [string map {buffer net} $name]]
  $net setSigType CLOCK
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  return $buffer
}

# Return the worst setup slack of the paths that end at, or start at, one register, over all path groups
proc register_slack {inst direction} {
  set cell [get_cells [string map {\\/ /} [$inst getName]]]
  set slack 1e9
  foreach path [find_timing_paths $direction $cell -path_delay max -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# Return the instances whose names, without the escapes, match a pattern
proc registers {pattern} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
  }]
}

# Give each register whose capture keeps less than a margin a clock of its own, behind up to two copies
# of the leaf driver in series, while its launch keeps more than 0.3 ns. Each register moved so is printed
# as a sink; scripts/eco_frozen_except.py lists the frozen ones among the [frozen] exceptions.
proc delay_capture {insts margin master} {
  foreach inst $insts {
    set capture [register_slack $inst -to]
    set launch [register_slack $inst -from]
    for {set stage 0} {$stage < 2 && $capture < $margin && $launch > 0.3} {incr stage} {
      set name eco_clock_buffer_capture_$::capture_index
      incr ::capture_index
      clock_buffer_behind $master $name [$inst getLocation] [list [$inst findITerm CLK]]
      set capture [register_slack $inst -to]
      set launch [register_slack $inst -from]
      puts [format "eco: sink %s moved under %s: capture %.3f ns, launch %.3f ns" [$inst getName] $name $capture $launch]
    }
  }
}
set ::capture_index 0

# The copied chain's loop of three phases: the fold (alternate_terms to alternate_folded), then
# alternate_folded to alternate_y, then alternate_y to alternate_terms. In top-eco-28 after sizing they kept
# -0.097, +0.195 and +0.133 ns (build/eco/a3), and one more copy of the leaf driver in series behind the
# fold's three delay stages moved 0.097 ns from the second phase to the fold (build/eco/a4: 0.000, +0.088,
# +0.133 ns). Two more stages give the fold about +0.1 ns; the alternate_y registers whose capture then
# keeps less than the margin, and whose launch has 0.3 ns to spare, get a copy of the driver of their own.
set skew_margin 0.05
set fold_last [$block findInst eco_clock_buffer_chain_fold_2]
if {$fold_last eq "NULL"} {
  error "eco: the fold's delay stages are missing"
}
set clock_master [$fold_last getMaster]
foreach stage {3 4} {
  set loads [lmap pin [[[$fold_last findITerm X] getNet] getITerms] {expr {[$pin getIoType] eq "INPUT" ? $pin : [continue]}}]
  lassign [$fold_last getLocation] x y
  set fold_last [clock_buffer_behind $clock_master eco_clock_buffer_chain_fold_$stage [list $x [expr {$y + 3780}]] $loads]
  puts "eco: fold delay stage $stage behind [llength $loads] leaf buffers"
}
delay_capture [registers {u_validator/alternate_y\[*}] $skew_margin $clock_master

# The decision's registers (remainder_alternate) launch the paths into the report count, which missed by
# 0.075 to 0.109 ns in top-eco-28 (build/eco/a3), while paths into them kept 0.586 ns and hold from them
# 0.2 ns. Their clock buffers, which drive only new registers, move up one level of the tree (about
# 0.14 ns earlier at slow).
set moved {}
foreach inst [registers {u_validator/remainder_alternate\[*}] {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set buffer [$driver getInst]
  if {![string match eco_clock_buffer_* [$buffer getName]] || [$buffer getName] in $moved} {
    continue
  }
  foreach pin [[$driver getNet] getITerms] {
    if {[$pin getIoType] eq "INPUT" && ![string match {u_validator/remainder_*} [string map {\\ {}} [[$pin getInst] getName]]]} {
      error "eco: [$buffer getName] also clocks [[$pin getInst] getName]"
    }
  }
  set parent [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  set up [[$parent findITerm A] getNet]
  [$buffer findITerm A] connect $up
  lappend moved [$buffer getName]
  puts "eco: [$buffer getName] moved from [$parent getName]'s net to [$up getName]"
}
if {![llength $moved]} {
  error "eco: no clock buffer of the decision's registers found"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Buffer the drivers of nets over their load limits
# A frozen register that repair upsized in top-eco-30 keeps its former size where the larger one has no room,
# and drives its new loads over the capacitance limit (u_validator/remainder_result[47]_reg/Q, 0.32 pF
# against 0.30 pF in build/eco/b5).
set overloaded {}
foreach name [overloaded_nets] {
  if {[[sta::sta_to_db_net [get_nets $name]] getSigType] ne "CLOCK"} {
    lappend overloaded $name
  }
}
buffer_drivers $overloaded sg13g2_buf_4 eco_timing

# Size the failing paths' cells up, with a margin, each frozen one only as far as its place allows
# Buffer removal crashed in repair (signal 11, top-eco-21).
repair_setup_keeping_frozen $state -setup_margin 0.05 -skip_buffering -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
report_worst_slack -max -digits 3
report_tns -digits 3

# Registers still under the margin get a later clock of their own, where their launch allows it
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $skew_margin] {
  set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {![llength $cells]} {
    continue
  }
  set inst [sta::sta_to_db_inst [lindex $cells 0]]
  if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE" && $inst ni $endpoints} {
    lappend endpoints $inst
  }
}
puts "eco: [llength $endpoints] registers under the margin after sizing"
delay_capture $endpoints $skew_margin $clock_master
report_worst_slack -max -digits 3
report_tns -digits 3

# Hold, with scan enable free, after the skew moved the fold's and the decision's clocks
repair_timing -hold -hold_margin 0.03 -setup_margin 0.03
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the new and resized cells around the frozen ones and route their nets again
legalize_keeping_frozen $state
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
report_changes $state

# List the cells that this stage resized, for the frozen check's exceptions
# scripts/eco_frozen_except.py keeps those of the frozen top.
lassign $state state_nets state_insts
set handle [open $build/reports/${target}_resized.txt w]
dict for {name place} $state_insts {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne [lindex $place 0]} {
    puts $handle $name
  }
}
close $handle

write_db $build/$target.odb

# Extract the repaired block and judge it, after the database is written
# Extraction reorders the wires, and the detailed router reads some reordered wires back as diagonal
# segments and stops with DRT-1010, so no routing may follow extraction in a session.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$target.spef
foreach corner $timing_corners {
  read_extracted_parasitics $build $corner $target
}
report_checks -path_delay max -group_path_count 10 -digits 3 > $build/reports/$target.setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $build/reports/$target.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/$target.drv.txt
set ::port_skew_limit 0.4
set ::port_skew_left_out {test_se test_mode rst_core_n ahb_hresetn}
set misses [report_misses 0.135]
puts "eco: $misses misses left"
