# Reset trees

source flow/lib/kit.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/procs.tcl
source flow/lib/late_procs.tcl
source flow/hutt_engine_lp/tree_procs.tcl
source flow/hutt_bd2/reset_procs.tcl
set build $::env(BUILD)

# Read the placed registers
read_db $build/3_1_global.odb
set block [ord::get_db_block]

# Stand each engine's release register under its engine's reset pin
place_release_registers

# Build the fabric reset's tree from its pin and the core reset's from its test-mode bypass
set port_net [[$block findBTerm ahb_hresetn] getNet]
build_reset_net $port_net fabric_reset

# The core's synchroniser of the fabric reset reads the port too: hang it behind the trunk buffer, so that the
# port meets that buffer alone, as sign-off's electrical rule for ports wants
set trunk [find_instance fabric_reset_trunk]
set trunk_net [[$trunk findITerm X] getNet]
$port_net setDoNotTouch 0
$trunk_net setDoNotTouch 0
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $trunk && [$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
    puts "reset: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from ahb_hresetn behind fabric_reset_trunk"
  }
}
if {[llength [$port_net getITerms]] != 1} {
  error "reset: ahb_hresetn still meets [llength [$port_net getITerms]] pins"
}
$port_net setDoNotTouch 1
$trunk_net setDoNotTouch 1
set core [$block findNet core_rst_n]
if {$core eq "NULL"} {
  error "reset: no net core_rst_n"
}
build_reset_net $core core_reset

# Give each engine's reset net its least delay
build_engine_reset_nets [engine_reset_hold [engine_views]/hutt_engine_fast.lib]

write_db $build/3_1_global.odb
save_layout_image $build/reports/3_1_reset.png
