include = ["signoff/hutt_engine.limits.toml", "signoff/cell_views.toml"]
name = "hutt_engine_eco"
design = "designs/hutt_engine_eco.json"

[files]
synth = "build/eco/hutt_engine/1_synth.v"
odb = "build/eco/hutt_engine/6_final.odb"
gds = "build/eco/hutt_engine/6_final.gds"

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

# Unchanged against the frozen routed engine: ports, pins, outline, placement and clock tree
[frozen]
start = "build/hutt_engine/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The tie cell that held res_data[47] at 0 is removed (placement). The seven registers of the late change
# join the clock tree as new sinks on existing leaves (clock_tree): the format01a flag through the candidate
# register, the two queue entries and the two slot descriptors, the first decoded bit, and result bit 47.
except = ["_36721_", "cand_data_q[19]_reg", "u_ctrl.queue[0][19]_reg", "u_ctrl.queue[1][19]_reg",
  "u_ctrl.slot_descriptor[0][19]_reg", "u_ctrl.slot_descriptor[1][19]_reg", "u_decoder.first_bit_reg",
  "u_ctrl.res_data[47]_reg"]
reason = "the late change removes the tie cell of res_data[47] and adds seven registers on existing clock leaves"

# Targets of the ECO: a small patch that moves no frozen cell
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
