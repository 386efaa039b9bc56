# Engine settings

set design hutt_engine
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# Synthesis
set rtl_files [list $rtl_dir/hutt_engine.sv {*}[lsort [glob -nocomplain $rtl_dir/eng_*.sv]] \
  $rtl_dir/hutt_sram_2p.sv $rtl_dir/hutt_clock_gate.sv]
set blackbox_modules {}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
set rtl_srams $srams
set blocks {}
set clock_period_ps 7500

# Floorplan
set die_width 1030.0
set die_height [expr {$die_width * 1.3}]
set core_margin 17.64
set macro_halo 12.0
set macro_edge_gap 10.0
set south_band 300.0
set pin_layer Metal2
set pin_pitch 1.92
set pin_sides {*:south}
set macro_orients {R0 MX}
set max_utilization 0.65

# Outline sized at RTL freeze for 48% of the core at placement
set target_utilization 0.48

# Routing
set min_route_layer Metal2
set max_route_layer Metal5
set supply_pin_layer TopMetal1
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 60.0
set strap_offset 20.0

# Setup margin of the repair on global routes, which covers the detours of detailed routing
set route_setup_margin 0.25

# Held-back share of each layer's tracks at global routing, which keeps Metal2 free enough for pin access
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chains {clk_core {count 6 first_bit 0}}
set scan_max_length 600

# Placement
set place_density 0.60
set setup_margin 0.1
