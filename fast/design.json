{
  "top": "arboga_iwf",
  "files": [
    "build/arboga_iwf_metal/src/rtl/clock_gate.sv",
    "build/arboga_iwf_metal/src/rtl/reset_sync.sv",
    "build/arboga_iwf_metal/src/rtl/sync_bit.sv",
    "build/arboga_iwf_metal/src/rtl/map_ram.sv",
    "build/arboga_iwf_metal/src/rtl/profile_ram.sv",
    "build/arboga_iwf_metal/src/rtl/fifo_ram.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_parser_hash.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_parser_chain.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_parser.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_lookup.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_profile.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_fifo.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_realign.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_builder.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_mgmt.sv",
    "build/arboga_iwf_metal/src/rtl/iwf_regs.sv",
    "build/arboga_iwf_metal/src/rtl/arboga_iwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    },
    {
      "port": "mgmt_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_arboga_iwf",
    "files": [
      "build/arboga_iwf_metal/src/tb/tb_arboga_iwf.sv"
    ],
    "inc": [],
    "data": [
      "build/arboga_iwf_metal/src/tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=random +seed=1 +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=random +seed=2 +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=window +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=interrupt +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=regs +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=workload +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=core_reset +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=mgmt_reset +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=egress_wait +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=stall +cases=build/arboga_iwf_metal/src/tests/cases/",
      "+test=turnaround +cases=build/arboga_iwf_metal/src/tests/cases/"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/arboga_iwf_metal/src/model/iwf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
