{
  "top": "augite_cfr",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_augite_cfr",
    "files": [
      "tb/tb_bench_pkg.sv",
      "tb/tb_ring_host.sv",
      "tb/tb_lane_source.sv",
      "tb/tb_lane_sink.sv",
      "tb/tb_augite_cfr.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 22,
    "plusargs": [
      "+TEST=workload",
      "+TEST=back_to_back",
      "+TEST=worst_map",
      "+TEST=crafted",
      "+TEST=tables",
      "+TEST=core_reset",
      "+TEST=ring_reset",
      "+TEST=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+TEST=reset_in_cycle",
      "+TEST=snapshot",
      "+TEST=malformed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfr_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
