# Synthesis

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD)
file mkdir $build/reports

# Read the cell and macro views as black boxes
yosys read_liberty -lib $cell_lib(slow)
foreach name $rtl_srams {
  yosys read_liberty -lib [sram_lib $name slow]
}

# Elaborate the RTL
set slang_options {}
foreach name $blackbox_modules {
  lappend slang_options --blackboxed-module $name
}
yosys read_slang --keep-hierarchy --top $design {*}$slang_options {*}$rtl_files
yosys hierarchy -check -top $design

# Flatten with the instance path kept in every name
yosys proc
yosys flatten -separator /
yosys synth -top $design -noabc

# Name every flop after the register it holds, before mapping merges the names of its net
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops and logic at the slow corner
set dont_use_options {}
foreach cell $dont_use_cells {
  lappend dont_use_options -dont_use $cell
}
yosys dfflibmap -liberty $cell_lib(slow) {*}$dont_use_options
yosys opt -undriven

# Map the logic for the clock period, with the drive and load of the ports
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.02"
close $handle
yosys abc -liberty $cell_lib(slow) -D $clock_period_ps -constr $constraints {*}$dont_use_options
yosys opt_clean -purge

# Tie constants
yosys setundef -zero
yosys hilomap -hicell {*}$tie_high -locell {*}$tie_low
yosys opt_clean -purge
yosys check -assert

# Report cells
yosys tee -q -o $build/reports/1_synth_cells.txt stat -liberty $cell_lib(slow)
yosys tee -q -o $build/reports/1_synth_logic.txt select -count \
  t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d
yosys tee -q -o $build/reports/1_synth_all.txt select -count t:*

yosys write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Drop the parameters of black-box instances, which the timer's netlist reader refuses
set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle
foreach name $blackbox_modules {
  regsub -all "\n  $name #\\(\n(    \[^\n\]*\n)*  \\)" $netlist "\n  $name" netlist
}
set handle [open $build/1_synth.v w]
puts -nonewline $handle $netlist
close $handle
