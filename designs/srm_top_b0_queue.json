{
  "top": "srm_top",
  "files": [
    "build/queue/a0/src/rtl/srm_sram_256x128.sv",
    "build/queue/a0/src/rtl/srm_sram_256x64.sv",
    "build/queue/a0/src/rtl/srm_sram_256x32.sv",
    "build/queue/a0/src/rtl/srm_clock_gate.sv",
    "build/queue/a0/src/rtl/srm_lane_bank.sv",
    "build/queue/a0/src/rtl/srm_lane_ecc_decode.sv",
    "build/queue/a0/src/rtl/srm_lane_ecc_encode.sv",
    "build/queue/a0/src/rtl/srm_lane_forward.sv",
    "build/queue/a0/src/rtl/srm_lane_inject.sv",
    "build/queue/a0/src/rtl/srm_lane_issue.sv",
    "build/queue/a0/src/rtl/srm_lane_line_decode.sv",
    "build/queue/a0/src/rtl/srm_lane_line_encode.sv",
    "build/queue/a0/src/rtl/srm_lane_measure.sv",
    "build/queue/a0/src/rtl/srm_lane_merge.sv",
    "build/queue/a0/src/rtl/srm_lane_update.sv",
    "build/queue/a0/src/rtl/srm_lane_write_queue.sv",
    "build/queue/a0/src/rtl/srm_lane.sv",
    "build/queue/a0/src/rtl/srm_xlate_append.sv",
    "build/queue/a0/src/rtl/srm_xlate_build.sv",
    "build/queue/a0/src/rtl/srm_xlate_compare.sv",
    "build/queue/a0/src/rtl/srm_xlate_events.sv",
    "build/queue/a0/src/rtl/srm_xlate_init.sv",
    "build/queue/a0/src/rtl/srm_xlate_lookup.sv",
    "build/queue/a0/src/rtl/srm_xlate_ports.sv",
    "build/queue/a0/src/rtl/srm_xlate_queue.sv",
    "build/queue/a0/src/rtl/srm_xlate_store.sv",
    "build/queue/a0/src/rtl/srm_xlate.sv",
    "build/queue/a0/src/rtl/srm_top_arbiter.sv",
    "build/queue/a0/src/rtl/srm_top_axi_slave.sv",
    "build/queue/a0/src/rtl/srm_top_counters.sv",
    "build/queue/a0/src/rtl/srm_top_credit.sv",
    "build/queue/a0/src/rtl/srm_top_crossbar.sv",
    "build/queue/a0/src/rtl/srm_top_crossing.sv",
    "build/queue/a0/src/rtl/srm_top_output_stage.sv",
    "build/queue/a0/src/rtl/srm_top_registers.sv",
    "build/queue/a0/src/rtl/srm_top_reset.sv",
    "build/queue/a0/src/rtl/srm_top_update_queue.sv",
    "build/queue/a0/src/rtl/srm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "axi_clk",
      "period_ns": 2.353,
      "target_ns": 2.353
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srm_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram_256x64.sv",
      "sim/fakeram7_256x32.sv",
      "sim/ICGx1_ASAP7_75t_R.sv",
      "model/srm_model_pkg.sv",
      "build/queue/a0/src/tb/srm_tb_pkg.sv",
      "build/queue/a0/src/tb/srm_axi_master.sv",
      "build/queue/a0/src/tb/srm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=append +seed=3",
      "+test=blocks +seed=4",
      "+test=merge +seed=5",
      "+test=ecc +seed=6",
      "+test=reset_core +seed=8",
      "+test=reset_axi +seed=9",
      "+test=reset_both +seed=10",
      "+test=axi +seed=11",
      "+test=latency +seed=12",
      "+test=mixed +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srm_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "srm_xlate",
    "srm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/srm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
