{
  "top": "rdfe",
  "files": [
    "rtl/rdfe_reset_sync.sv",
    "rtl/rdfe_clock_gate.sv",
    "rtl/rdfe_sram_256x32.sv",
    "rtl/rdfe_tx_pipe.sv",
    "rtl/rdfe_axi_regs.sv",
    "rtl/rdfe_sample_writer.sv",
    "rtl/rdfe_sample_reader.sv",
    "rtl/rdfe_finger_engine.sv",
    "rtl/rdfe_weight_estimator.sv",
    "rtl/rdfe_combiner.sv",
    "rtl/rdfe_dfe.sv",
    "rtl/rdfe_demapper.sv",
    "rtl/rdfe_lock_detector.sv",
    "rtl/rdfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdfe_tb",
    "files": [
      "tb/rdfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk_drift",
      "+test=qam16_drift",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=early_burst",
      "+test=loads",
      "+test=gaps",
      "+test=lock_irq",
      "+test=reset_edges",
      "+test=registers",
      "+test=stream"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rdfe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rdfe_func.sdc",
      "constraints/rdfe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
