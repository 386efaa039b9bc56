# IHP SG13G2 kit views

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Corners
set corners {slow fast typ}
set cell_lib(slow) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_suffix(slow) slow_1p08V_125C
set sram_suffix(fast) fast_1p32V_m55C
set sram_suffix(typ) typ_1p20V_25C

# Cells kept out of synthesis and repair
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1

# Scan equivalents of the plain flops
set scan_master(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_master(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_master(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_master(sg13g2_dfrbp_2) sg13g2_sdfrbp_2

# Return the LEF and the Liberty of a memory macro
proc sram_lef {name} {
  return $::kit_root/sg13g2_sram/lef/$name.lef
}

proc sram_lib {name corner} {
  return $::kit_root/sg13g2_sram/lib/${name}_$::sram_suffix($corner).lib
}

# Diode and fill
# The kit's decap cells break Metal1 spacing beside some cells, so the rows get plain fill.
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction rules and layer map
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set cell_gds $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds

proc sram_gds {name} {
  return $::kit_root/sg13g2_sram/gds/$name.gds
}
