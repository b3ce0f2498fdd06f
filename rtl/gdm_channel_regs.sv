// ============================================================================
// gdm_channel_regs.sv : top registers beside one partition and its macros
// ============================================================================

module gdm_channel_regs (
  input  logic              clk,

  // core reset from the synchronizer
  input  logic              reset_sync_n,
  output logic              rst_core_n,

  // configuration from the core registers
  input  logic [6:0]        cfg_window,
  input  logic [10:0]       cfg_trcd,
  input  logic [5:0]        cfg_trp,
  input  logic [6:0]        cfg_tras,
  input  logic [2:0]        cfg_tccdl,
  input  logic [3:0]        cfg_twrm,
  input  logic              cfg_inj_enable,
  input  logic [7:0]        cfg_inj_period,
  input  logic [7:0]        cfg_inj_bit,
  input  logic              cfg_clear,

  // configuration to the partition
  output logic [6:0]        cfg_window_q,
  output logic [10:0]       cfg_trcd_q,
  output logic [5:0]        cfg_trp_q,
  output logic [6:0]        cfg_tras_q,
  output logic [2:0]        cfg_tccdl_q,
  output logic [3:0]        cfg_twrm_q,
  output logic              cfg_inj_enable_q,
  output logic [7:0]        cfg_inj_period_q,
  output logic [7:0]        cfg_inj_bit_q,
  output logic              cfg_clear_q,

  // status from the partition
  input  logic [15:0]       sts_viol_count,
  input  logic [15:0]       sts_notready_count,
  input  logic [15:0]       sts_overflow_count,
  input  logic [15:0]       sts_inject_count,
  input  logic [7:0]        sts_occupancy,

  // status to the core registers
  output logic [15:0]       sts_viol_count_q,
  output logic [15:0]       sts_notready_count_q,
  output logic [15:0]       sts_overflow_count_q,
  output logic [15:0]       sts_inject_count_q,
  output logic [7:0]        sts_occupancy_q,

  // word access of the engine
  input  logic              ld_req,
  input  logic              ld_write,
  input  logic [1:0]        ld_group,
  input  logic              ld_grant,
  output logic              ld_grant_q,
  input  logic [255:0]      load_word,
  output logic [255:0]      unload_word,

  // resident-row macros of the channel
  input  logic [3:0]        rr_ld_sel,
  input  logic [255:0]      rr_wdata,
  output logic [3:0][255:0] macro_wdata,
  input  logic [3:0][255:0] macro_rdata,

  // scan
  input  logic              test_enable
);

  logic         reset_strip_n;
  logic [55:0]  config_strip;
  logic [71:0]  status_partition;
  logic         load_clk;
  logic [255:0] load_word_q;
  logic [1:0]   group_q;
  logic         unload_pending;
  logic         unload_held;
  logic         unload_clk;

  // ---------------------------------------------------------------------------
  // reset
  // ---------------------------------------------------------------------------

  // The strip stage and the partition stage stand in for the last two
  // synchronizer stages, so the partition sees the reset on the same edge
  // as the units in the strip.
  always_ff @(posedge clk) begin
    reset_strip_n <= reset_sync_n;
    rst_core_n <= reset_strip_n;
  end

  // ---------------------------------------------------------------------------
  // configuration and status
  // ---------------------------------------------------------------------------

  // Both cross the die in two registered steps, one in the strip and one
  // beside the partition.
  always_ff @(posedge clk) begin
    config_strip <= {cfg_window, cfg_trcd, cfg_trp, cfg_tras, cfg_tccdl, cfg_twrm,
                     cfg_inj_enable, cfg_inj_period, cfg_inj_bit, cfg_clear};
    {cfg_window_q, cfg_trcd_q, cfg_trp_q, cfg_tras_q, cfg_tccdl_q, cfg_twrm_q,
     cfg_inj_enable_q, cfg_inj_period_q, cfg_inj_bit_q, cfg_clear_q} <= config_strip;
  end

  always_ff @(posedge clk) begin
    status_partition <= {sts_viol_count, sts_notready_count, sts_overflow_count,
                         sts_inject_count, sts_occupancy};
    {sts_viol_count_q, sts_notready_count_q, sts_overflow_count_q,
     sts_inject_count_q, sts_occupancy_q} <= status_partition;
  end

  // The engine sees the grant one cycle late, and the partition ignores
  // ld_req in that cycle.
  always_ff @(posedge clk) begin
    ld_grant_q <= ld_grant;
  end

  // ---------------------------------------------------------------------------
  // load word
  // ---------------------------------------------------------------------------

  // The engine holds its load word from the cycle before ld_req rises until
  // the grant, and the grant comes at least 3 cycles after ld_req, so the
  // copy is loaded well before the macro write.
  gdm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_req && ld_write),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word_q <= load_word;
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    assign macro_wdata[g] = rr_ld_sel[g] ? load_word_q : rr_wdata;
  end

  // ---------------------------------------------------------------------------
  // unload word
  // ---------------------------------------------------------------------------

  // The bank is fixed for a whole transfer, so the copy of its group is
  // settled long before the grant.
  always_ff @(posedge clk) begin
    group_q <= ld_group;
    unload_pending <= ld_grant & ~ld_write;
    unload_held <= unload_pending;
  end

  // The word is held for one cycle and is zero otherwise, so the engine
  // takes the OR of the four channels and needs no channel select across
  // the die.
  gdm_clock_gate u_unload_gate (
    .clk         (clk),
    .enable      (unload_pending || unload_held || !rst_core_n),
    .test_enable (test_enable),
    .gated_clk   (unload_clk)
  );

  always_ff @(posedge unload_clk) begin
    if (unload_pending && rst_core_n) begin
      unload_word <= macro_rdata[group_q];
    end else begin
      unload_word <= '0;
    end
  end

endmodule
