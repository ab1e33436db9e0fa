{
  "top": "isu",
  "files": [
    "rtl/isu_pkg.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_payload_ram.sv",
    "rtl/isu_ckpt_ram.sv",
    "rtl/isu_issue_port.sv",
    "rtl/isu_issue_queue.sv",
    "rtl/isu_decode_in.sv",
    "rtl/isu_rename.sv",
    "rtl/isu_freelist.sv",
    "rtl/isu_busy_table.sv",
    "rtl/isu_checkpoint.sv",
    "rtl/isu_dispatch.sv",
    "rtl/isu_error_report.sv",
    "rtl/isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "isu_tb",
    "files": [
      "tb/isu_model.sv",
      "tb/isu_tb_pkg.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=result_bus",
      "+test=sections",
      "+test=free_list",
      "+test=epochs",
      "+test=decode_groups",
      "+test=reset",
      "+test=mispredicts",
      "+test=config",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/isu_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An HPS Implementation of VAX; Initial Design and Analysis"
    ]
  }
}
