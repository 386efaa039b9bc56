# Top constraints, functional mode
# Objects are named by globs of the flat netlist's names, which OpenSTA and OpenROAD resolve alike, and never
# by a regular expression, which OpenSTA matches against the escaped names of a netlist that it reads.

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Fabric clock
create_clock -name clk_fabric -period 10.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [get_clocks clk_fabric]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fabric]

# Mode
# Hold scan enable and test mode low, so that only the functional paths are timed.
set_case_analysis 0 [get_ports test_se]
set_case_analysis 0 [get_ports test_mode]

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

# LLR stream, west edge
set_input_delay {*}$core -max 3.4 [get_ports {llr_valid llr_data* llr_last llr_subframe*}]
set_input_delay {*}$core -min 0.0 [get_ports {llr_valid llr_data* llr_last llr_subframe*}]
set_output_delay {*}$core -max 3.4 [get_ports llr_ready]
set_output_delay {*}$core -min 0.0 [get_ports llr_ready]

# Report stream, north edge
set_input_delay {*}$core -max 4.1 [get_ports rpt_tready]
set_input_delay {*}$core -min 0.0 [get_ports rpt_tready]
set_output_delay {*}$core -max 4.1 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]

# Capture bus, west in and east out
set_input_delay {*}$core -max 3.0 [get_ports cap_in_*]
set_input_delay {*}$core -min 0.0 [get_ports cap_in_*]
set_output_delay {*}$core -max 3.0 [get_ports cap_out_*]
set_output_delay {*}$core -min 0.0 [get_ports cap_out_*]

# Register port, south edge
set_input_delay {*}$fabric -max 5.0 [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -min 0.0 [get_ports {ahb_hresetn ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]
set_output_delay {*}$fabric -max 5.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0.0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan ports, each on the clock of its chain
# The tester holds scan data static in functional mode, so give it 1 ns and leave the rest of the
# period to the wire between the south pins and the engines' chain ends.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 34} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max 1.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 1.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 1.0 [get_ports {scan_in[34] scan_in[35]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[34] scan_in[35]}]
set_output_delay {*}$fabric -max 1.0 [get_ports {scan_out[34] scan_out[35]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[34] scan_out[35]}]

# Core reset
# The pin is asynchronous and reaches only the first stage of the core reset synchronizer.
# It gets an arrival at the clock edge, so that its bound of one core period is timed.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_pins u_core_reset_sync/stage1*/D]
set_false_path -hold -from [get_ports rst_core_n]

# Crossings from the fabric clock into the core clock
# The fabric reset enters the core through its synchronizer. It is timed by recovery and removal in
# the fabric domain, and bounded by one core period on the way into the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports ahb_hresetn] -to [get_pins u_regs/u_fabric_reset_sync/stage1*/D]
set_false_path -hold -from [get_ports ahb_hresetn] -to [get_pins u_regs/u_fabric_reset_sync/stage1*/D]

# The settings request is synchronized by two stages in the core.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_pins u_regs/u_request_sync/stage1*/D]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_pins u_regs/u_request_sync/stage1*/D]

# The settings bus is held stable by the handshake from the request until the acknowledge, through a fabric
# reset too, so the core copy samples it only after the synchronized request. Bound its skew by one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_regs/settings_bus*] -to [get_cells {u_regs/settings[*]_reg}]
set_false_path -hold -from [get_cells u_regs/settings_bus*] -to [get_cells {u_regs/settings[*]_reg}]

# Crossings from the core clock into the fabric clock
# The acknowledge and the core's copy request are synchronized by two stages in the fabric domain.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs/u_acknowledge_sync/stage1*/D u_regs/u_copy_request_sync/stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs/u_acknowledge_sync/stage1*/D u_regs/u_copy_request_sync/stage1*/D}]

# The report and subframe counts cross Gray coded, one synchronizer on each bit, so only one bit
# changes in a fabric cycle. The bound keeps the bits' skew under one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_regs/*u_subframes_sync/stage1*/D u_regs/*u_reports_sync/stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_regs/*u_subframes_sync/stage1*/D u_regs/*u_reports_sync/stage1*/D}]
