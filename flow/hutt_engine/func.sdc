# Engine constraints, functional mode

# Core clock
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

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

# Engine budget, 4.5 ns of the 7.25 ns on the top's side of every pin
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_se test_mode}} {
    lappend inputs $port
  }
}
set_input_delay {*}$outside -max 4.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
