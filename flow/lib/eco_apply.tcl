# Netlist patch edits

set eco_counts [dict create nets 0 cells 0 connections 0 disconnections 0 ports 0 removed 0 nets_destroyed 0]

proc eco_block {} {
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "eco: no block is loaded"
  }
  return $block
}

proc eco_count {key} {
  dict incr ::eco_counts $key
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc eco_find_iterm {inst_name pin} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: instance $inst_name has no pin $pin"
  }
  return $iterm
}

# Destroy a net that the edits left without any pin or port
proc eco_drop_empty_net {net} {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    eco_count nets_destroyed
  }
}

proc eco_add_net {name} {
  set block [eco_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
  eco_count nets
}

proc eco_add_cell {name master_name} {
  set block [eco_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  odb::dbInst_create $block $master $name
  eco_count cells
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_find_iterm $inst_name $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  $iterm disconnect
  eco_count disconnections
}

# Refuse a pin that is still on another net, so that a missing disconnect shows up
proc eco_connect {inst_name pin net_name} {
  set iterm [eco_find_iterm $inst_name $pin]
  set net [eco_find_net $net_name]
  set current [$iterm getNet]
  if {$current ne "NULL"} {
    if {[$current getName] eq $net_name} {
      return
    }
    error "eco: $inst_name/$pin is still on [$current getName]"
  }
  $iterm connect $net
  eco_count connections
}

proc eco_connect_port {port net_name} {
  set bterm [[eco_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  set net [eco_find_net $net_name]
  set current [$bterm getNet]
  if {$current ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  if {$current ne "NULL"} {
    eco_drop_empty_net $current
  }
  eco_count ports
}

proc eco_remove_cell {name} {
  set inst [eco_find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    eco_drop_empty_net $net
  }
  eco_count removed
}

proc eco_summary {} {
  dict with ::eco_counts {
    puts "eco: $nets nets and $cells cells added, $disconnections pins disconnected, $connections connected"
    puts "eco: $ports ports moved, $removed cells removed, $nets_destroyed empty nets destroyed"
  }
}
