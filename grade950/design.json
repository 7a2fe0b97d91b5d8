{
  "top": "nce",
  "files": [
    "rtl/nce_clock_gate.sv",
    "rtl/nce_sync.sv",
    "rtl/nce_reset_sync.sv",
    "rtl/nce_resets.sv",
    "rtl/nce_async_fifo.sv",
    "rtl/nce_framer.sv",
    "rtl/nce_apb_bridge.sv",
    "rtl/nce_perf.sv",
    "rtl/nce_regs.sv",
    "rtl/nce_sram_256x256.sv",
    "rtl/nce_sram_256x128.sv",
    "rtl/nce_mem.sv",
    "rtl/nce_wstream.sv",
    "rtl/nce_mac_compressor.sv",
    "rtl/nce_mac_lane.sv",
    "rtl/nce_mac_tree.sv",
    "rtl/nce_mac_accumulator.sv",
    "rtl/nce_mac_requant.sv",
    "rtl/nce_mac_array.sv",
    "rtl/nce_softmax_normalize.sv",
    "rtl/nce_softmax_distance.sv",
    "rtl/nce_softmax_exp.sv",
    "rtl/nce_softmax_adder.sv",
    "rtl/nce_softmax.sv",
    "rtl/nce_rvq.sv",
    "rtl/nce_seq_loader.sv",
    "rtl/nce_seq_passes.sv",
    "rtl/nce_seq_output.sv",
    "rtl/nce_seq_copy.sv",
    "rtl/nce_seq.sv",
    "rtl/nce_code_out.sv",
    "rtl/nce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "pcm_clk",
      "period_ns": 40.69,
      "target_ns": 40.69
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nce_tb",
    "files": [
      "tb/nce_tb_apb_master.sv",
      "tb/nce_tb_pcm_source.sv",
      "tb/nce_tb_weight_dma.sv",
      "tb/nce_tb_packetizer.sv",
      "tb/nce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=long_stall",
      "+test=reset_core",
      "+test=reset_pcm",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=regs",
      "+test=edge",
      "+test=tag_error",
      "+test=softmax",
      "+test=run_clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade950/flow/synth.mk",
    "sdc": [
      "grade950/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
