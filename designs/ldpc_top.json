{
  "top": "ldpc_top",
  "files": [
    "rtl/common/ldpc_pkg.sv",
    "rtl/common/ldpc_code_pkg.sv",
    "rtl/common/ldpc_clock_gate.sv",
    "rtl/common/ldpc_ram_128x64.sv",
    "rtl/common/ldpc_ram_64x64.sv",
    "rtl/common/ldpc_rotate.sv",
    "rtl/common/ldpc_sync.sv",
    "rtl/engine/ldpc_engine_pkg.sv",
    "rtl/engine/*.sv",
    "rtl/edge/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "tb/ldpc_tb_protocol.sv",
      "tb/ldpc_tb.sv"
    ],
    "inc": [],
    "defines": [
      "LDPC_MASK_REVISION=32'h0000_0050"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/speed_grade +period_ns=0.908",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=config,config_exact",
      "+test=registers",
      "+test=interval",
      "+test=case +case=clean,misframe,faded,hidden_cycle,framing_break,zero_posterior,retired_least,erased_ones",
      "+test=hold_sets +case=hold_interval_1,hold_interval_2 +period_ns=1.0",
      "+test=hold_sets +cases=tests/cases/speed_grade +case=hold_interval_1,hold_interval_2",
      "+test=hold_resets,hold_readers +case=hold_interval_1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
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
