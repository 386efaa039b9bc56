include = ["signoff/hutt_engine_lp.limits.toml", "signoff/cell_views.toml"]
name = "hutt_engine_lp"
design = "designs/hutt_engine_lp.json"

[files]
synth = "build/hutt_engine_lp/1_synth.v"
odb = "build/hutt_engine_lp/6_final.odb"
gds = "build/hutt_engine_lp/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/hutt_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hutt_engine/shift.sdc"]

# Engine budgets, derived in the specification (Engine budgets) for all four placements
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan data at a quarter of the shift period, and the engine budgets on every other pin in shift too
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after global placement"

# The project's own power target, from the breakdown of the released engine (runs, lp-breakdown-1): 19.6%
# below release 1.1's 42.28 mW, with 2.3 mW of the estimated saving held back
[[goal]]
figure = "power_mw"
max = 34.0
