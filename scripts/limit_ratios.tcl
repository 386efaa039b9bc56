# Worst capacitance and slew of any pin against its limit, on the inputs of one sign-off timing run
#
# RUN is a sign-off output folder (build/signoff/NAME), MODE and CORNER name one of its timing runs. The
# session reads what that run read: the database, the Liberty views and the extraction named in its
# sta.tcl, and its applied constraints (effective.sdc). It lists every pin from report_check_types without
# -violators, whose slack test takes an overshoot under 1e-15 in SI units (1 fF) as met, and prints the
# worst ratio of each kind with its pin. It fails on a missing file, an unread line or an empty list.
# Usage: RUN=build/signoff/hutt_bd_eco MODE=func CORNER=slow_1p08V_125C openroad -no_init -exit scripts/limit_ratios.tcl
foreach name {RUN MODE CORNER} {
  if {![info exists ::env($name)]} {
    error "limit_ratios: $name is not set"
  }
}
set folder $::env(RUN)/timing/$::env(MODE)/$::env(CORNER)
foreach file [list $folder/sta.tcl $folder/effective.sdc] {
  if {![file exists $file]} {
    error "limit_ratios: $file is missing"
  }
}

# Take the run's inputs from its script
namespace eval ::so {}
set handle [open $folder/sta.tcl]
set script [read $handle]
close $handle
foreach key {odb libs spef} {
  if {![regexp -line "^set ::so::$key .*\$" $script line]} {
    error "limit_ratios: $folder/sta.tcl sets no ::so::$key"
  }
  eval $line
}
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
if {$::so::spef eq ""} {
  error "limit_ratios: the run read no extraction"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
# The applied constraints are written in these units (sign-off sets them ahead of writing)
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $folder/effective.sdc

sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_count 100000000 -no_line_splits -digits 6
set text [sta::redirect_string_end]
set kind ""
set worst {}
set counts {slew 0 capacitance 0}
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq "" || [string match Pin* $line] || [string match ---* $line]} {
    continue
  }
  if {$line eq "max slew"} {
    set kind slew
    continue
  }
  if {$line eq "max capacitance"} {
    set kind capacitance
    continue
  }
  if {$kind eq "" || ![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((MET|VIOLATED)\)$} $line \
      -> pin limit value slack]} {
    error "limit_ratios: unread line: $line"
  }
  if {$limit <= 0} {
    error "limit_ratios: $pin has a $kind limit of $limit"
  }
  dict incr counts $kind
  set ratio [expr {$value / $limit}]
  if {![dict exists $worst $kind] || $ratio > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $ratio $pin $value $limit]
  }
}
foreach kind {capacitance slew} {
  if {[dict get $counts $kind] == 0} {
    error "limit_ratios: no $kind check listed"
  }
  lassign [dict get $worst $kind] ratio pin value limit
  puts [format "limit_ratios: %s %s %s: worst %s %.3f%% at %s (%.6f of %.6f), %d pins" [file tail $::env(RUN)] \
    $::env(MODE) $::env(CORNER) $kind [expr {100 * $ratio}] $pin $value $limit [dict get $counts $kind]]
}
