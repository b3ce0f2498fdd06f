{
  "top": "gdm_channel",
  "files": [
    "rtl/gdm_clock_gate.sv",
    "rtl/gdm_stage_ram.sv",
    "rtl/gdm_crc8.sv",
    "rtl/gdm_ca_decode.sv",
    "rtl/gdm_bank_state.sv",
    "rtl/gdm_wr_path.sv",
    "rtl/gdm_staging.sv",
    "rtl/gdm_rr_port.sv",
    "rtl/gdm_rd_path.sv",
    "rtl/gdm_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gdm_tb",
    "files": [
      "rtl/gdm_sync.sv",
      "rtl/gdm_reset_sync.sv",
      "rtl/gdm_rr_ram.sv",
      "rtl/gdm_async_fifo.sv",
      "rtl/gdm_host_link.sv",
      "rtl/gdm_row_table.sv",
      "rtl/gdm_row_engine.sv",
      "rtl/gdm_apb_slave.sv",
      "rtl/gdm_core_regs.sv",
      "rtl/gdm_channel_regs.sv",
      "rtl/gdm_top.sv",
      "tb/gdm_ref_pkg.sv",
      "tb/gdm_controller_pkg.sv",
      "tb/gdm_traffic_pkg.sv",
      "tb/gdm_emulator_pkg.sv",
      "tb/gdm_apb_master.sv",
      "tb/gdm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=staging",
      "+test=replay",
      "+test=rows",
      "+test=apb",
      "+test=timing",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_apb",
      "+test=overflow"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/gdm_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gdm_channel/config.mk",
    "sdc": [
      "constraints/gdm_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
