{
  "top": "hutt_engine",
  "files": [
    "rtl/eng_acs.sv",
    "rtl/eng_acs_unit.sv",
    "rtl/eng_bmu.sv",
    "rtl/eng_crc.sv",
    "rtl_lp/eng_ctrl.sv",
    "rtl_lp/eng_decoder.sv",
    "rtl_lp/eng_dematch.sv",
    "rtl_lp/eng_divider.sv",
    "rtl_lp/eng_fetch_walk.sv",
    "rtl_lp/eng_reencode.sv",
    "rtl_lp/eng_traceback.sv",
    "rtl/hutt_clock_gate.sv",
    "rtl_lp/hutt_engine.sv",
    "rtl_lp/hutt_sram_2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hutt_engine_tb",
    "files": [
      "build/eco/src/tb/hutt_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/engine"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=lengths +then=short",
      "+test=edges +then=stray",
      "+test=noise",
      "+test=stream",
      "+test=workload",
      "+test=fetch +seed=1",
      "+test=fetch +seed=2",
      "+test=fetch +seed=3",
      "+test=results +seed=3",
      "+test=format0 +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hutt_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hutt_engine/setup.tcl",
    "sdc": [
      "flow/hutt_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
