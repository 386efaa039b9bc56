# Top floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set layers_below_top_supply {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Find the engines
set engines {}
foreach index {0 1 2 3} {
  lappend engines [find_instance u_engine_$index]
}
set engine_width [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getHeight]]

# Stand the engines in a row along the north edge
set row_width [expr {4 * $engine_width + 3 * $channel_width}]
set engine_left [snap [expr {($die_width - $row_width) / 2}] 0.48]
set engine_y [snap [expr {$core_top - $engine_height}] $row_height]
set engine_x {}
foreach engine $engines {
  set x [snap [expr {$engine_left + [llength $engine_x] * ($engine_width + $channel_width)}] 0.48]
  place_macro -macro_name [$engine getName] -location [list $x $engine_y] -orientation R0
  lappend engine_x $x
}

# Keep the channels between the engines free of cells
# The outer channels are closed to routing as well. The middle one stays open, because the
# report stream climbs through it to its pins on the north edge.
for {set index 0} {$index < 3} {incr index} {
  set left [ord::microns_to_dbu [expr {[lindex $engine_x $index] + $engine_width}]]
  set right [ord::microns_to_dbu [lindex $engine_x $index+1]]
  set bottom [ord::microns_to_dbu [expr {$engine_y - $macro_halo}]]
  set top [[$block getDieArea] yMax]
  odb::dbBlockage_create $block $left $bottom $right $top
  if {$index != 1} {
    foreach layer $layers_below_top_supply {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    }
  }
}
set middle_channel [expr {[lindex $engine_x 1] + $engine_width + $channel_width / 2}]

# Pair the soft-buffer memories face to face in the middle of the strip
# Bank 0 sits above with its pins down and bank 1 below with its pins up, so that the fetch
# network, scheduler and validator lie between the pin edges.
set sample [find_instance *u_soft_buffer/u_bank_0_sram_0/u_macro]
set sram_width [ord::dbu_to_microns [[$sample getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sample getMaster] getHeight]]
set strip_top [expr {$engine_y - $macro_halo}]
set pairs_width [expr {4 * $sram_width + 3 * $sram_column_gap}]
set pairs_height [expr {2 * $sram_height + $sram_pair_gap}]
set pairs_left [snap [expr {($die_width - $pairs_width) / 2}] 0.48]
set lower_y [snap [expr {($core_bottom + $strip_top - $pairs_height) / 2}] $row_height]
set upper_y [snap [expr {$lower_y + $sram_height + $sram_pair_gap}] $row_height]
for {set index 0} {$index < 4} {incr index} {
  set x [snap [expr {$pairs_left + $index * ($sram_width + $sram_column_gap)}] 0.48]
  set upper [find_instance *u_soft_buffer/u_bank_0_sram_$index/u_macro]
  set lower [find_instance *u_soft_buffer/u_bank_1_sram_$index/u_macro]
  place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0
  place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX
}

# Keep cells clear of the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Hold each engine's port registers under its pins
foreach engine $engines x $engine_x index {0 1 2 3} {
  confine engine_port_$index *u_engine_port_$index/* [list $x [expr {$strip_top - $port_region_height}] \
    [expr {$x + $engine_width}] $strip_top]
}

# Place the capture stages a third and two thirds along the strip, level with their pins
set capture_y [expr {($core_bottom + $lower_y) / 2}]
lassign $capture_region region_width region_height
foreach stage {stage1 stage2} fraction {0.333 0.667} {
  set x [expr {$die_width * $fraction}]
  confine capture_$stage *u_capture_pipe/$stage* [list [expr {$x - $region_width / 2}] \
    [expr {$capture_y - $region_height / 2}] [expr {$x + $region_width / 2}] [expr {$capture_y + $region_height / 2}]]
}

# Place the pins
set capture_pins [port_bits {cap_in_valid cap_in_tag cap_in_data}]
set stream_pins [port_bits {llr_valid llr_ready llr_data llr_last llr_subframe}]
set west_pins [concat $capture_pins $stream_pins]
place_pin_row $west_pins west [expr {$capture_y - $side_pin_pitch * [llength $capture_pins] / 2}] \
  $side_pin_pitch {Metal3 Metal5}
set east_pins [port_bits {cap_out_valid cap_out_tag cap_out_data}]
place_pin_row $east_pins east [expr {$capture_y - $side_pin_pitch * [llength $east_pins] / 2}] \
  $side_pin_pitch {Metal3 Metal5}
set report_pins [port_bits {rpt_tvalid rpt_tready rpt_tlast rpt_tdata}]
place_pin_row $report_pins north [expr {$middle_channel - 0.48 * [llength $report_pins] / 2}] 0.48 {Metal2 Metal4}
set middle [snap [expr {$die_width / 2}] 0.48]
set west_south_pins [port_bits {ahb_hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata \
  ahb_hready ahb_hrdata ahb_hreadyout ahb_hresp clk_fabric}]
set east_south_pins [port_bits {rst_core_n test_mode test_se scan_in scan_out}]
place_pin_row $west_south_pins south [expr {$middle - $pin_pitch * [llength $west_south_pins]}] $pin_pitch Metal2
place_pin_row clk_core south $middle $pin_pitch Metal2
place_pin_row $east_south_pins south [expr {$middle + $pin_pitch}] $pin_pitch Metal2

# Hold the fabric reset's core synchronizer beside its pin
# Its bound of one core period counts from the pin's fabric budget and the fabric clock's mean
# arrival, which leave well under a nanosecond for the wire once the tree is built.
set reset_x [ord::dbu_to_microns [[[$block findBTerm ahb_hresetn] getBBox] xCenter]]
confine fabric_reset_sync *u_regs/u_fabric_reset_sync/* [list [expr {$reset_x - 20}] $core_bottom \
  [expr {$reset_x + 20}] [expr {$core_bottom + 8 * $row_height}]]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with TopMetal2 straps over everything as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $supply_pin_layer]

# Join the engines' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name engines -macro -voltage_domains CORE -orient R0 -cells hutt_engine
add_pdn_connect -grid engines -layers [list TopMetal1 $supply_pin_layer]

# Cross the memories' Metal4 supply pins with Metal5 straps, as in the engine
define_pdn_grid -name memories -macro -voltage_domains CORE -orient {R0 MX} -cells $srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
