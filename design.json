{
  "top": "arboga_iwf",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/map_ram.sv",
    "rtl/profile_ram.sv",
    "rtl/fifo_ram.sv",
    "rtl/iwf_parser_hash.sv",
    "rtl/iwf_parser_chain.sv",
    "rtl/iwf_parser.sv",
    "rtl/iwf_lookup.sv",
    "rtl/iwf_profile.sv",
    "rtl/iwf_fifo.sv",
    "rtl/iwf_realign.sv",
    "rtl/iwf_builder.sv",
    "rtl/iwf_mgmt.sv",
    "rtl/iwf_regs.sv",
    "rtl/arboga_iwf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/tb_arboga_iwf.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=window",
      "+test=interrupt",
      "+test=regs",
      "+test=workload",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=egress_wait",
      "+test=stall",
      "+test=turnaround"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iwf_model.py",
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
