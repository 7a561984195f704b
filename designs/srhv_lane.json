{
  "top": "srhv_lane",
  "files": [
    "rtl/srhv_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane_window.sv",
    "rtl/lane_srh.sv",
    "rtl/lane_lookup.sv",
    "rtl/lane_table.sv",
    "rtl/lane_inner.sv",
    "rtl/lane_verdict.sv",
    "rtl/lane_bist.sv",
    "rtl/srhv_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srhv_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/top_sync.sv",
      "rtl/top_apb.sv",
      "rtl/top_command.sv",
      "rtl/top_ingress.sv",
      "rtl/top_return_column.sv",
      "rtl/top_return.sv",
      "rtl/top_counters.sv",
      "rtl/srhv.sv",
      "model/srhv_model_pkg.sv",
      "tb/srhv_tb_pkg.sv",
      "tb/srhv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.hex"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=workload",
      "+test=table",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+12",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+13",
      "+test=bist",
      "+test=bist_fail +fakeram_stuck=g_lane[5] +fakeram_stuck_bit=77 +fail_lane=5",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/srhv_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srhv_lane/config.mk",
    "sdc": [
      "constraints/srhv_lane.sdc"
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
