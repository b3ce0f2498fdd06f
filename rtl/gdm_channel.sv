// ============================================================================
// gdm_channel.sv : one GDDR6 channel partition
// ============================================================================

module gdm_channel #(
  parameter int STAGING_DEPTH = 48
) (
  input  logic          ck_core,
  input  logic          rst_core_n,

  // PHY
  input  logic [39:0]   phy_ca,
  input  logic [255:0]  phy_wdata,
  input  logic [31:0]   phy_wdbi,
  output logic [255:0]  phy_rdata,
  output logic [31:0]   phy_rdbi,
  output logic [31:0]   phy_edc,

  // resident-row macros, bank group g in field g
  output logic [31:0]   rr_addr,
  output logic [3:0]    rr_ce,
  output logic [3:0]    rr_we,
  output logic [3:0]    rr_ld_sel,
  output logic [255:0]  rr_wdata,
  input  logic [1023:0] rr_rdata,

  // load and unload word access
  input  logic          ld_req,
  input  logic          ld_write,
  input  logic [3:0]    ld_bank,
  input  logic [5:0]    ld_col,
  output logic          ld_grant,

  // row table
  output logic [15:0]   row_open,
  output logic [191:0]  row_open_row,
  output logic          row_wr,
  output logic [3:0]    row_wr_bank,
  output logic [15:0]   row_old_busy,
  input  logic [15:0]   row_ready,

  // configuration
  input  logic [6:0]    cfg_window,
  input  logic [10:0]   cfg_trcd,
  input  logic [5:0]    cfg_trp,
  input  logic [6:0]    cfg_tras,
  input  logic [2:0]    cfg_tccdl,
  input  logic [3:0]    cfg_twrm,
  input  logic          cfg_inj_enable,
  input  logic [7:0]    cfg_inj_period,
  input  logic [7:0]    cfg_inj_bit,
  input  logic          cfg_clear,

  // status
  output logic [15:0]   sts_viol_count,
  output logic [15:0]   sts_notready_count,
  output logic [15:0]   sts_overflow_count,
  output logic [15:0]   sts_inject_count,
  output logic [7:0]    sts_occupancy,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------

  logic [1:0]       act_valid;
  logic [1:0]       pre_valid;
  logic [1:0][15:0] row_bank_onehot;
  logic [1:0][11:0] act_row;
  logic             column_valid;
  logic             column_read;
  logic             column_write;
  logic             column_masked;
  logic [3:0]       column_bank;
  logic [15:0]      column_bank_onehot;
  logic [3:0]       column_group_onehot;
  logic [5:0]       column_address;
  logic             column_inject;
  logic [31:0]      column_mask;
  logic [1:0]       slot_violation;
  logic [7:0]       inject_bit;

  gdm_ca_decode u_ca_decode (
    .ck_core             (ck_core),
    .rst_core_n          (rst_core_n),
    .phy_ca              (phy_ca),
    .cfg_inj_enable      (cfg_inj_enable),
    .cfg_inj_period      (cfg_inj_period),
    .cfg_inj_bit         (cfg_inj_bit),
    .cfg_clear           (cfg_clear),
    .act_valid           (act_valid),
    .pre_valid           (pre_valid),
    .row_bank_onehot     (row_bank_onehot),
    .act_row             (act_row),
    .column_valid        (column_valid),
    .column_read         (column_read),
    .column_write        (column_write),
    .column_masked       (column_masked),
    .column_bank         (column_bank),
    .column_bank_onehot  (column_bank_onehot),
    .column_group_onehot (column_group_onehot),
    .column_address      (column_address),
    .column_inject       (column_inject),
    .column_mask         (column_mask),
    .slot_violation      (slot_violation),
    .inject_bit          (inject_bit),
    .sts_inject_count    (sts_inject_count)
  );

  // --------------------------------------------------------------------------
  // Bank state
  // --------------------------------------------------------------------------

  logic        check_valid;
  logic        check_read;
  logic        check_write;
  logic        check_masked;
  logic [3:0]  check_bank;
  logic [5:0]  check_column;
  logic        check_ready;
  logic        check_inject;
  logic [15:0] precharge_onehot;

  gdm_bank_state u_bank_state (
    .ck_core             (ck_core),
    .rst_core_n          (rst_core_n),
    .act_valid           (act_valid),
    .pre_valid           (pre_valid),
    .row_bank_onehot     (row_bank_onehot),
    .act_row             (act_row),
    .column_valid        (column_valid),
    .column_read         (column_read),
    .column_write        (column_write),
    .column_masked       (column_masked),
    .column_bank         (column_bank),
    .column_bank_onehot  (column_bank_onehot),
    .column_group_onehot (column_group_onehot),
    .column_address      (column_address),
    .column_inject       (column_inject),
    .slot_violation      (slot_violation),
    .row_ready           (row_ready),
    .row_old_busy        (row_old_busy),
    .cfg_trcd            (cfg_trcd),
    .cfg_trp             (cfg_trp),
    .cfg_tras            (cfg_tras),
    .cfg_tccdl           (cfg_tccdl),
    .cfg_twrm            (cfg_twrm),
    .cfg_clear           (cfg_clear),
    .check_valid         (check_valid),
    .check_read          (check_read),
    .check_write         (check_write),
    .check_masked        (check_masked),
    .check_bank          (check_bank),
    .check_column        (check_column),
    .check_ready         (check_ready),
    .check_inject        (check_inject),
    .precharge_onehot    (precharge_onehot),
    .row_open            (row_open),
    .row_open_row        (row_open_row),
    .sts_viol_count      (sts_viol_count),
    .sts_notready_count  (sts_notready_count)
  );

  // --------------------------------------------------------------------------
  // Staging
  // --------------------------------------------------------------------------

  logic [255:0]      merge_data;
  logic              source_hit;
  logic [255:0]      source_data;
  logic              chase_valid;
  logic [5:0]        chase_index;
  logic              chase_found;
  logic [255:0]      chase_data;
  logic              commit_space;
  logic              commit_done;
  logic [5:0]        commit_done_index;
  logic              commit_issue;
  logic              commit_upcoming;
  logic [1:0]        commit_upcoming_group;
  logic              commit_arrive;
  logic [5:0]        commit_index;
  logic [255:0]      stage_data;
  logic [3:0]        stage_bank;
  logic [5:0]        stage_column;
  logic [3:0][255:0] row_capture;

  gdm_staging #(
    .STAGING_DEPTH (STAGING_DEPTH)
  ) u_staging (
    .ck_core               (ck_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .cfg_window            (cfg_window),
    .cfg_clear             (cfg_clear),
    .pre_valid             (pre_valid),
    .row_bank_onehot       (row_bank_onehot),
    .column_bank           (column_bank),
    .column_address        (column_address),
    .check_valid           (check_valid),
    .check_read            (check_read),
    .check_write           (check_write),
    .check_masked          (check_masked),
    .check_ready           (check_ready),
    .check_inject          (check_inject),
    .check_bank            (check_bank),
    .check_column          (check_column),
    .precharge_onehot      (precharge_onehot),
    .merge_data            (merge_data),
    .source_hit            (source_hit),
    .source_data           (source_data),
    .chase_valid           (chase_valid),
    .chase_index           (chase_index),
    .chase_found           (chase_found),
    .chase_data            (chase_data),
    .commit_space          (commit_space),
    .commit_done           (commit_done),
    .commit_done_index     (commit_done_index),
    .commit_issue          (commit_issue),
    .commit_upcoming       (commit_upcoming),
    .commit_upcoming_group (commit_upcoming_group),
    .commit_arrive         (commit_arrive),
    .commit_index          (commit_index),
    .stage_data            (stage_data),
    .stage_bank            (stage_bank),
    .stage_column          (stage_column),
    .row_wr                (row_wr),
    .row_wr_bank           (row_wr_bank),
    .row_old_busy          (row_old_busy),
    .sts_overflow_count    (sts_overflow_count),
    .sts_occupancy         (sts_occupancy)
  );

  // --------------------------------------------------------------------------
  // Write path
  // --------------------------------------------------------------------------

  logic        write_crc_valid;
  logic [31:0] write_crc;

  gdm_wr_path u_wr_path (
    .ck_core         (ck_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .phy_wdata       (phy_wdata),
    .phy_wdbi        (phy_wdbi),
    .check_valid     (check_valid),
    .check_write     (check_write),
    .check_inject    (check_inject),
    .check_group     (check_bank[3:2]),
    .column_mask     (column_mask),
    .inject_bit      (inject_bit),
    .source_hit      (source_hit),
    .source_data     (source_data),
    .row_capture     (row_capture),
    .merge_data      (merge_data),
    .write_crc_valid (write_crc_valid),
    .write_crc       (write_crc)
  );

  // --------------------------------------------------------------------------
  // Resident-row port
  // --------------------------------------------------------------------------

  gdm_rr_port u_rr_port (
    .ck_core               (ck_core),
    .rst_core_n            (rst_core_n),
    .scan_en               (scan_en),
    .check_valid           (check_valid),
    .check_read            (check_read),
    .check_masked          (check_masked),
    .check_ready           (check_ready),
    .check_bank            (check_bank),
    .check_column          (check_column),
    .commit_issue          (commit_issue),
    .commit_upcoming       (commit_upcoming),
    .commit_upcoming_group (commit_upcoming_group),
    .commit_arrive         (commit_arrive),
    .commit_index          (commit_index),
    .stage_data            (stage_data),
    .stage_bank            (stage_bank),
    .stage_column          (stage_column),
    .commit_space          (commit_space),
    .commit_done           (commit_done),
    .commit_done_index     (commit_done_index),
    .chase_valid           (chase_valid),
    .chase_index           (chase_index),
    .chase_found           (chase_found),
    .chase_data            (chase_data),
    .row_capture           (row_capture),
    .rr_addr               (rr_addr),
    .rr_ce                 (rr_ce),
    .rr_we                 (rr_we),
    .rr_ld_sel             (rr_ld_sel),
    .rr_wdata              (rr_wdata),
    .rr_rdata              (rr_rdata),
    .ld_req                (ld_req),
    .ld_write              (ld_write),
    .ld_bank               (ld_bank),
    .ld_col                (ld_col),
    .ld_grant              (ld_grant)
  );

  // --------------------------------------------------------------------------
  // Read path
  // --------------------------------------------------------------------------

  gdm_rd_path u_rd_path (
    .ck_core         (ck_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .check_valid     (check_valid),
    .check_read      (check_read),
    .check_ready     (check_ready),
    .check_group     (check_bank[3:2]),
    .source_hit      (source_hit),
    .source_data     (source_data),
    .row_capture     (row_capture),
    .write_crc_valid (write_crc_valid),
    .write_crc       (write_crc),
    .phy_rdata       (phy_rdata),
    .phy_rdbi        (phy_rdbi),
    .phy_edc         (phy_edc)
  );

  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
