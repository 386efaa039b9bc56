# Top constraints, scan shift
# Objects are named by globs of the flat netlist's names, which OpenSTA and OpenROAD resolve alike, and never
# by a regular expression, which OpenSTA matches against the escaped names of a netlist that it reads.

# Both clocks at the shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# Mode
# Hold scan enable and test mode high, so that every flop shifts, the core reset comes straight from
# its pin and the memories stay disabled.
set_case_analysis 1 [get_ports test_se]
set_case_analysis 1 [get_ports test_mode]

# Variation and electrical limits
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# Port drive and load
# Leave the driving cell out while timing views are written, because the view would count it into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Scan chains, a quarter of the shift period, each on the clock of its registers
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 10.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 10.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 10.0 [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[34] scan_in[35]}]
set_output_delay {*}$fabric -max 10.0 [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[34] scan_out[35]}]

# Core reset, driven by the tester on the core clock while test mode passes it to every core register
set_input_delay {*}$core -max 10.0 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]

# Other ports, the functional budgets
set_input_delay {*}$core -max 3.4 [get_ports {llr_valid llr_data* llr_last llr_subframe*}]
set_input_delay {*}$core -min 0.0 [get_ports {llr_valid llr_data* llr_last llr_subframe*}]
set_output_delay {*}$core -max 3.4 [get_ports llr_ready]
set_output_delay {*}$core -min 0.0 [get_ports llr_ready]
set_input_delay {*}$core -max 4.1 [get_ports rpt_tready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$core -max 4.1 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_input_delay {*}$core -max 3.0 [get_ports cap_in_*]
set_input_delay {*}$core -min 0.0 [get_ports cap_in_*]
set_output_delay {*}$core -max 3.0 [get_ports cap_out_*]
set_output_delay {*}$core -min 0.0 [get_ports cap_out_*]
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 5.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Crossings
# Chains hold one clock each, so no shift path crosses. The functional crossings keep their bound of
# one core period and lose their hold check, as in the functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_pins u_regs/u_fabric_reset_sync/stage1*/D]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_pins u_regs/u_fabric_reset_sync/stage1*/D]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_pins u_regs/u_request_sync/stage1*/D]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins u_regs/u_request_sync/stage1*/D]

# The settings bus is held stable by the handshake, as in functional mode.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_regs/settings_bus*] -to [get_cells {u_regs/settings[*]_reg}]
set_false_path -hold -from [get_cells u_regs/settings_bus*] -to [get_cells {u_regs/settings[*]_reg}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs/u_acknowledge_sync/stage1*/D u_regs/u_copy_request_sync/stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs/u_acknowledge_sync/stage1*/D u_regs/u_copy_request_sync/stage1*/D}]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs/*u_subframes_sync/stage1*/D u_regs/*u_reports_sync/stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs/*u_subframes_sync/stage1*/D u_regs/*u_reports_sync/stage1*/D}]
