# Engine floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# Find the memories
set survivor_low [find_instance *u_decoder/u_survivor_low/u_macro]
set survivor_high [find_instance *u_decoder/u_survivor_high/u_macro]
set candidate_buffer [find_instance *u_candidate_buffer/u_macro]
set memory_width [ord::dbu_to_microns [[$survivor_low getMaster] getWidth]]
set memory_height [ord::dbu_to_microns [[$survivor_low getMaster] getHeight]]

# Stack the memories in the middle of the core
# The low survivor memory sits at the top edge with its pins down, and the high one faces it
# across the add-compare-select array. The candidate buffer stands back to back with the high
# survivor memory and faces the branch-metric and dematch logic along the south edge.
set x [snap [expr {($core_left + $core_right - $memory_width) / 2}] 0.48]
set low_y [snap [expr {$core_top - $macro_edge_gap - $memory_height}] $row_height]
set buffer_y [snap [expr {$core_bottom + $south_band}] $row_height]
set high_y [snap [expr {$buffer_y + $memory_height + 2 * $macro_halo + $row_height}] $row_height]
place_macro -macro_name [$survivor_low getName] -location [list $x $low_y] -orientation R0
place_macro -macro_name [$survivor_high getName] -location [list $x $high_y] -orientation MX
place_macro -macro_name [$candidate_buffer getName] -location [list $x $buffer_y] -orientation R0

# Keep cells clear of the memories
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins about the middle of the south edge
set middle [snap [expr {([ord::dbu_to_microns [[$block getDieArea] dx]]) / 2}] 0.48]
set west_pins [port_bits {res_ready res_data res_valid cand_ready cand_data cand_valid}]
set east_pins [port_bits {fetch_req_valid fetch_req_addr fetch_req_ready fetch_rsp_valid fetch_rsp_data \
  rst_core_n test_mode test_se scan_in scan_out}]
place_pin_row $west_pins south [expr {$middle - $pin_pitch * [llength $west_pins]}] $pin_pitch $pin_layer
place_pin_row clk_core south $middle $pin_pitch $pin_layer
place_pin_row $east_pins south [expr {$middle + $pin_pitch}] $pin_pitch $pin_layer

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, whose TopMetal1 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Cross the memories' Metal4 supply pins with Metal5 straps
# The straps are close enough that both supply bands, VDD! below and VDDARRAY! above, get several.
define_pdn_grid -name memories -macro -voltage_domains CORE -orient {R0 MX} -cells $srams \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -spacing 4.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers [list Metal5 $supply_pin_layer]
