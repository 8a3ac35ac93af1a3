{
  "top": "dpd",
  "files": [
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_reset_tree.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_64x256.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_tap.sv",
    "rtl/dpd_tap_array.sv",
    "rtl/dpd_combiner.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_sequencer.sv",
    "rtl/dpd_coefficient_store.sv",
    "rtl/dpd_registers.sv",
    "rtl/dpd_axi_slave.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "axi_clk",
      "period_ns": 1.808449,
      "target_ns": 1.808449
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpd_tb",
    "files": [
      "tb/dpd_model.sv",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2 +shift_write",
      "+test=capture +seed=3",
      "+test=resets +seed=4",
      "+test=idle_reset +seed=5",
      "+test=adapt_delay +seed=6",
      "+test=writeback +seed=7",
      "+test=saturation +seed=8",
      "+test=events +seed=9",
      "+test=abandon +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dpd_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_sample",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Digital Predistortion Filter on a TTA Multiprocessor",
      "Low-Power Configurable Processor Array for DLMS Adaptive Filtering"
    ]
  }
}
