{
  "top": "hop_retimer",
  "files": [
    "rtl/common/hop_clock_gate.sv",
    "rtl/common/hop_sync.sv",
    "rtl/common/hop_reset_sync.sv",
    "rtl/common/hop_counter.sv",
    "rtl/common/hop_table_ram.sv",
    "rtl/common/hop_wheel_rf.sv",
    "rtl/common/hop_ledger_rf.sv",
    "rtl/common/hop_flit_encode.sv",
    "rtl/common/hop_flit_decode.sv",
    "rtl/common/hop_egress.sv",
    "rtl/port/hop_port_gated_bank.sv",
    "rtl/port/hop_port_ingress.sv",
    "rtl/port/hop_port_lookup.sv",
    "rtl/port/hop_port_wheel.sv",
    "rtl/port/hop_port_regs.sv",
    "rtl/port/hop_port.sv",
    "rtl/top/hop_gated_register.sv",
    "rtl/top/hop_crossbar_output.sv",
    "rtl/top/hop_crossbar.sv",
    "rtl/top/hop_inject.sv",
    "rtl/top/hop_eject.sv",
    "rtl/top/hop_ledger.sv",
    "rtl/top/hop_register_mgmt.sv",
    "rtl/top/hop_register_core.sv",
    "rtl/top/hop_top_registers.sv",
    "rtl/top/hop_retimer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "hop_retimer_tb",
    "files": [
      "tb/hop_retimer_model.sv",
      "tb/hop_retimer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=drops",
      "+test=conflicts",
      "+test=errors",
      "+test=access",
      "+test=ledger",
      "+test=reset_core",
      "+test=reset_mgmt",
      "+test=reset_random",
      "+test=registers",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hop_retimer_model.sv",
  "macros": [
    "hop_port",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hop_retimer/config.mk",
    "sdc": [
      "constraints/hop_retimer/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_payload_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
