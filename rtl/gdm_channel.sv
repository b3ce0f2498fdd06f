// ============================================================================
// gdm_channel.sv : one GDDR6 channel partition
// ============================================================================

module gdm_channel #(
  parameter int STAGING_DEPTH = 64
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

endmodule
