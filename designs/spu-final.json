{
  "top": "spu",
  "files": [
    "build/final/src/rtl/spu_pkg.sv",
    "build/final/src/rtl/ahb_slave.sv",
    "build/final/src/rtl/bank_arbiter.sv",
    "build/final/src/rtl/bank_crossbar.sv",
    "build/final/src/rtl/clock_gate.sv",
    "build/final/src/rtl/code_fifo.sv",
    "build/final/src/rtl/code_filter.sv",
    "build/final/src/rtl/dict_bank.sv",
    "build/final/src/rtl/dict_loader.sv",
    "build/final/src/rtl/lookup_ingress.sv",
    "build/final/src/rtl/reg_bus.sv",
    "build/final/src/rtl/reg_file.sv",
    "build/final/src/rtl/reset_clock_gate.sv",
    "build/final/src/rtl/reset_sync.sv",
    "build/final/src/rtl/result_queue.sv",
    "build/final/src/rtl/rle_decoder.sv",
    "build/final/src/rtl/search_lane.sv",
    "build/final/src/rtl/spu.sv",
    "build/final/src/rtl/sram_256x128.sv",
    "build/final/src/rtl/sram_64x256.sv",
    "build/final/src/rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spu_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+revision=final +test=workload +seed=1",
      "+revision=final +test=rle +seed=7",
      "+revision=final +test=rle +seed=21",
      "+revision=final +test=rle_reset +seed=8",
      "+revision=final +test=rle_workload +seed=9",
      "+revision=final +test=reset +seed=5",
      "+revision=final +test=operators +seed=2",
      "+revision=final +test=pageload +seed=4",
      "+revision=final +test=registers +seed=6",
      "+revision=final +test=backpressure +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/spu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rle_bitmap_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
