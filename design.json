{
  "top": "rau",
  "files": [
    "rtl/rau_pkg.sv",
    "rtl/rau_clock_gate.sv",
    "rtl/rau_sync.sv",
    "rtl/rau_reset_sync.sv",
    "rtl/rau_reset_tree.sv",
    "rtl/rau_find_first.sv",
    "rtl/rau_apply.sv",
    "rtl/rau_ram_operand.sv",
    "rtl/rau_ram_record.sv",
    "rtl/rau_ram_context.sv",
    "rtl/rau_ram_response.sv",
    "rtl/rau_ingress.sv",
    "rtl/rau_skid.sv",
    "rtl/rau_sort.sv",
    "rtl/rau_split.sv",
    "rtl/rau_combine.sv",
    "rtl/rau_rows.sv",
    "rtl/rau_issue.sv",
    "rtl/rau_record_store.sv",
    "rtl/rau_response_buffer.sv",
    "rtl/rau_return.sv",
    "rtl/rau_credit.sv",
    "rtl/rau_regs.sv",
    "rtl/rau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "rau_tb",
    "files": [
      "tb/rau_check_pkg.sv",
      "tb/rau_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=opcodes",
      "+test=multisector",
      "+test=hot",
      "+test=table,return_lag,return_order,return_bound,return_beyond,return_rows,return_turns",
      "+test=rates",
      "+test=resets",
      "+test=startup",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rau_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rau/setup.tcl",
    "sdc": [
      "constraints/rau_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}