{
  "top": "hci_tile",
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
    "rtl/hci_pchan.sv",
    "rtl/reset_sync.sv",
    "rtl/reg_bus_stage.sv",
    "rtl/reg_bus.sv",
    "rtl/apb_slave.sv",
    "rtl/log_ram.sv",
    "rtl/log_port.sv",
    "rtl/hci_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc0_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc0_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc0_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc0_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc1_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc1_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc1_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc1_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc2_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc2_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc2_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc2_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc3_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc3_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc3_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc3_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc4_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc4_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc4_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc4_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc5_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc5_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc5_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc5_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc6_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc6_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc6_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc6_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc7_wdqs0", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc7_wdqs1", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc7_wdqs2", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pc7_wdqs3", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "hci_tile_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/host_phy_pkg.sv",
      "tb/tsv_stack_pkg.sv",
      "tb/apb_master.sv",
      "tb/hci_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tsv_fail",
      "+test=crc_error",
      "+test=throttle",
      "+test=steering",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_write",
      "+test=reset_apb",
      "+test=lane_phase",
      "+test=map_change",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeregfile_64x64", "hci_pchan"],
  "platform": "asap7",
  "flow": {"config": "flow/tile.mk", "sdc": ["constraints/hci_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
