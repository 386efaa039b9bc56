include = ["signoff/hutt_bd2.limits.toml", "signoff/cell_views.toml"]
name = "hutt_bd2"
design = "designs/hutt_bd2.json"
patience = 4

[files]
synth = "build/bd2/hutt_bd2/mend/1_synth.v"
odb = "build/bd2/hutt_bd2/6_final.odb"
gds = "build/bd2/hutt_bd2/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hutt_engine"
lef = "build/hutt_engine_lp/hutt_engine.lef"
gds = "build/hutt_engine_lp/6_final.gds"
report = "build/signoff/hutt_engine_lp/report.json"
lib = { slow = "build/hutt_engine_lp/hutt_engine_slow.lib", typical = "build/hutt_engine_lp/hutt_engine_typ.lib", fast = "build/hutt_engine_lp/hutt_engine_fast.lib" }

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
names = ["ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 25, and reserved bits read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[15]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are served alike and BUSY as IDLE, so only HTRANS[1] counts; no register has a field at bit 15 or above bit 25"

# Clock-domain crossings of the register block
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.copy_request_reg", "u_regs.settings_acknowledge_reg", "u_regs.settings_request_reg", "u_report.reports_gray[*]_reg", "u_report.subframes_gray[*]_reg"]
reason = "settings request and acknowledge, the core's copy request, and the Gray-coded report and subframe counts, each into a two-stage synchronizer (the second base's synthesis keeps each count's top bit apart from its Gray code)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ahb_hresetn"]
to = ["u_regs.u_fabric_reset_sync.stage1_reg"]
reason = "the fabric reset enters the core through a two-stage synchronizer that invalidates the core's settings copy"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_reg"]
reason = "the core reset is asserted and released through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.settings_bus[*]_reg"]
to = ["u_regs.settings[*]_reg"]
reason = "the settings bus loads only when a copy starts, with the request, and no copy starts during a fabric reset or on the first fabric edge after it, so the bus is held stable from the request until the acknowledge through a fabric reset too; the core copy loads it only after the synchronized request"
