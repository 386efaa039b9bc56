{
  "top": "hutt_bd",
  "files": [
    "rtl/bd_capture_pipe.sv",
    "rtl_bd2/bd_engine_port.sv",
    "rtl/bd_fetch.sv",
    "rtl/bd_ingress.sv",
    "rtl/bd_regs.sv",
    "rtl/bd_report.sv",
    "rtl/bd_scheduler.sv",
    "rtl/bd_soft_buffer.sv",
    "rtl_bd2/bd_validator.sv",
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
    "rtl/hutt_bd.sv",
    "rtl/hutt_clock_gate.sv",
    "rtl_lp/hutt_engine.sv",
    "rtl/hutt_sram_1p.sv",
    "rtl_lp/hutt_sram_2p.sv",
    "rtl/hutt_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hutt_bd_tb",
    "files": [
      "build/eco/src/tb/hutt_bd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stream +seed=1",
      "+test=registers",
      "+test=cases",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=sweep +seed=1",
      "+test=sweep +seed=2",
      "+test=format0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hutt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "hutt_engine"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hutt_bd2/setup.tcl",
    "sdc": [
      "flow/hutt_bd/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subframe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
