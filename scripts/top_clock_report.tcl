# Clock report of a routed subsystem
#
# Reads the database ODB at one CORNER (slow, fast or typ) with its nominal extraction SPEF, scaled as
# sign-off scales it, the engine's timing view from ENGINE (a folder holding hutt_engine_CORNER.lib and the
# engine's own clock report reports/6_clock_revision_CORNER.txt) and the functional constraints SDC, and
# writes OUT: for clk_core and clk_fabric the mean arrival at the top's registers (sign-off's definition,
# memories and engines left out) and at the registers on port paths, the spread, the soft-buffer memory
# clock pins, each engine's clock pin with the engine's own insertion added, and the worst clock-pin slew.
# With REFERENCE, the report of another database at the same corner, it fails when a mean differs from that
# one's by over LIMIT (0.05 ns). With CHECK=1 it fails when the clk_core spread over registers and memory
# clock pins exceeds SPREAD (0.35 ns) or an engine's arrival lies over BALANCE (0.10 ns) from the register mean.
# Usage: ODB=build/bd2/hutt_bd2/6_final.odb SPEF=build/bd2/hutt_bd2/6_final.spef CORNER=slow
#   ENGINE=build/hutt_engine_lp SDC=flow/hutt_bd2/func.sdc OUT=report.txt openroad -no_init -exit scripts/top_clock_report.tcl
foreach name {ODB SPEF CORNER ENGINE OUT} {
  if {![info exists ::env($name)]} {
    error "top_clock: $name is not set"
  }
}
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/hutt_bd2/func.sdc"}]
set engine_lib $::env(ENGINE)/hutt_engine_$corner.lib
set engine_report $::env(ENGINE)/reports/6_clock_revision_$corner.txt
foreach file [list $::env(ODB) $::env(SPEF) $sdc $engine_lib $engine_report] {
  if {![file exists $file]} {
    error "top_clock: $file is missing"
  }
}
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.05}]
set spread_limit [expr {[info exists ::env(SPREAD)] ? $::env(SPREAD) : 0.35}]
set balance_limit [expr {[info exists ::env(BALANCE)] ? $::env(BALANCE) : 0.10}]
source flow/lib/kit.tcl
source flow/hutt_bd2/setup.tcl
set out [open $::env(OUT).new w]

# Write a line to the report and to the log
proc note {line} {
  puts $::out $line
  puts "top_clock: $line"
}

# Read the engine's own insertion at this corner
set handle [open $engine_report]
set text [read $handle]
close $handle
if {![regexp -line {^registers: \d+, mean ([-0-9.]+) ns} $text -> engine_insertion]} {
  error "top_clock: $engine_report gives no register mean"
}

# Read the database, the corner's views and the scaled extraction
read_db $::env(ODB)
define_corners $corner
read_liberty -corner $corner $cell_lib($corner)
foreach name $srams {
  read_liberty -corner $corner [sram_lib $name $corner]
}
read_liberty -corner $corner $engine_lib
set scale [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
set handle [open $::env(SPEF)]
set text [read $handle]
close $handle
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  error "top_clock: $::env(SPEF) has no *C_UNIT 1 PF line"
}
set scaled [file rootname $::env(OUT)].spef
set handle [open $scaled w]
puts -nonewline $handle $text
close $handle
read_spef $scaled
set ::clock_tree_built 1
read_sdc $sdc

# Read the extraction again, because the port budgets timed the nets before the constraints set the port loads
read_spef $scaled
file delete $scaled
note "database $::env(ODB), corner $corner, extraction scaled by $scale, engine insertion $engine_insertion ns"

# Find the registers on port paths
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk_core clk_fabric test_se test_mode rst_core_n}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

# Take the register arrivals of each clock as sign-off does
set block [ord::get_db_block]
set means {}
set core_times {}
foreach clock {clk_core clk_fabric} {
  lassign [::clock_arrival::measure $clock] name pins clock_means
  if {![dict exists $clock_means $corner]} {
    error "top_clock: $clock reaches no register at $corner"
  }
  set values {}
  set port_values {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    lappend values $time
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      lappend port_values $time
    }
  }
  if {![llength $port_values]} {
    error "top_clock: no register of $clock lies on a port path"
  }
  set mean [sta::time_sta_ui [dict get $clock_means $corner]]
  set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  note [format "%s registers: %d, mean %.3f ns, from %.3f to %.3f ns, spread %.3f ns" $clock [llength $values] $mean \
    $first $last [expr {$last - $first}]]
  note [format "%s port registers: %d, mean %.3f ns, from %.3f to %.3f ns" $clock [llength $port_values] $port_mean \
    [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
  dict set means "$clock registers" $mean
  dict set means "$clock port registers" $port_mean
  if {$clock eq "clk_core"} {
    set core_times $values
    set core_mean $mean
  }
}

# Time the soft-buffer memory clock pins
set memory_times {}
foreach pin [get_pins -quiet */u_macro/A_CLK] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    error "top_clock: the clock does not reach [get_full_name $pin]"
  }
  set time [sta::time_sta_ui [dict get $times clk_core $corner]]
  lappend memory_times $time
  note [format "memory pin: %s at %.3f ns" [get_full_name $pin] $time]
}
if {[llength $memory_times] != 8} {
  error "top_clock: [llength $memory_times] memory clock pins found, not 8"
}
set all_times [concat $core_times $memory_times]
set first [tcl::mathfunc::min {*}$all_times]
set last [tcl::mathfunc::max {*}$all_times]
set spread [expr {$last - $first}]
note [format "clk_core registers and memory pins: %d, from %.3f to %.3f ns, spread %.3f ns" [llength $all_times] $first \
  $last $spread]

# Add each engine's own insertion to the arrival at its clock pin
set worst_balance 0
for {set index 0} {$index < 4} {incr index} {
  set pin [get_pins u_engine_$index/clk_core]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} {
    error "top_clock: the clock does not reach u_engine_$index/clk_core"
  }
  set time [sta::time_sta_ui [dict get $times clk_core $corner]]
  set registers [expr {$time + $engine_insertion}]
  set balance [expr {$registers - $core_mean}]
  set worst_balance [expr {max($worst_balance, abs($balance))}]
  note [format "engine: u_engine_%d clock pin at %.3f ns, registers at %.3f ns, %+.3f ns from the top's mean" $index $time \
    $registers $balance]
}

# Find the worst clock-pin slew of the top's registers
set worst_slew 0
set worst_pin ""
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
note [format "clock pin slew of the registers: worst %.1f ps at %s" [expr {1000 * $worst_slew}] $worst_pin]
close $out
file rename -force $::env(OUT).new $::env(OUT)

# Judge the tree
set faults {}
if {[info exists ::env(CHECK)] && $::env(CHECK)} {
  if {$spread > $spread_limit + 5e-4} {
    lappend faults [format "clk_core spread %.3f ns over %.2f ns" $spread $spread_limit]
  }
  if {$worst_balance > $balance_limit + 5e-4} {
    lappend faults [format "an engine %.3f ns from the register mean, over %.2f ns" $worst_balance $balance_limit]
  }
}

# Compare each mean with a reference report of the same corner
if {[info exists ::env(REFERENCE)]} {
  set handle [open $::env(REFERENCE)]
  set reference [read $handle]
  close $handle
  if {![regexp -line "^database .*, corner (\\S+), " $reference -> reference_corner] || $reference_corner ne $corner} {
    error "top_clock: $::env(REFERENCE) is no report of the $corner corner"
  }
  dict for {label value} $means {
    if {![regexp -line "^$label: \\d+, mean (\[-0-9.\]+) ns" $reference -> expected]} {
      error "top_clock: $::env(REFERENCE) gives no $label mean"
    }
    set difference [expr {$value - $expected}]
    set verdict [expr {abs($difference) <= $limit + 5e-4 ? "within" : "over"}]
    puts [format "top_clock: %s mean %.3f ns against %.3f ns, difference %+.3f ns, %s %.3f ns" $label $value $expected \
      $difference $verdict $limit]
    if {$verdict eq "over"} {
      lappend faults "$label mean off the reference's by more than $limit ns"
    }
  }
}
if {[llength $faults]} {
  error "top_clock: FAIL, [join $faults {, }]"
}
if {[info exists ::env(CHECK)] || [info exists ::env(REFERENCE)]} {
  puts "top_clock: PASS"
}
