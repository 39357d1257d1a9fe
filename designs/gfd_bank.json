{
  "top": "gfd_bank",
  "files": [
    "rtl/common/gfd_sync.sv",
    "rtl/common/gfd_reset_sync.sv",
    "rtl/common/gfd_clock_gate.sv",
    "rtl/common/gfd_sram_256x64.sv",
    "rtl/common/gfd_sram_256x128.sv",
    "rtl/bank/gfd_bank_pkg.sv",
    "rtl/bank/gfd_bank.sv",
    "rtl/bank/gfd_bank_decision.sv",
    "rtl/bank/gfd_bank_ecc_decode.sv",
    "rtl/bank/gfd_bank_ecc_encode.sv",
    "rtl/bank/gfd_bank_fill.sv",
    "rtl/bank/gfd_bank_grant.sv",
    "rtl/bank/gfd_bank_inject.sv",
    "rtl/bank/gfd_bank_return.sv",
    "rtl/bank/gfd_bank_slot.sv",
    "rtl/bank/gfd_bank_verdict.sv",
    "rtl/bank/gfd_bank_way.sv",
    "rtl/bank/gfd_bank_way_queue.sv"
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
    "top": "gfd_tb",
    "files": [
      "rtl/top/gfd_apb_interface.sv",
      "rtl/top/gfd_arbiter.sv",
      "rtl/top/gfd_config_control.sv",
      "rtl/top/gfd_context_line.sv",
      "rtl/top/gfd_decode_stage.sv",
      "rtl/top/gfd_enable_register.sv",
      "rtl/top/gfd_error_log.sv",
      "rtl/top/gfd_inv_arbiter.sv",
      "rtl/top/gfd_port_stage.sv",
      "rtl/top/gfd_probe_merge.sv",
      "rtl/top/gfd_queue.sv",
      "rtl/top/gfd_range_table.sv",
      "rtl/top/gfd_result_port.sv",
      "rtl/top/gfd_slot_launch.sv",
      "rtl/top/gfd_source_table.sv",
      "rtl/top/gfd_spine_return.sv",
      "rtl/top/gfd_top.sv",
      "tb/gfd_tb_pkg.sv",
      "tb/gfd_model_pkg.sv",
      "tb/gfd_scoreboard_pkg.sv",
      "tb/gfd_apb_driver.sv",
      "tb/gfd_fabric_driver.sv",
      "tb/gfd_inv_monitor.sv",
      "tb/gfd_result_monitor.sv",
      "tb/gfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=opcodes",
      "+test=directory",
      "+test=ecc",
      "+test=result_stall",
      "+test=probes",
      "+test=holds",
      "+test=table_writes",
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gfd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gfd_bank.sdc"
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
