include = ["signoff/hutt_bd.limits.toml", "signoff/hutt_bd_mend_frozen.toml", "signoff/cell_views.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mend/hutt_bd/1_synth.v"
odb = "build/mend/hutt_bd/6_final.odb"
gds = "build/mend/hutt_bd/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "hutt_engine"
lef = "build/hutt_engine/hutt_engine.lef"
gds = "build/hutt_engine/6_final.gds"
report = "build/signoff/hutt_engine/report.json"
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
from = ["u_regs.copy_request_reg", "u_regs.settings_acknowledge_reg", "u_regs.settings_request_reg", "u_report.reports_count[15]_reg", "u_report.reports_gray[*]_reg", "u_report.subframes_count[15]_reg", "u_report.subframes_gray[*]_reg"]
reason = "settings request and acknowledge, the core's copy request, and the Gray-coded report and subframe counts (synthesis shares each count's top bit with its Gray code), each into a two-stage synchronizer"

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

# Unchanged against release 1.2's routed top but for the register block mend
[frozen]
start = "build/hutt_bd/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the register block mend removes the gates of the copy start that its patch replaces and adds its register on an existing clock leaf; the exceptions, in signoff/hutt_bd_mend_frozen.toml, are generated from the build"

# The committed exceptions are the ones that the build generates
[[rebuilt]]
committed = "signoff/hutt_bd_mend_frozen.toml"
built = "build/mend/hutt_bd/frozen_except.toml"

# Targets of the mend: one register and the gates of its enable, with no released cell moved
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
