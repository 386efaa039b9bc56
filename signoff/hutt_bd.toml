include = "signoff/hutt_bd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hutt_bd/1_synth.v"
odb = "build/hutt_bd/6_final.odb"
gds = "build/hutt_bd/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hutt_engine"
lef = "build/hutt_engine/hutt_engine.lef"
gds = "build/hutt_engine/6_final.gds"
lib = { slow = "build/hutt_engine/hutt_engine_slow.lib", typical = "build/hutt_engine/hutt_engine_typ.lib", fast = "build/hutt_engine/hutt_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/hutt_bd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hutt_bd/shift.sdc"]

# The neighbours' budgets hold in scan shift too, where both clocks run at 25 MHz
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cap_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan pins in functional mode, which the tester holds static, so the engines' chain ends get the wire's time
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The core reset in shift, where test mode takes it straight from the pin, driven like scan data
[[timing.port]]
name = "rst_core_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and chains are inserted by the flow after global placement"

[[allow]]
what = "constant_output"
names = ["rpt_tdata[43]", "rpt_tdata[44]"]
reason = "the report bits for antenna port 1 and for both masks are placed now for the late change, which sets them"
