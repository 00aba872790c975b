{
  "top": "ilf_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilf_tb",
    "files": [
      "tb/ilf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=ctb_mix",
      "+test=edges",
      "+test=sizes",
      "+test=filters_off",
      "+test=framing",
      "+test=long_edge",
      "+test=first_flags",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=reg_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chain.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ilf_func.sdc",
      "constraints/ilf_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
