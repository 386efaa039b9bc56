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
lef = "build/hutt_engine/views/hutt_engine.lef"
gds = "build/hutt_engine/6_final.gds"
lib = { slow = "build/hutt_engine/views/hutt_engine_slow.lib", typical = "build/hutt_engine/views/hutt_engine_typ.lib", fast = "build/hutt_engine/views/hutt_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["flow/hutt_bd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hutt_bd/shift.sdc"]

[[inserted]]
hold = { test_se = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops and chains are inserted by the flow after global placement"

[[allow]]
what = "constant_output"
names = ["rpt_tdata[43]", "rpt_tdata[44]"]
reason = "the report bits for antenna port 1 and for both masks are placed now for the late change, which sets them"
