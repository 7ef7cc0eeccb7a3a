{
  "top": "xtc_lane",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "conv_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "rtl/mem/*.sv",
      "rtl/top/*.sv",
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=gap",
      "+test=meetings",
      "+test=clipped",
      "+test=backpressure",
      "+test=link_reset",
      "+test=clocks",
      "+test=resets",
      "+test=latency +scramble=1",
      "+test=gap +scramble=2",
      "+test=config +scramble=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "sim/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "sim/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xtc_lane/config.mk",
    "sdc": [
      "constraints/xtc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vector_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
