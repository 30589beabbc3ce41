{
  "top": "export_slice",
  "files": [
    "rtl/export_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/request_queue.sv",
    "rtl/export_queue.sv",
    "rtl/export_ingress.sv",
    "rtl/write_crossbar.sv",
    "rtl/write_buffer.sv",
    "rtl/read_port.sv",
    "rtl/export_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "export_unit_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/count_clamp.sv",
      "rtl/head_buffer.sv",
      "rtl/sequence_match.sv",
      "rtl/partial_adder.sv",
      "rtl/split_adder.sv",
      "rtl/credit_arithmetic.sv",
      "rtl/grant_sequencer.sv",
      "rtl/grant_order_list.sv",
      "rtl/control_crossing.sv",
      "rtl/status_crossing.sv",
      "rtl/register_file.sv",
      "rtl/export_unit.sv",
      "tb/export_ref_pkg.sv",
      "tb/export_agent_pkg.sv",
      "tb/export_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grant_burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bank_conflict",
      "+test=kind_by_kind",
      "+test=space_wrap",
      "+test=illegal",
      "+test=core_reset +fab_reset_edges=7 +core_start_ns=40",
      "+test=fab_reset +fab_reset_edges=29 +core_start_ns=125 +fab_start_ns=387",
      "+test=registers +fab_reset_edges=3 +core_start_ns=1.0",
      "+test=corners +fab_reset_edges=2"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/export_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/fakeram_256x128.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/export_slice_func.sdc"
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
