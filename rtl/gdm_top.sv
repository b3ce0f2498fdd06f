// ============================================================================
// gdm_top.sv : four-channel GDDR6 device model, top level
// ============================================================================

module gdm_top (
  input  logic          ck_core,
  input  logic          ck_host,
  input  logic          ck_apb,
  input  logic          rst_core_n,
  input  logic          rst_host_n,
  input  logic          rst_apb_n,

  // PHY, channel 0
  input  logic [39:0]   phy0_ca,
  input  logic [255:0]  phy0_wdata,
  input  logic [31:0]   phy0_wdbi,
  output logic [255:0]  phy0_rdata,
  output logic [31:0]   phy0_rdbi,
  output logic [31:0]   phy0_edc,

  // PHY, channel 1
  input  logic [39:0]   phy1_ca,
  input  logic [255:0]  phy1_wdata,
  input  logic [31:0]   phy1_wdbi,
  output logic [255:0]  phy1_rdata,
  output logic [31:0]   phy1_rdbi,
  output logic [31:0]   phy1_edc,

  // PHY, channel 2
  input  logic [39:0]   phy2_ca,
  input  logic [255:0]  phy2_wdata,
  input  logic [31:0]   phy2_wdbi,
  output logic [255:0]  phy2_rdata,
  output logic [31:0]   phy2_rdbi,
  output logic [31:0]   phy2_edc,

  // PHY, channel 3
  input  logic [39:0]   phy3_ca,
  input  logic [255:0]  phy3_wdata,
  input  logic [31:0]   phy3_wdbi,
  output logic [255:0]  phy3_rdata,
  output logic [31:0]   phy3_rdbi,
  output logic [31:0]   phy3_edc,

  // host link
  input  logic          host_in_valid,
  input  logic [127:0]  host_in_data,
  output logic          host_in_credit,
  output logic          host_out_valid,
  output logic [127:0]  host_out_data,
  input  logic          host_out_credit,

  // APB4
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  localparam int CHANNELS = 4;

  // resets
  logic core_reset_n;
  logic core_reset_stage_n;
  logic core_reset_sync_n;
  logic row_table_reset_n;
  logic core_regs_reset_n;
  logic host_reset_core_stage_n;
  logic row_table_link_n;
  logic engine_link_n;
  logic link_reset_stage_n;
  logic host_reset_n;
  logic apb_reset_n;
  logic core_reset_host_n;
  logic host_reset_core_n;
  logic core_ready_apb;
  logic apb_active_core;
  logic link_host_reset_n;
  logic link_host_active;
  logic link_host_seen;
  logic link_down_seen;
  logic link_core_active;
  logic link_core_reset_n;

  // resident-row macros
  logic [CHANNELS-1:0][31:0]   rr_addr;
  logic [CHANNELS-1:0][3:0]    rr_ce;
  logic [CHANNELS-1:0][3:0]    rr_we;
  logic [CHANNELS-1:0][3:0]    rr_ld_sel;
  logic [CHANNELS-1:0][255:0]  rr_wdata;
  logic [CHANNELS-1:0][1023:0] rr_rdata;
  logic [15:0][255:0]          macro_wdata;
  logic [15:0][255:0]          macro_rdata;

  // load and unload access
  logic [CHANNELS-1:0]         ld_req;
  logic                        ld_write;
  logic [3:0]                  ld_bank;
  logic [5:0]                  ld_col;
  logic [CHANNELS-1:0]         ld_grant;
  logic [CHANNELS-1:0]         ld_grant_seen;
  logic [CHANNELS-1:0]         load_valid;
  logic [63:0]                 load_beat;
  logic [CHANNELS-1:0][63:0]   unload_beats;

  // row table
  logic [CHANNELS-1:0][15:0]   row_open;
  logic [CHANNELS-1:0][191:0]  row_open_row;
  logic [CHANNELS-1:0]         row_wr;
  logic [CHANNELS-1:0][3:0]    row_wr_bank;
  logic [CHANNELS-1:0][15:0]   row_old_busy;
  logic [CHANNELS-1:0][15:0]   row_ready;
  logic                        transfer_start;
  logic                        transfer_unload;
  logic [5:0]                  transfer_bank;
  logic [11:0]                 transfer_row;
  logic                        unload_done;
  logic                        load_done;
  logic [5:0]                  rowstate_bank;
  logic [14:0]                 rowstate_data;
  logic                        rowstate_valid;

  // configuration and status
  logic [6:0]                  cfg_window;
  logic [10:0]                 cfg_trcd;
  logic [5:0]                  cfg_trp;
  logic [6:0]                  cfg_tras;
  logic [2:0]                  cfg_tccdl;
  logic [3:0]                  cfg_twrm;
  logic [CHANNELS-1:0]         cfg_inj_enable;
  logic [7:0]                  cfg_inj_period;
  logic [7:0]                  cfg_inj_bit;
  logic                        cfg_clear;
  logic [CHANNELS-1:0][15:0]   sts_viol_count;
  logic [CHANNELS-1:0][15:0]   sts_notready_count;
  logic [CHANNELS-1:0][15:0]   sts_overflow_count;
  logic [CHANNELS-1:0][15:0]   sts_inject_count;
  logic [CHANNELS-1:0][7:0]    sts_occupancy;

  // configuration and status beside each partition
  logic [CHANNELS-1:0]         channel_reset_n;
  logic [CHANNELS-1:0][6:0]    channel_window;
  logic [CHANNELS-1:0][10:0]   channel_trcd;
  logic [CHANNELS-1:0][5:0]    channel_trp;
  logic [CHANNELS-1:0][6:0]    channel_tras;
  logic [CHANNELS-1:0][2:0]    channel_tccdl;
  logic [CHANNELS-1:0][3:0]    channel_twrm;
  logic [CHANNELS-1:0]         channel_inj_enable;
  logic [CHANNELS-1:0][7:0]    channel_inj_period;
  logic [CHANNELS-1:0][7:0]    channel_inj_bit;
  logic [CHANNELS-1:0]         channel_clear;
  logic [CHANNELS-1:0][15:0]   status_viol_count;
  logic [CHANNELS-1:0][15:0]   status_notready_count;
  logic [CHANNELS-1:0][15:0]   status_overflow_count;
  logic [CHANNELS-1:0][15:0]   status_inject_count;
  logic [CHANNELS-1:0][7:0]    status_occupancy;

  // host link and crossing FIFOs
  logic                        receive_write_valid;
  logic [127:0]                receive_write_data;
  logic                        receive_write_full;
  logic [3:0]                  receive_read_pointer;
  logic                        receive_valid;
  logic [127:0]                receive_data;
  logic                        receive_pop;
  logic                        transmit_write_valid;
  logic [127:0]                transmit_write_data;
  logic                        transmit_write_full;
  logic [3:0]                  transmit_write_level;
  logic                        transmit_valid;
  logic [127:0]                transmit_data;
  logic                        transmit_pop;
  logic                        link_up_host;
  logic                        link_up_core;
  logic                        link_error;

  // register handshake
  logic                        request;
  logic [9:0]                  request_address;
  logic                        request_write;
  logic [27:0]                 request_wdata;
  logic [3:0]                  request_strobe;
  logic                        acknowledge;
  logic [31:0]                 response_data;

  // ===========================================================================
  // Resets
  // ===========================================================================

  gdm_reset_sync u_core_reset (
    .clk         (ck_core),
    .rst_in_n    (rst_core_n),
    .rst_out_n   (core_reset_n),
    .rst_stage_n (core_reset_stage_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  gdm_reset_sync u_host_reset (
    .clk         (ck_host),
    .rst_in_n    (rst_host_n),
    .rst_out_n   (host_reset_n),
    .rst_stage_n (),
    .rst_sync_n  ()
  );

  gdm_reset_sync u_apb_reset (
    .clk         (ck_apb),
    .rst_in_n    (rst_apb_n),
    .rst_out_n   (apb_reset_n),
    .rst_stage_n (),
    .rst_sync_n  ()
  );

  // A core reset also restarts the host end of the link.
  gdm_reset_sync u_core_reset_host (
    .clk         (ck_host),
    .rst_in_n    (rst_core_n),
    .rst_out_n   (core_reset_host_n),
    .rst_stage_n (),
    .rst_sync_n  ()
  );

  // A host reset also clears the core end of the link.
  gdm_reset_sync u_host_reset_core (
    .clk         (ck_core),
    .rst_in_n    (rst_host_n),
    .rst_out_n   (host_reset_core_n),
    .rst_stage_n (host_reset_core_stage_n),
    .rst_sync_n  ()
  );

  // The APB side takes the core reset from the pin, so that even a core
  // reset shorter than one ck_apb cycle ends an access that is waiting.
  gdm_reset_sync u_core_reset_apb (
    .clk         (ck_apb),
    .rst_in_n    (rst_core_n),
    .rst_out_n   (core_ready_apb),
    .rst_stage_n (),
    .rst_sync_n  ()
  );

  // An APB reset abandons a register access that the core has not yet
  // performed.
  gdm_reset_sync u_apb_reset_core (
    .clk         (ck_core),
    .rst_in_n    (rst_apb_n),
    .rst_out_n   (apb_active_core),
    .rst_stage_n (),
    .rst_sync_n  ()
  );

  // The row table and the core registers each take their own copy of the
  // last core reset stage, since one net to both spans the strip.
  always_ff @(posedge ck_core) begin
    row_table_reset_n <= core_reset_stage_n;
    core_regs_reset_n <= core_reset_stage_n;
  end

  // ---------------------------------------------------------------------------
  // link reset
  // ---------------------------------------------------------------------------

  assign link_host_reset_n = host_reset_n & core_reset_host_n;

  always_ff @(posedge ck_host) begin
    link_host_active <= link_host_reset_n;
  end

  gdm_sync u_link_host_sync (
    .clk (ck_core),
    .d   (link_host_active),
    .q   (link_host_seen)
  );

  // The core end leaves reset only after it has seen the host end in reset
  // and out of it again. Without this a short core reset could release the
  // core end while the host end still holds old pointers.
  always_ff @(posedge ck_core) begin
    if (!(core_reset_n && host_reset_core_n)) begin
      link_down_seen <= 1'b0;
    end else if (!link_host_seen) begin
      link_down_seen <= 1'b1;
    end
  end

  always_ff @(posedge ck_core) begin
    link_core_active <= link_down_seen & link_host_seen;
  end

  // The host reset is also taken straight from its synchronizer, so that the
  // core end enters reset on the same edge count as the host end.
  assign link_core_reset_n = core_reset_n & host_reset_core_n & link_core_active;

  // The row table and the engine each take a copy of link_core_reset_n
  // formed from the inputs of its three registers, so it equals
  // link_core_reset_n in every cycle.
  assign link_reset_stage_n = core_reset_stage_n & host_reset_core_stage_n & link_down_seen & link_host_seen;

  always_ff @(posedge ck_core) begin
    row_table_link_n <= link_reset_stage_n;
    engine_link_n <= link_reset_stage_n;
  end

  // ===========================================================================
  // Channel partitions
  // ===========================================================================

  // The bench may build the partitions at another staging depth. Synthesis
  // never sets GDM_STAGING_DEPTH, and a partition's netlist has no parameter.
`ifdef GDM_STAGING_DEPTH
  `define GDM_CHANNEL_PARAMETERS #(.STAGING_DEPTH(`GDM_STAGING_DEPTH))
`else
  `define GDM_CHANNEL_PARAMETERS
`endif

  gdm_channel `GDM_CHANNEL_PARAMETERS u_ch0 (
    .ck_core            (ck_core),
    .rst_core_n         (channel_reset_n[0]),
    .phy_ca             (phy0_ca),
    .phy_wdata          (phy0_wdata),
    .phy_wdbi           (phy0_wdbi),
    .phy_rdata          (phy0_rdata),
    .phy_rdbi           (phy0_rdbi),
    .phy_edc            (phy0_edc),
    .rr_addr            (rr_addr[0]),
    .rr_ce              (rr_ce[0]),
    .rr_we              (rr_we[0]),
    .rr_ld_sel          (rr_ld_sel[0]),
    .rr_wdata           (rr_wdata[0]),
    .rr_rdata           (rr_rdata[0]),
    .ld_req             (ld_req[0]),
    .ld_write           (ld_write),
    .ld_bank            (ld_bank),
    .ld_col             (ld_col),
    .ld_grant           (ld_grant[0]),
    .row_open           (row_open[0]),
    .row_open_row       (row_open_row[0]),
    .row_wr             (row_wr[0]),
    .row_wr_bank        (row_wr_bank[0]),
    .row_old_busy       (row_old_busy[0]),
    .row_ready          (row_ready[0]),
    .cfg_window         (channel_window[0]),
    .cfg_trcd           (channel_trcd[0]),
    .cfg_trp            (channel_trp[0]),
    .cfg_tras           (channel_tras[0]),
    .cfg_tccdl          (channel_tccdl[0]),
    .cfg_twrm           (channel_twrm[0]),
    .cfg_inj_enable     (channel_inj_enable[0]),
    .cfg_inj_period     (channel_inj_period[0]),
    .cfg_inj_bit        (channel_inj_bit[0]),
    .cfg_clear          (channel_clear[0]),
    .sts_viol_count     (sts_viol_count[0]),
    .sts_notready_count (sts_notready_count[0]),
    .sts_overflow_count (sts_overflow_count[0]),
    .sts_inject_count   (sts_inject_count[0]),
    .sts_occupancy      (sts_occupancy[0]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  gdm_channel `GDM_CHANNEL_PARAMETERS u_ch1 (
    .ck_core            (ck_core),
    .rst_core_n         (channel_reset_n[1]),
    .phy_ca             (phy1_ca),
    .phy_wdata          (phy1_wdata),
    .phy_wdbi           (phy1_wdbi),
    .phy_rdata          (phy1_rdata),
    .phy_rdbi           (phy1_rdbi),
    .phy_edc            (phy1_edc),
    .rr_addr            (rr_addr[1]),
    .rr_ce              (rr_ce[1]),
    .rr_we              (rr_we[1]),
    .rr_ld_sel          (rr_ld_sel[1]),
    .rr_wdata           (rr_wdata[1]),
    .rr_rdata           (rr_rdata[1]),
    .ld_req             (ld_req[1]),
    .ld_write           (ld_write),
    .ld_bank            (ld_bank),
    .ld_col             (ld_col),
    .ld_grant           (ld_grant[1]),
    .row_open           (row_open[1]),
    .row_open_row       (row_open_row[1]),
    .row_wr             (row_wr[1]),
    .row_wr_bank        (row_wr_bank[1]),
    .row_old_busy       (row_old_busy[1]),
    .row_ready          (row_ready[1]),
    .cfg_window         (channel_window[1]),
    .cfg_trcd           (channel_trcd[1]),
    .cfg_trp            (channel_trp[1]),
    .cfg_tras           (channel_tras[1]),
    .cfg_tccdl          (channel_tccdl[1]),
    .cfg_twrm           (channel_twrm[1]),
    .cfg_inj_enable     (channel_inj_enable[1]),
    .cfg_inj_period     (channel_inj_period[1]),
    .cfg_inj_bit        (channel_inj_bit[1]),
    .cfg_clear          (channel_clear[1]),
    .sts_viol_count     (sts_viol_count[1]),
    .sts_notready_count (sts_notready_count[1]),
    .sts_overflow_count (sts_overflow_count[1]),
    .sts_inject_count   (sts_inject_count[1]),
    .sts_occupancy      (sts_occupancy[1]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  gdm_channel `GDM_CHANNEL_PARAMETERS u_ch2 (
    .ck_core            (ck_core),
    .rst_core_n         (channel_reset_n[2]),
    .phy_ca             (phy2_ca),
    .phy_wdata          (phy2_wdata),
    .phy_wdbi           (phy2_wdbi),
    .phy_rdata          (phy2_rdata),
    .phy_rdbi           (phy2_rdbi),
    .phy_edc            (phy2_edc),
    .rr_addr            (rr_addr[2]),
    .rr_ce              (rr_ce[2]),
    .rr_we              (rr_we[2]),
    .rr_ld_sel          (rr_ld_sel[2]),
    .rr_wdata           (rr_wdata[2]),
    .rr_rdata           (rr_rdata[2]),
    .ld_req             (ld_req[2]),
    .ld_write           (ld_write),
    .ld_bank            (ld_bank),
    .ld_col             (ld_col),
    .ld_grant           (ld_grant[2]),
    .row_open           (row_open[2]),
    .row_open_row       (row_open_row[2]),
    .row_wr             (row_wr[2]),
    .row_wr_bank        (row_wr_bank[2]),
    .row_old_busy       (row_old_busy[2]),
    .row_ready          (row_ready[2]),
    .cfg_window         (channel_window[2]),
    .cfg_trcd           (channel_trcd[2]),
    .cfg_trp            (channel_trp[2]),
    .cfg_tras           (channel_tras[2]),
    .cfg_tccdl          (channel_tccdl[2]),
    .cfg_twrm           (channel_twrm[2]),
    .cfg_inj_enable     (channel_inj_enable[2]),
    .cfg_inj_period     (channel_inj_period[2]),
    .cfg_inj_bit        (channel_inj_bit[2]),
    .cfg_clear          (channel_clear[2]),
    .sts_viol_count     (sts_viol_count[2]),
    .sts_notready_count (sts_notready_count[2]),
    .sts_overflow_count (sts_overflow_count[2]),
    .sts_inject_count   (sts_inject_count[2]),
    .sts_occupancy      (sts_occupancy[2]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  gdm_channel `GDM_CHANNEL_PARAMETERS u_ch3 (
    .ck_core            (ck_core),
    .rst_core_n         (channel_reset_n[3]),
    .phy_ca             (phy3_ca),
    .phy_wdata          (phy3_wdata),
    .phy_wdbi           (phy3_wdbi),
    .phy_rdata          (phy3_rdata),
    .phy_rdbi           (phy3_rdbi),
    .phy_edc            (phy3_edc),
    .rr_addr            (rr_addr[3]),
    .rr_ce              (rr_ce[3]),
    .rr_we              (rr_we[3]),
    .rr_ld_sel          (rr_ld_sel[3]),
    .rr_wdata           (rr_wdata[3]),
    .rr_rdata           (rr_rdata[3]),
    .ld_req             (ld_req[3]),
    .ld_write           (ld_write),
    .ld_bank            (ld_bank),
    .ld_col             (ld_col),
    .ld_grant           (ld_grant[3]),
    .row_open           (row_open[3]),
    .row_open_row       (row_open_row[3]),
    .row_wr             (row_wr[3]),
    .row_wr_bank        (row_wr_bank[3]),
    .row_old_busy       (row_old_busy[3]),
    .row_ready          (row_ready[3]),
    .cfg_window         (channel_window[3]),
    .cfg_trcd           (channel_trcd[3]),
    .cfg_trp            (channel_trp[3]),
    .cfg_tras           (channel_tras[3]),
    .cfg_tccdl          (channel_tccdl[3]),
    .cfg_twrm           (channel_twrm[3]),
    .cfg_inj_enable     (channel_inj_enable[3]),
    .cfg_inj_period     (channel_inj_period[3]),
    .cfg_inj_bit        (channel_inj_bit[3]),
    .cfg_clear          (channel_clear[3]),
    .sts_viol_count     (sts_viol_count[3]),
    .sts_notready_count (sts_notready_count[3]),
    .sts_overflow_count (sts_overflow_count[3]),
    .sts_inject_count   (sts_inject_count[3]),
    .sts_occupancy      (sts_occupancy[3]),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // The top's own chains (16 and 17 ck_core, 18 ck_host, 19 ck_apb) are
  // stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

  // ===========================================================================
  // Channel registers
  // ===========================================================================

  // Each partition's reset, configuration and status pass one register in
  // the south strip and one beside the partition, and its load and unload
  // words one register beside its macros, so that every crossing of the die
  // has a cycle of its own.
  gdm_channel_regs u_regs_c0 (
    .clk                  (ck_core),
    .reset_sync_n         (core_reset_sync_n),
    .rst_core_n           (channel_reset_n[0]),
    .cfg_window           (cfg_window),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_tccdl            (cfg_tccdl),
    .cfg_twrm             (cfg_twrm),
    .cfg_inj_enable       (cfg_inj_enable[0]),
    .cfg_inj_period       (cfg_inj_period),
    .cfg_inj_bit          (cfg_inj_bit),
    .cfg_clear            (cfg_clear),
    .cfg_window_q         (channel_window[0]),
    .cfg_trcd_q           (channel_trcd[0]),
    .cfg_trp_q            (channel_trp[0]),
    .cfg_tras_q           (channel_tras[0]),
    .cfg_tccdl_q          (channel_tccdl[0]),
    .cfg_twrm_q           (channel_twrm[0]),
    .cfg_inj_enable_q     (channel_inj_enable[0]),
    .cfg_inj_period_q     (channel_inj_period[0]),
    .cfg_inj_bit_q        (channel_inj_bit[0]),
    .cfg_clear_q          (channel_clear[0]),
    .sts_viol_count       (sts_viol_count[0]),
    .sts_notready_count   (sts_notready_count[0]),
    .sts_overflow_count   (sts_overflow_count[0]),
    .sts_inject_count     (sts_inject_count[0]),
    .sts_occupancy        (sts_occupancy[0]),
    .sts_viol_count_q     (status_viol_count[0]),
    .sts_notready_count_q (status_notready_count[0]),
    .sts_overflow_count_q (status_overflow_count[0]),
    .sts_inject_count_q   (status_inject_count[0]),
    .sts_occupancy_q      (status_occupancy[0]),
    .link_stage_n         (link_reset_stage_n),
    .ld_write             (ld_write),
    .ld_group             (ld_bank[3:2]),
    .ld_grant             (ld_grant[0]),
    .ld_grant_q           (ld_grant_seen[0]),
    .load_valid           (load_valid[0]),
    .load_beat            (load_beat),
    .unload_beat          (unload_beats[0]),
    .rr_ld_sel            (rr_ld_sel[0]),
    .rr_wdata             (rr_wdata[0]),
    .macro_wdata          (macro_wdata[3:0]),
    .macro_rdata          (macro_rdata[3:0]),
    .test_enable          (scan_en)
  );

  gdm_channel_regs u_regs_c1 (
    .clk                  (ck_core),
    .reset_sync_n         (core_reset_sync_n),
    .rst_core_n           (channel_reset_n[1]),
    .cfg_window           (cfg_window),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_tccdl            (cfg_tccdl),
    .cfg_twrm             (cfg_twrm),
    .cfg_inj_enable       (cfg_inj_enable[1]),
    .cfg_inj_period       (cfg_inj_period),
    .cfg_inj_bit          (cfg_inj_bit),
    .cfg_clear            (cfg_clear),
    .cfg_window_q         (channel_window[1]),
    .cfg_trcd_q           (channel_trcd[1]),
    .cfg_trp_q            (channel_trp[1]),
    .cfg_tras_q           (channel_tras[1]),
    .cfg_tccdl_q          (channel_tccdl[1]),
    .cfg_twrm_q           (channel_twrm[1]),
    .cfg_inj_enable_q     (channel_inj_enable[1]),
    .cfg_inj_period_q     (channel_inj_period[1]),
    .cfg_inj_bit_q        (channel_inj_bit[1]),
    .cfg_clear_q          (channel_clear[1]),
    .sts_viol_count       (sts_viol_count[1]),
    .sts_notready_count   (sts_notready_count[1]),
    .sts_overflow_count   (sts_overflow_count[1]),
    .sts_inject_count     (sts_inject_count[1]),
    .sts_occupancy        (sts_occupancy[1]),
    .sts_viol_count_q     (status_viol_count[1]),
    .sts_notready_count_q (status_notready_count[1]),
    .sts_overflow_count_q (status_overflow_count[1]),
    .sts_inject_count_q   (status_inject_count[1]),
    .sts_occupancy_q      (status_occupancy[1]),
    .link_stage_n         (link_reset_stage_n),
    .ld_write             (ld_write),
    .ld_group             (ld_bank[3:2]),
    .ld_grant             (ld_grant[1]),
    .ld_grant_q           (ld_grant_seen[1]),
    .load_valid           (load_valid[1]),
    .load_beat            (load_beat),
    .unload_beat          (unload_beats[1]),
    .rr_ld_sel            (rr_ld_sel[1]),
    .rr_wdata             (rr_wdata[1]),
    .macro_wdata          (macro_wdata[7:4]),
    .macro_rdata          (macro_rdata[7:4]),
    .test_enable          (scan_en)
  );

  gdm_channel_regs u_regs_c2 (
    .clk                  (ck_core),
    .reset_sync_n         (core_reset_sync_n),
    .rst_core_n           (channel_reset_n[2]),
    .cfg_window           (cfg_window),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_tccdl            (cfg_tccdl),
    .cfg_twrm             (cfg_twrm),
    .cfg_inj_enable       (cfg_inj_enable[2]),
    .cfg_inj_period       (cfg_inj_period),
    .cfg_inj_bit          (cfg_inj_bit),
    .cfg_clear            (cfg_clear),
    .cfg_window_q         (channel_window[2]),
    .cfg_trcd_q           (channel_trcd[2]),
    .cfg_trp_q            (channel_trp[2]),
    .cfg_tras_q           (channel_tras[2]),
    .cfg_tccdl_q          (channel_tccdl[2]),
    .cfg_twrm_q           (channel_twrm[2]),
    .cfg_inj_enable_q     (channel_inj_enable[2]),
    .cfg_inj_period_q     (channel_inj_period[2]),
    .cfg_inj_bit_q        (channel_inj_bit[2]),
    .cfg_clear_q          (channel_clear[2]),
    .sts_viol_count       (sts_viol_count[2]),
    .sts_notready_count   (sts_notready_count[2]),
    .sts_overflow_count   (sts_overflow_count[2]),
    .sts_inject_count     (sts_inject_count[2]),
    .sts_occupancy        (sts_occupancy[2]),
    .sts_viol_count_q     (status_viol_count[2]),
    .sts_notready_count_q (status_notready_count[2]),
    .sts_overflow_count_q (status_overflow_count[2]),
    .sts_inject_count_q   (status_inject_count[2]),
    .sts_occupancy_q      (status_occupancy[2]),
    .link_stage_n         (link_reset_stage_n),
    .ld_write             (ld_write),
    .ld_group             (ld_bank[3:2]),
    .ld_grant             (ld_grant[2]),
    .ld_grant_q           (ld_grant_seen[2]),
    .load_valid           (load_valid[2]),
    .load_beat            (load_beat),
    .unload_beat          (unload_beats[2]),
    .rr_ld_sel            (rr_ld_sel[2]),
    .rr_wdata             (rr_wdata[2]),
    .macro_wdata          (macro_wdata[11:8]),
    .macro_rdata          (macro_rdata[11:8]),
    .test_enable          (scan_en)
  );

  gdm_channel_regs u_regs_c3 (
    .clk                  (ck_core),
    .reset_sync_n         (core_reset_sync_n),
    .rst_core_n           (channel_reset_n[3]),
    .cfg_window           (cfg_window),
    .cfg_trcd             (cfg_trcd),
    .cfg_trp              (cfg_trp),
    .cfg_tras             (cfg_tras),
    .cfg_tccdl            (cfg_tccdl),
    .cfg_twrm             (cfg_twrm),
    .cfg_inj_enable       (cfg_inj_enable[3]),
    .cfg_inj_period       (cfg_inj_period),
    .cfg_inj_bit          (cfg_inj_bit),
    .cfg_clear            (cfg_clear),
    .cfg_window_q         (channel_window[3]),
    .cfg_trcd_q           (channel_trcd[3]),
    .cfg_trp_q            (channel_trp[3]),
    .cfg_tras_q           (channel_tras[3]),
    .cfg_tccdl_q          (channel_tccdl[3]),
    .cfg_twrm_q           (channel_twrm[3]),
    .cfg_inj_enable_q     (channel_inj_enable[3]),
    .cfg_inj_period_q     (channel_inj_period[3]),
    .cfg_inj_bit_q        (channel_inj_bit[3]),
    .cfg_clear_q          (channel_clear[3]),
    .sts_viol_count       (sts_viol_count[3]),
    .sts_notready_count   (sts_notready_count[3]),
    .sts_overflow_count   (sts_overflow_count[3]),
    .sts_inject_count     (sts_inject_count[3]),
    .sts_occupancy        (sts_occupancy[3]),
    .sts_viol_count_q     (status_viol_count[3]),
    .sts_notready_count_q (status_notready_count[3]),
    .sts_overflow_count_q (status_overflow_count[3]),
    .sts_inject_count_q   (status_inject_count[3]),
    .sts_occupancy_q      (status_occupancy[3]),
    .link_stage_n         (link_reset_stage_n),
    .ld_write             (ld_write),
    .ld_group             (ld_bank[3:2]),
    .ld_grant             (ld_grant[3]),
    .ld_grant_q           (ld_grant_seen[3]),
    .load_valid           (load_valid[3]),
    .load_beat            (load_beat),
    .unload_beat          (unload_beats[3]),
    .rr_ld_sel            (rr_ld_sel[3]),
    .rr_wdata             (rr_wdata[3]),
    .macro_wdata          (macro_wdata[15:12]),
    .macro_rdata          (macro_rdata[15:12]),
    .test_enable          (scan_en)
  );

  // ===========================================================================
  // Resident-row macros
  // ===========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar g = 0; g < 4; g++) begin : g_group
      assign rr_rdata[c][256 * g +: 256] = macro_rdata[4 * c + g];
    end
  end

  gdm_rr_ram u_rr_c0_g0 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[0][0]),
    .we          (rr_we[0][0]),
    .addr        (rr_addr[0][7:0]),
    .wdata       (macro_wdata[0]),
    .rdata       (macro_rdata[0])
  );

  gdm_rr_ram u_rr_c0_g1 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[0][1]),
    .we          (rr_we[0][1]),
    .addr        (rr_addr[0][15:8]),
    .wdata       (macro_wdata[1]),
    .rdata       (macro_rdata[1])
  );

  gdm_rr_ram u_rr_c0_g2 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[0][2]),
    .we          (rr_we[0][2]),
    .addr        (rr_addr[0][23:16]),
    .wdata       (macro_wdata[2]),
    .rdata       (macro_rdata[2])
  );

  gdm_rr_ram u_rr_c0_g3 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[0][3]),
    .we          (rr_we[0][3]),
    .addr        (rr_addr[0][31:24]),
    .wdata       (macro_wdata[3]),
    .rdata       (macro_rdata[3])
  );

  gdm_rr_ram u_rr_c1_g0 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[1][0]),
    .we          (rr_we[1][0]),
    .addr        (rr_addr[1][7:0]),
    .wdata       (macro_wdata[4]),
    .rdata       (macro_rdata[4])
  );

  gdm_rr_ram u_rr_c1_g1 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[1][1]),
    .we          (rr_we[1][1]),
    .addr        (rr_addr[1][15:8]),
    .wdata       (macro_wdata[5]),
    .rdata       (macro_rdata[5])
  );

  gdm_rr_ram u_rr_c1_g2 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[1][2]),
    .we          (rr_we[1][2]),
    .addr        (rr_addr[1][23:16]),
    .wdata       (macro_wdata[6]),
    .rdata       (macro_rdata[6])
  );

  gdm_rr_ram u_rr_c1_g3 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[1][3]),
    .we          (rr_we[1][3]),
    .addr        (rr_addr[1][31:24]),
    .wdata       (macro_wdata[7]),
    .rdata       (macro_rdata[7])
  );

  gdm_rr_ram u_rr_c2_g0 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[2][0]),
    .we          (rr_we[2][0]),
    .addr        (rr_addr[2][7:0]),
    .wdata       (macro_wdata[8]),
    .rdata       (macro_rdata[8])
  );

  gdm_rr_ram u_rr_c2_g1 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[2][1]),
    .we          (rr_we[2][1]),
    .addr        (rr_addr[2][15:8]),
    .wdata       (macro_wdata[9]),
    .rdata       (macro_rdata[9])
  );

  gdm_rr_ram u_rr_c2_g2 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[2][2]),
    .we          (rr_we[2][2]),
    .addr        (rr_addr[2][23:16]),
    .wdata       (macro_wdata[10]),
    .rdata       (macro_rdata[10])
  );

  gdm_rr_ram u_rr_c2_g3 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[2][3]),
    .we          (rr_we[2][3]),
    .addr        (rr_addr[2][31:24]),
    .wdata       (macro_wdata[11]),
    .rdata       (macro_rdata[11])
  );

  gdm_rr_ram u_rr_c3_g0 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[3][0]),
    .we          (rr_we[3][0]),
    .addr        (rr_addr[3][7:0]),
    .wdata       (macro_wdata[12]),
    .rdata       (macro_rdata[12])
  );

  gdm_rr_ram u_rr_c3_g1 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[3][1]),
    .we          (rr_we[3][1]),
    .addr        (rr_addr[3][15:8]),
    .wdata       (macro_wdata[13]),
    .rdata       (macro_rdata[13])
  );

  gdm_rr_ram u_rr_c3_g2 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[3][2]),
    .we          (rr_we[3][2]),
    .addr        (rr_addr[3][23:16]),
    .wdata       (macro_wdata[14]),
    .rdata       (macro_rdata[14])
  );

  gdm_rr_ram u_rr_c3_g3 (
    .clk         (ck_core),
    .test_enable (scan_en),
    .ce          (rr_ce[3][3]),
    .we          (rr_we[3][3]),
    .addr        (rr_addr[3][31:24]),
    .wdata       (macro_wdata[15]),
    .rdata       (macro_rdata[15])
  );

  // ===========================================================================
  // Row table and load engine
  // ===========================================================================

  gdm_row_table u_row_table (
    .clk             (ck_core),
    .rst_n           (row_table_reset_n),
    .link_active     (row_table_link_n),
    .row_open        (row_open),
    .row_open_row    (row_open_row),
    .row_wr          (row_wr),
    .row_wr_bank     (row_wr_bank),
    .row_old_busy    (row_old_busy),
    .row_ready       (row_ready),
    .transfer_start  (transfer_start),
    .transfer_unload (transfer_unload),
    .transfer_bank   (transfer_bank),
    .transfer_row    (transfer_row),
    .unload_done     (unload_done),
    .load_done       (load_done),
    .rowstate_bank   (rowstate_bank),
    .rowstate_data   (rowstate_data),
    .rowstate_valid  (rowstate_valid),
    .test_enable     (scan_en)
  );

  gdm_row_engine u_row_engine (
    .clk             (ck_core),
    .rst_n           (engine_link_n),
    .transfer_start  (transfer_start),
    .transfer_unload (transfer_unload),
    .transfer_bank   (transfer_bank),
    .transfer_row    (transfer_row),
    .unload_done     (unload_done),
    .load_done       (load_done),
    .ld_req          (ld_req),
    .ld_write        (ld_write),
    .ld_bank         (ld_bank),
    .ld_col          (ld_col),
    .ld_grant        (ld_grant_seen),
    .unload_beats    (unload_beats),
    .load_valid      (load_valid),
    .load_beat       (load_beat),
    .receive_valid   (receive_valid),
    .receive_data    (receive_data),
    .receive_pop     (receive_pop),
    .transmit_full   (transmit_write_full),
    .transmit_level  (transmit_write_level),
    .transmit_valid  (transmit_write_valid),
    .transmit_data   (transmit_write_data),
    .link_error      (link_error),
    .test_enable     (scan_en)
  );

  // ===========================================================================
  // Host link
  // ===========================================================================

  gdm_async_fifo #(
    .WIDTH (128)
  ) u_receive_fifo (
    .write_clk          (ck_host),
    .write_rst_n        (link_host_reset_n),
    .write_valid        (receive_write_valid),
    .write_data         (receive_write_data),
    .write_full         (receive_write_full),
    .write_read_pointer (receive_read_pointer),
    .write_level        (),
    .read_clk           (ck_core),
    .read_rst_n         (link_core_reset_n),
    .read_pop           (receive_pop),
    .read_valid         (receive_valid),
    .read_data          (receive_data),
    .test_enable        (scan_en)
  );

  gdm_async_fifo #(
    .WIDTH (128)
  ) u_transmit_fifo (
    .write_clk          (ck_core),
    .write_rst_n        (link_core_reset_n),
    .write_valid        (transmit_write_valid),
    .write_data         (transmit_write_data),
    .write_full         (transmit_write_full),
    .write_read_pointer (),
    .write_level        (transmit_write_level),
    .read_clk           (ck_host),
    .read_rst_n         (link_host_reset_n),
    .read_pop           (transmit_pop),
    .read_valid         (transmit_valid),
    .read_data          (transmit_data),
    .test_enable        (scan_en)
  );

  // Framing, send credits and the RESTART number survive a core reset.
  gdm_host_link u_host_link (
    .clk                  (ck_host),
    .rst_n                (host_reset_n),
    .link_rst_n           (link_host_reset_n),
    .host_in_valid        (host_in_valid),
    .host_in_data         (host_in_data),
    .host_in_credit       (host_in_credit),
    .host_out_valid       (host_out_valid),
    .host_out_data        (host_out_data),
    .host_out_credit      (host_out_credit),
    .receive_valid        (receive_write_valid),
    .receive_data         (receive_write_data),
    .receive_full         (receive_write_full),
    .receive_read_pointer (receive_read_pointer),
    .transmit_valid       (transmit_valid),
    .transmit_data        (transmit_data),
    .transmit_pop         (transmit_pop),
    .link_up              (link_up_host),
    .test_enable          (scan_en)
  );

  gdm_sync u_link_up_sync (
    .clk (ck_core),
    .d   (link_up_host),
    .q   (link_up_core)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  gdm_apb_slave u_apb_slave (
    .clk             (ck_apb),
    .rst_n           (apb_reset_n),
    .core_ready      (core_ready_apb),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  gdm_core_regs u_core_regs (
    .clk             (ck_core),
    .rst_n           (core_regs_reset_n),
    .apb_active      (apb_active_core),
    .apb_core_ready  (core_ready_apb),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .link_up         (link_up_core),
    .link_error      (link_error),
    .viol_count      (status_viol_count),
    .notready_count  (status_notready_count),
    .overflow_count  (status_overflow_count),
    .inject_count    (status_inject_count),
    .occupancy       (status_occupancy),
    .rowstate_bank   (rowstate_bank),
    .rowstate_data   (rowstate_data),
    .rowstate_valid  (rowstate_valid),
    .cfg_window      (cfg_window),
    .cfg_trcd        (cfg_trcd),
    .cfg_trp         (cfg_trp),
    .cfg_tras        (cfg_tras),
    .cfg_tccdl       (cfg_tccdl),
    .cfg_twrm        (cfg_twrm),
    .cfg_inj_enable  (cfg_inj_enable),
    .cfg_inj_period  (cfg_inj_period),
    .cfg_inj_bit     (cfg_inj_bit),
    .cfg_clear       (cfg_clear)
  );

endmodule
