{
  "top": "hci_pchan",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/crc8_calc.sv",
    "rtl/crc8_check.sv",
    "rtl/capture_fifo.sv",
    "rtl/lane_align.sv",
    "rtl/replay_ctrl.sv",
    "rtl/write_sender.sv",
    "rtl/read_path.sv",
    "rtl/alert_ctrl.sv",
    "rtl/pchan_regs.sv",
    "rtl/hci_pchan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "test_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hci_tile_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/reg_bus_stage.sv",
      "rtl/reg_bus.sv",
      "rtl/apb_slave.sv",
      "rtl/log_ram.sv",
      "rtl/log_port.sv",
      "rtl/hci_tile.sv",
      "tb/ref_model.sv",
      "tb/host_phy_pkg.sv",
      "tb/tsv_stack_pkg.sv",
      "tb/apb_master.sv",
      "tb/hci_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_pchan0",
    "plusargs": [
      "+test=workload",
      "+test=tsv_fail",
      "+test=crc_error",
      "+test=throttle",
      "+test=steering",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=lane_phase",
      "+test=map_change",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/pchan.mk", "sdc": ["constraints/hci_pchan_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
