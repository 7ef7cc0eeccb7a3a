{
  "top": "xtc_top",
  "files": [
    "rtl/xtc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/mem/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "conv0_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv1_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv2_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv3_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv4_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv5_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv6_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "conv7_fclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xtc_tb",
    "files": [
      "tb/xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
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
      "name": "xtc_lane"
    },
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
    "config": "flow/xtc_top/config.mk",
    "sdc": [
      "constraints/xtc_top.func.sdc"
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
