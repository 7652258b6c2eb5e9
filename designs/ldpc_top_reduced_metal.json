{
  "top": "ldpc_top",
  "files": [
    "build/ldpc_top_metal/source/rtl/common/ldpc_pkg.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_code_pkg.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_clock_gate.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_ram_128x64.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_ram_64x64.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_rotate.sv",
    "build/ldpc_top_metal/source/rtl/common/ldpc_sync.sv",
    "build/ldpc_top_metal/source/rtl/engine/ldpc_engine_pkg.sv",
    "build/ldpc_top_metal/source/rtl/engine/*.sv",
    "build/ldpc_top_metal/source/rtl/edge/*.sv",
    "build/ldpc_top_metal/source/rtl/top/*.sv"
  ],
  "inc": [],
  "defines": [
    "LDPC_OUTLINE_REDUCED"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_tb",
    "files": [
      "build/ldpc_top_metal/source/tb/ldpc_tb_protocol.sv",
      "build/ldpc_top_metal/source/tb/ldpc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LDPC_OUTLINE_REDUCED"
    ],
    "data": [
      "tests/cases",
      "eco/snapshot/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=misframe",
      "+test=config",
      "+test=config_exact",
      "+test=registers",
      "+test=interval",
      "+test=case +case=faded,hidden_cycle,framing_break,zero_posterior,retired_least,erased_ones"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/ldpc_top_metal/source/model/decoder.py",
  "macros": [
    "ldpc_engine",
    "ldpc_edge",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
