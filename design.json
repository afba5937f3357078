{
  "top": "dcmp",
  "files": [
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_reset_sync.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_sram_1r1w_128x64.sv",
    "rtl/dcmp_sram_1rw_256x64.sv",
    "rtl/dcmp_sram_1rw_128x64.sv",
    "rtl/dcmp_ingress.sv",
    "rtl/dcmp_loader.sv",
    "rtl/dcmp_table_port.sv",
    "rtl/dcmp_code_match.sv",
    "rtl/dcmp_decode_lane.sv",
    "rtl/dcmp_expander.sv",
    "rtl/dcmp_regroup.sv",
    "rtl/dcmp_egress.sv",
    "rtl/dcmp_apb.sv",
    "rtl/dcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=formats,status_busy_sweep",
      "+test=backpressure",
      "+test=errors",
      "+test=workload,run_pairs",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_apb,short_streams",
      "+test=reset_both,reset_read_answer,reset_write_request",
      "+test=reset_transfer",
      "+test=random +seed=1",
      "+test=eco_overlap",
      "+test=eco_throughput"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
