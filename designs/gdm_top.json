{
  "top": "gdm_top",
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
    "rtl/gdm_channel.sv",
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
    "rtl/gdm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "ck_host",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "ck_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gdm_tb",
    "files": [
      "tb/gdm_ref_pkg.sv",
      "tb/gdm_controller_pkg.sv",
      "tb/gdm_traffic_pkg.sv",
      "tb/gdm_emulator_pkg.sv",
      "tb/gdm_apb_master.sv",
      "tb/gdm_tb.sv"
    ],
    "inc": [],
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
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "gdm_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gdm_top/config.mk",
    "sdc": [
      "constraints/gdm_top.func.sdc"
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