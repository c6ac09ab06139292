{
  "top": "siceq",
  "files": [
    "rtl/siceq_pkg.sv",
    "rtl/canceller.sv",
    "rtl/cfg_chain.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_sync.sv",
    "rtl/chan_est.sv",
    "rtl/chip_fill.sv",
    "rtl/chip_reader.sv",
    "rtl/clk_gate.sv",
    "rtl/code_gen.sv",
    "rtl/desc_in.sv",
    "rtl/despreader.sv",
    "rtl/equalizer.sv",
    "rtl/pass_engine.sv",
    "rtl/pkt_ctrl.sv",
    "rtl/replica_fir.sv",
    "rtl/rst_sync.sv",
    "rtl/siceq.sv",
    "rtl/smp_chain.sv",
    "rtl/soft_symbol.sv",
    "rtl/sram_chip.sv",
    "rtl/sram_sym.sv",
    "rtl/sram_tap.sv",
    "rtl/sym_out.sv",
    "rtl/sym_store.sv",
    "rtl/sync_ff.sv",
    "rtl/tap_store.sv",
    "rtl/user_order.sv",
    "rtl/weight_solve.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "siceq_tb",
    "files": [
      "tb/siceq_model.sv",
      "tb/siceq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=r1",
      "+test=r2",
      "+test=r4",
      "+test=errors",
      "+test=corner",
      "+test=registers",
      "+test=weak",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/siceq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/siceq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
