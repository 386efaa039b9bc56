# Top settings

set design hutt_bd
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]

# Synthesis
set rtl_files [lsort [glob $rtl_dir/*.sv]]
set blackbox_modules {hutt_engine}
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
set rtl_srams [concat $srams RM_IHPSG13_2P_256x32_c2_bm_bist]
set blocks {hutt_engine}
set clock_period_ps 7500

# Floorplan
set die_width 4312.0
set die_height 2536.0
set core_margin 17.64
set macro_halo 12.0
set macro_orients {R0 MX}
set channel_width 48.0
set sram_pair_gap 120.0
set sram_column_gap 60.0
set capture_region {240.0 200.0}
set port_region_height 60.0
set pin_pitch 1.92
set side_pin_pitch 2.52
set pin_sides {llr_*:west cap_in_*:west cap_out_*:east rpt_*:north *:south}
set max_utilization 0.65

# Routing
set min_route_layer Metal2
set max_route_layer TopMetal1
set supply_pin_layer TopMetal2
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 60.0
set strap_offset 20.0

# Setup margin of the repair on global routes, which covers the detours of detailed routing
set route_setup_margin 0.25

# Held-back share of each layer's tracks at global routing, which keeps Metal2 free enough for pin access
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Scan
set scan_chains {clk_core {count 10 first_bit 24} clk_fabric {count 2 first_bit 34}}
set scan_max_length 600

# Placement
set place_density 0.60
set setup_margin 0.1
