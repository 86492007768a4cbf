{
  "top": "weevil_csre",
  "files": [
    "rtl/weevil_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/bist_access.sv",
    "rtl/iq_input.sv",
    "rtl/tone_unit.sv",
    "rtl/chan_table.sv",
    "rtl/drift_unit.sv",
    "rtl/sincos_table.sv",
    "rtl/corr_bank.sv",
    "rtl/attack_detector.sv",
    "rtl/ts_pipe.sv",
    "rtl/regfile.sv",
    "rtl/lane.sv",
    "rtl/load_store.sv",
    "rtl/sequencer.sv",
    "rtl/result_stream.sv",
    "rtl/proc_core.sv",
    "rtl/csr_bank.sv",
    "rtl/axi_slave.sv",
    "rtl/fabric_bridge.sv",
    "rtl/weevil_csre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.944, "target_ns": 6.944},
    {"port": "clk_fabric", "period_ns": 13.888, "target_ns": 13.888}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": false}],
  "bench": {
    "top": "weevil_tb",
    "files": ["tb/weevil_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=corr",
      "+test=axi",
      "+test=backpressure",
      "+test=resets",
      "+test=channels",
      "+test=fullscale",
      "+test=bist",
      "+test=drift",
      "+test=overrun",
      "+test=hold",
      "+test=reverse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/weevil_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/weevil_csre_func.sdc"]},
  "goal": {"figure": "path_cycles_at_two_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
