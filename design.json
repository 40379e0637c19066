{
  "top": "spu",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/code_fifo.sv",
    "rtl/code_filter.sv",
    "rtl/dict_bank.sv",
    "rtl/dict_loader.sv",
    "rtl/lookup_ingress.sv",
    "rtl/reg_bus.sv",
    "rtl/reg_file.sv",
    "rtl/reset_clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/result_queue.sv",
    "rtl/search_lane.sv",
    "rtl/spu.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_2ff.sv"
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
      "+test=workload +seed=1",
      "+test=operators +seed=2",
      "+test=backpressure +seed=3",
      "+test=pageload +seed=4",
      "+test=reset +seed=5",
      "+test=registers +seed=6",
      "+test=reset +seed=12",
      "+test=registers +seed=16",
      "+test=backpressure +seed=13",
      "+test=reset +seed=1"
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
    "figure": "bench_bounds_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
