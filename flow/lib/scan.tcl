# Scan insertion

# Swap every flop for its scan equivalent, with the scan enable on a port
proc scan_replace_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists ::scan_master($name)]} {
      continue
    }
    # Rebuild the instance, because the scan master has more pins than swapMaster allows
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $::scan_master($name)] $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced"
}

# Return the clock port that reaches a clock pin through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master eq $::clock_gate_cell} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Order flops along a serpentine of horizontal bands
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch the scan flops of each clock into chains by location
proc scan_stitch_chains {chains max_length} {
  set block [ord::get_db_block]
  set band [expr {4 * 3780}]

  # Sort flops by clock
  set by_clock {}
  foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL"} {
      continue
    }
    dict lappend by_clock [clock_source [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $by_clock] {
    if {![dict exists $chains $clock]} {
      error "scan: [llength [dict get $by_clock $clock]] flops on clock '$clock' belong to no chain"
    }
  }

  dict for {clock setting} $chains {
    set count [dict get $setting count]
    set first_bit [dict get $setting first_bit]
    set flops [serpentine [dict get $by_clock $clock] $band]
    set total [llength $flops]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $max_length} {
      error "scan: $total flops on $clock need chains of $length, over $max_length"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

      # Keep the first stage of a synchronizer off the chain's end
      set last [expr {[llength $members] - 1}]
      while {$last > 0 && [string match *stage1* [[lindex $members $last] getName]]} {
        set members [lreplace $members $last-1 $last [lindex $members $last] [lindex $members $last-1]]
        incr last -1
      }

      set bit [expr {$first_bit + $chain}]
      set port [$block findBTerm "scan_in\[$bit\]"]
      set previous [$port getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
        $port connect $previous
      }
      foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
      }
      detach_output "scan_out\[$bit\]"
      [$block findBTerm "scan_out\[$bit\]"] connect $previous
      puts "scan: chain $bit on $clock, [llength $members] flops"
    }
  }
}

# Free an output port from the tie cell that held it
proc detach_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {!$loads} {
    foreach inst $ties {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
