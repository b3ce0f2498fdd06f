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

  // link reset ahead of its last stage
  input  logic              link_stage_n,

  // word access of the engine
  input  logic              ld_write,
  input  logic [1:0]        ld_group,
  input  logic              ld_grant,
  output logic              ld_grant_q,

  // load and unload beats
  input  logic              load_valid,
  input  logic [63:0]       load_beat,
  output logic [63:0]       unload_beat,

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
  logic         link_strip_n;
  logic         link_channel_n;
  logic         beat_reset_n;
  logic         beat_active_next;
  logic         load_clk;
  logic [255:0] load_word_q;
  logic [3:0][3:0] load_select;
  logic [1:0]   group_q;
  logic [3:0]   unload_take;
  logic [1:0]   capture_clk;
  logic [1:0][3:0] capture_group;
  logic [1:0][255:0] unload_capture;
  logic [1:0]   capture_take;
  logic [3:0]   unload_left;
  logic         unload_clk;
  logic [255:0] unload_word;

  // ---------------------------------------------------------------------------
  // reset
  // ---------------------------------------------------------------------------

  // The strip stage and the partition stage stand in for the last two
  // synchronizer stages, so the partition leaves reset on the same edge as
  // the units in the strip. The strip samples the synchronizer's
  // asynchronously cleared stage, so on assertion the partition can enter
  // reset one edge before or after the top's units and the other
  // partitions.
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
  // beat reset
  // ---------------------------------------------------------------------------

  // The beat registers also follow the link reset, which reaches them one
  // cycle after the engine. The engine sends no beat for many cycles after
  // the link restarts, so the late release is harmless.
  always_ff @(posedge clk) begin
    link_strip_n <= link_stage_n;
    link_channel_n <= link_strip_n;
  end

  assign beat_reset_n = rst_core_n & link_channel_n;
  assign beat_active_next = reset_strip_n & link_strip_n;

  // ---------------------------------------------------------------------------
  // load word
  // ---------------------------------------------------------------------------

  // Each beat shifts in from the top, so the word is complete after four.
  // ld_req rises at most one cycle before the last beat arrives, and the
  // grant comes at least 3 cycles after ld_req, so the word is complete a
  // cycle before the macro write. The register holds data only and takes no
  // reset.
  gdm_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_valid && beat_reset_n),
    .test_enable (test_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word_q <= {load_beat, load_word_q[255:64]};
  end

  // rr_ld_sel leaves the partition a cycle ahead of the macro write and is
  // registered beside the macro, once for each quarter of the word, so that
  // no select register drives more than 64 multiplexers. The long path into
  // the macro's write data then starts in the macro band.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      load_select[g] <= {4{rr_ld_sel[g]}};
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign macro_wdata[g][64 * q +: 64] = load_select[g][q] ? load_word_q[64 * q +: 64] : rr_wdata[64 * q +: 64];
    end
  end

  // ---------------------------------------------------------------------------
  // unload word
  // ---------------------------------------------------------------------------

  // The bank is fixed for a whole transfer, so the copy of its group is
  // settled long before the grant.
  always_ff @(posedge clk) begin
    group_q <= ld_group;
  end

  // The selects of the unload word are registers, each with a fan-out of
  // 256, and they are formed from the next cycle's reset, so they are zero
  // while the beat registers are in reset and the word then clears.
  always_ff @(posedge clk) begin
    if (!beat_active_next) begin
      unload_take <= 4'd0;
      capture_take <= 2'd0;
      unload_left <= 4'd0;
    end else begin
      unload_take <= (ld_grant && !ld_write) ? 4'd1 << group_q : 4'd0;
      capture_take <= {unload_take[3] | unload_take[2], unload_take[1] | unload_take[0]};
      unload_left <= (capture_take != 2'd0) ? 4'b1111 : unload_left >> 1;
    end
  end

  // The read data is captured beside its macro pair (groups 0 and 1, groups
  // 2 and 3) in the cycle after the read, and the unload word takes it a
  // cycle later, so neither path crosses the die after a macro access. The
  // pair's multiplexer is selected by copies of the group's low bit, one
  // for each 64-bit quarter, taken beside the pair while the transfer's
  // bank stands.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      capture_group[p] <= {4{ld_group[0]}};
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    gdm_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (unload_take[2 * p] | unload_take[2 * p + 1]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[p])
    );

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      always_ff @(posedge capture_clk[p]) begin
        unload_capture[p][64 * q +: 64] <= capture_group[p][q] ? macro_rdata[2 * p + 1][64 * q +: 64]
                                                             : macro_rdata[2 * p][64 * q +: 64];
      end
    end
  end

  // The word leaves lowest beat first, one beat a cycle. Zeros shift in
  // behind it, so the beat is zero at rest and the engine takes the OR of
  // the four channels.
  gdm_clock_gate u_unload_gate (
    .clk         (clk),
    .enable      ((capture_take != 2'd0) || unload_left[0] || !beat_reset_n),
    .test_enable (test_enable),
    .gated_clk   (unload_clk)
  );

  always_ff @(posedge unload_clk) begin
    unload_word <= {64'd0, unload_left[0] ? unload_word[255:64] : 192'd0}
                 | (capture_take[0] ? unload_capture[0] : 256'd0)
                 | (capture_take[1] ? unload_capture[1] : 256'd0);
  end

  assign unload_beat = unload_word[63:0];

endmodule
