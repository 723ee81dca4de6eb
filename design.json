{
  "top": "ussch",
  "files": [
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/ts_sync.sv",
    "rtl/thru_pipe.sv",
    "rtl/req_intake.sv",
    "rtl/refill_sweep.sv",
    "rtl/flow_engine.sv",
    "rtl/active_lists.sv",
    "rtl/allocator.sv",
    "rtl/packer.sv",
    "rtl/map_builder.sv",
    "rtl/grant_out.sv",
    "rtl/cfg_port.sv",
    "rtl/ussch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_ts", "period_ns": 97.656, "target_ns": 97.656}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ts_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ussch_tb",
    "files": ["tb/ussch_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": ["+test=workload", "+test=traffic", "+test=config",
                 "+test=overflow", "+test=backpressure", "+test=zero_credit",
                 "+test=same_flow", "+test=one_node", "+test=reset_core",
                 "+test=random", "+test=table_update", "+test=fairness"]
  },
  "spec": "doc/spec.rst",
  "model": "model/ussch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ussch_func.sdc"]},
  "goal": {"figure": "bench_map_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
