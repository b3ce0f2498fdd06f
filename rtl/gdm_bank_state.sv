// ============================================================================
// gdm_bank_state.sv : open rows and timing checks of 16 banks
// ============================================================================

module gdm_bank_state (
  input  logic              ck_core,
  input  logic              rst_core_n,

  // decode register
  input  logic [1:0]        act_valid,
  input  logic [1:0]        pre_valid,
  input  logic [1:0][15:0]  row_bank_onehot,
  input  logic [1:0][11:0]  act_row,
  input  logic              column_valid,
  input  logic              column_read,
  input  logic              column_write,
  input  logic              column_masked,
  input  logic [3:0]        column_bank,
  input  logic [15:0]       column_bank_onehot,
  input  logic [3:0]        column_group_onehot,
  input  logic [5:0]        column_address,
  input  logic              column_inject,
  input  logic [1:0]        slot_violation,

  input  logic [15:0]       row_ready,
  input  logic [15:0]       row_old_busy,

  input  logic [10:0]       cfg_trcd,
  input  logic [5:0]        cfg_trp,
  input  logic [6:0]        cfg_tras,
  input  logic [2:0]        cfg_tccdl,
  input  logic [3:0]        cfg_twrm,
  input  logic              cfg_clear,

  // checked column command
  output logic              check_valid,
  output logic              check_read,
  output logic              check_write,
  output logic              check_masked,
  output logic [3:0]        check_bank,
  output logic [5:0]        check_column,
  output logic              check_ready,
  output logic              check_inject,

  output logic [15:0]       precharge_onehot,

  output logic [15:0]       row_open,
  output logic [191:0]      row_open_row,

  output logic [15:0]       sts_viol_count,
  output logic [15:0]       sts_notready_count
);

  // A resident row is reported ready at most this many cycles after its ACT.
  // Readiness is held off until then so that a row_ready still standing for
  // the previous row of the bank is never taken for the new one.
  localparam logic [10:0] ACT_SETTLE = 11'd6;

  // --------------------------------------------------------------------------
  // Local copies of timings and row readiness
  // --------------------------------------------------------------------------

  logic [10:0] trcd;
  logic [5:0]  trp;
  logic [6:0]  tras;
  logic [2:0]  tccdl;
  logic [3:0]  twrm;
  logic [15:0] resident;
  logic        clear_pending;

  always_ff @(posedge ck_core) begin
    trcd  <= cfg_trcd;
    trp   <= cfg_trp;
    tras  <= cfg_tras;
    tccdl <= cfg_tccdl;
    twrm  <= cfg_twrm;
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      resident      <= '0;
      clear_pending <= 1'b0;
    end else begin
      resident      <= row_ready;
      clear_pending <= cfg_clear;
    end
  end

  // --------------------------------------------------------------------------
  // Bank and group state
  // --------------------------------------------------------------------------

  // The top bit of each since_ counter is sticky and means "longer ago than
  // any timing", so the increment enable comes straight from a flop.
  // since_act counts in two halves, and the carry into the upper half is set
  // a cycle early from the lower half, so neither half has a long carry.
  logic [15:0]       bank_open;
  logic [15:0][11:0] bank_row;
  logic [15:0][11:0] since_act;
  logic [15:0]       act_carry;
  logic [15:0][6:0]  since_pre;
  logic [3:0][3:0]   since_column;
  logic [3:0][4:0]   since_wrm;

  // --------------------------------------------------------------------------
  // Timing compares per bank and group
  // --------------------------------------------------------------------------

  logic [15:0] rcd_short;
  logic [15:0] ras_short;
  logic [15:0] rp_short;
  logic [15:0] settled;
  logic [15:0] bank_ready;
  logic [3:0]  ccdl_short;
  logic [3:0]  wrm_short;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      rcd_short[b]  = !since_act[b][11] && since_act[b][10:0] < trcd;
      ras_short[b]  = !since_act[b][11] && since_act[b][10:0] < {4'd0, tras};
      rp_short[b]   = !since_pre[b][6] && since_pre[b][5:0] < trp;
      settled[b]    = since_act[b][11] || since_act[b][10:0] >= ACT_SETTLE;
      bank_ready[b] = bank_open[b] && resident[b] && !row_old_busy[b] && settled[b];
    end
    for (int g = 0; g < 4; g++) begin
      ccdl_short[g] = !since_column[g][3] && since_column[g][2:0] < tccdl;
      wrm_short[g]  = !since_wrm[g][4] && since_wrm[g][3:0] < twrm;
    end
  end

  // --------------------------------------------------------------------------
  // Row command checks
  // --------------------------------------------------------------------------

  logic [1:0] act_to_open;
  logic [1:0] act_execute;
  logic [1:0] act_violation;
  logic [1:0] pre_violation;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      act_to_open[s]   = |(row_bank_onehot[s] & bank_open);
      act_execute[s]   = act_valid[s] && !act_to_open[s];
      act_violation[s] = act_valid[s] && (act_to_open[s] || |(row_bank_onehot[s] & rp_short));
      pre_violation[s] = pre_valid[s] && |(row_bank_onehot[s] & bank_open & ras_short);
    end
  end

  // --------------------------------------------------------------------------
  // Column command check
  // --------------------------------------------------------------------------

  logic column_ready;
  logic column_violation;

  assign column_ready     = |(column_bank_onehot & bank_ready);
  assign column_violation = column_valid && (|(column_bank_onehot & bank_open & rcd_short) || |(column_group_onehot & ccdl_short) || (column_masked && |(column_group_onehot & wrm_short)));

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------

  logic [15:0] act_bank;
  logic [15:0] pre_bank;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      act_bank[b] = (act_execute[0] && row_bank_onehot[0][b]) || (act_execute[1] && row_bank_onehot[1][b]);
      pre_bank[b] = (pre_valid[0] && row_bank_onehot[0][b]) || (pre_valid[1] && row_bank_onehot[1][b]);
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      bank_open <= '0;
      bank_row  <= '0;
      act_carry <= '0;
      for (int b = 0; b < 16; b++) begin
        since_act[b] <= 12'h800;
        since_pre[b] <= 7'h40;
      end
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (act_bank[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= (act_valid[0] && row_bank_onehot[0][b]) ? act_row[0] : act_row[1];
          since_act[b] <= 12'd1;
          act_carry[b] <= 1'b0;
        end else if (!since_act[b][11]) begin
          since_act[b][6:0] <= since_act[b][6:0] + 7'd1;
          act_carry[b]      <= since_act[b][6:0] == 7'h7E;
          if (act_carry[b]) begin
            since_act[b][11:7] <= since_act[b][11:7] + 5'd1;
          end
        end
        if (pre_bank[b]) begin
          bank_open[b] <= 1'b0;
          since_pre[b] <= 7'd1;
        end else if (!since_pre[b][6]) begin
          since_pre[b] <= since_pre[b] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      for (int g = 0; g < 4; g++) begin
        since_column[g] <= 4'h8;
        since_wrm[g]    <= 5'h10;
      end
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (column_valid && column_group_onehot[g]) begin
          since_column[g] <= 4'd1;
        end else if (!since_column[g][3]) begin
          since_column[g] <= since_column[g] + 4'd1;
        end
        if (column_valid && column_masked && column_group_onehot[g]) begin
          since_wrm[g] <= 5'd1;
        end else if (!since_wrm[g][4]) begin
          since_wrm[g] <= since_wrm[g] + 5'd1;
        end
      end
    end
  end

  assign row_open     = bank_open;
  assign row_open_row = bank_row;

  // --------------------------------------------------------------------------
  // Check register
  // --------------------------------------------------------------------------

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      check_valid      <= 1'b0;
      check_read       <= 1'b0;
      check_write      <= 1'b0;
      check_masked     <= 1'b0;
      check_ready      <= 1'b0;
      check_inject     <= 1'b0;
      precharge_onehot <= '0;
    end else begin
      check_valid      <= column_valid;
      check_read       <= column_read;
      check_write      <= column_write;
      check_masked     <= column_masked;
      check_ready      <= column_valid && column_ready;
      check_inject     <= column_inject;
      precharge_onehot <= pre_bank;
    end
  end

  always_ff @(posedge ck_core) begin
    check_bank   <= column_bank;
    check_column <= column_address;
  end

  // --------------------------------------------------------------------------
  // Violation and not-ready counters
  // --------------------------------------------------------------------------

  // A word adds at most one violation a slot. The column command sits in a
  // slot without a row command or a slot violation, so the sum is 0 to 2.
  logic       slot0_violation;
  logic       slot1_violation;
  logic [1:0] violation_add;
  logic       notready_add;

  assign slot0_violation = slot_violation[0] || act_violation[0] || pre_violation[0];
  assign slot1_violation = slot_violation[1] || act_violation[1] || pre_violation[1];

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      violation_add <= '0;
      notready_add  <= 1'b0;
    end else begin
      violation_add[1] <= (slot0_violation && slot1_violation) || (slot0_violation && column_violation) || (slot1_violation && column_violation);
      violation_add[0] <= slot0_violation ^ slot1_violation ^ column_violation;
      notready_add     <= column_valid && !column_ready;
    end
  end

  // Both counters are kept in two bytes with registered flags on the lower
  // byte and an all-ones flag on the upper one, so that no carry runs across
  // the whole count.
  logic viol_low_ff;
  logic viol_low_fe;
  logic viol_high_full;
  logic viol_carry;

  assign viol_carry = (violation_add == 2'd1 && viol_low_ff) || (violation_add == 2'd2 && (viol_low_ff || viol_low_fe));

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || clear_pending) begin
      sts_viol_count <= '0;
      viol_low_ff    <= 1'b0;
      viol_low_fe    <= 1'b0;
      viol_high_full <= 1'b0;
    end else if (viol_carry && viol_high_full) begin
      sts_viol_count <= 16'hFFFF;
      viol_low_ff    <= 1'b1;
      viol_low_fe    <= 1'b0;
    end else if (violation_add != 2'd0) begin
      sts_viol_count[7:0] <= sts_viol_count[7:0] + {6'd0, violation_add};
      viol_low_ff         <= (violation_add == 2'd1 && sts_viol_count[7:0] == 8'hFE) || (violation_add == 2'd2 && sts_viol_count[7:0] == 8'hFD);
      viol_low_fe         <= (violation_add == 2'd1 && sts_viol_count[7:0] == 8'hFD) || (violation_add == 2'd2 && sts_viol_count[7:0] == 8'hFC);
      if (viol_carry) begin
        sts_viol_count[15:8] <= sts_viol_count[15:8] + 8'd1;
        viol_high_full       <= sts_viol_count[15:8] == 8'hFE;
      end
    end
  end

  logic notready_low_full;
  logic notready_high_full;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || clear_pending) begin
      sts_notready_count <= '0;
      notready_low_full  <= 1'b0;
      notready_high_full <= 1'b0;
    end else if (notready_add && !(notready_low_full && notready_high_full)) begin
      sts_notready_count[7:0] <= sts_notready_count[7:0] + 8'd1;
      notready_low_full       <= sts_notready_count[7:0] == 8'hFE;
      if (notready_low_full) begin
        sts_notready_count[15:8] <= sts_notready_count[15:8] + 8'd1;
        notready_high_full       <= sts_notready_count[15:8] == 8'hFE;
      end
    end
  end

endmodule
