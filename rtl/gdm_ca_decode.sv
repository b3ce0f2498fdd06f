// ============================================================================
// gdm_ca_decode.sv : command word capture and two-slot decode
// ============================================================================

module gdm_ca_decode (
  input  logic             ck_core,
  input  logic             rst_core_n,

  input  logic [39:0]      phy_ca,

  input  logic             cfg_inj_enable,
  input  logic [7:0]       cfg_inj_period,
  input  logic [7:0]       cfg_inj_bit,
  input  logic             cfg_clear,

  // row commands, one per slot
  output logic [1:0]       act_valid,
  output logic [1:0]       pre_valid,
  output logic [1:0][15:0] row_bank_onehot,
  output logic [1:0][11:0] act_row,

  // column command, at most one a word
  output logic             column_valid,
  output logic             column_read,
  output logic             column_write,
  output logic             column_masked,
  output logic [3:0]       column_bank,
  output logic [15:0]      column_bank_onehot,
  output logic [3:0]       column_group_onehot,
  output logic [5:0]       column_address,
  output logic             column_inject,
  output logic [31:0]      column_mask,

  output logic [1:0]       slot_violation,

  output logic [7:0]       inject_bit,
  output logic [15:0]      sts_inject_count
);

  // --------------------------------------------------------------------------
  // Command word register
  // --------------------------------------------------------------------------

  logic [39:0] ca_word;
  logic        mask_phase;
  logic        mask_phase_next;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      ca_word    <= '0;
      mask_phase <= 1'b0;
    end else begin
      ca_word    <= phy_ca;
      mask_phase <= mask_phase_next;
    end
  end

  // --------------------------------------------------------------------------
  // Slot fields and opcodes
  // --------------------------------------------------------------------------

  logic [1:0][3:0]  opcode;
  logic [1:0][3:0]  bank;
  logic [1:0][11:0] operand;

  assign opcode[0]  = ca_word[39:36];
  assign bank[0]    = ca_word[35:32];
  assign operand[0] = ca_word[31:20];
  assign opcode[1]  = ca_word[19:16];
  assign bank[1]    = ca_word[15:12];
  assign operand[1] = ca_word[11:0];

  logic [1:0] is_nop;
  logic [1:0] is_act;
  logic [1:0] is_pre;
  logic [1:0] is_rd;
  logic [1:0] is_wr;
  logic [1:0] is_wrm;
  logic [1:0] is_reserved;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      is_nop[s]      = opcode[s] == 4'h0;
      is_act[s]      = opcode[s] == 4'h1;
      is_pre[s]      = opcode[s] == 4'h2;
      is_rd[s]       = opcode[s] == 4'h4;
      is_wr[s]       = opcode[s] == 4'h5;
      is_wrm[s]      = opcode[s] == 4'h6;
      is_reserved[s] = !(is_nop[s] || is_act[s] || is_pre[s] || is_rd[s] || is_wr[s] || is_wrm[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Slot checks
  // --------------------------------------------------------------------------

  logic slot0_command;
  logic slot0_valid;
  logic slot0_column;
  logic slot1_command;
  logic slot1_known;
  logic slot1_column;
  logic same_bank;
  logic both_column;
  logic slot1_valid;

  // Slot 0 is mask[31:20] after a WRM, and slot 1 is mask[19:0] beside one.
  assign slot0_command   = !mask_phase;
  assign slot0_valid     = slot0_command && !is_nop[0] && !is_reserved[0];
  assign slot0_column    = is_rd[0] || is_wr[0] || is_wrm[0];
  assign mask_phase_next = slot0_valid && is_wrm[0];

  assign slot1_command = !mask_phase_next;
  assign slot1_known   = is_act[1] || is_pre[1] || is_rd[1] || is_wr[1];
  assign slot1_column  = is_rd[1] || is_wr[1];
  assign same_bank     = slot0_valid && bank[0] == bank[1];
  assign both_column   = slot0_valid && slot0_column && slot1_column;
  assign slot1_valid   = slot1_command && slot1_known && !same_bank && !both_column;

  logic [1:0] violation_next;

  assign violation_next[0] = slot0_command && is_reserved[0];
  assign violation_next[1] = slot1_command && (is_reserved[1] || is_wrm[1] || (slot1_known && (same_bank || both_column)));

  // --------------------------------------------------------------------------
  // Column command select
  // --------------------------------------------------------------------------

  logic       column_in_slot0;
  logic       column_valid_next;
  logic       column_read_next;
  logic       column_write_next;
  logic       column_masked_next;
  logic [3:0] column_bank_next;

  assign column_in_slot0    = slot0_valid && slot0_column;
  assign column_valid_next  = column_in_slot0 || (slot1_valid && slot1_column);
  assign column_read_next   = (slot0_valid && is_rd[0]) || (slot1_valid && is_rd[1]);
  assign column_write_next  = (slot0_valid && (is_wr[0] || is_wrm[0])) || (slot1_valid && is_wr[1]);
  assign column_masked_next = slot0_valid && is_wrm[0];
  assign column_bank_next   = column_in_slot0 ? bank[0] : bank[1];

  // --------------------------------------------------------------------------
  // Error injection count
  // --------------------------------------------------------------------------

  logic       inject_enable;
  logic [7:0] inject_period;
  logic [7:0] inject_count;
  logic [8:0] inject_count_plus_one;
  logic       inject_armed;
  logic       inject_restart;
  logic       inject_next;

  always_ff @(posedge ck_core) begin
    inject_enable <= cfg_inj_enable;
    inject_period <= cfg_inj_period;
    inject_bit    <= cfg_inj_bit;
  end

  // The count restarts on a new period or bit, and while injection is off,
  // because the partition sees no strobe for a write of the register.
  assign inject_restart        = !inject_enable || cfg_inj_period != inject_period || cfg_inj_bit != inject_bit;
  assign inject_armed          = inject_enable && inject_period != 8'd0;
  assign inject_count_plus_one = {1'b0, inject_count} + 9'd1;
  assign inject_next           = column_write_next && inject_armed && inject_count_plus_one >= {1'b0, inject_period};

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || inject_restart) begin
      inject_count <= '0;
    end else if (inject_next) begin
      inject_count <= '0;
    end else if (column_write_next && inject_armed) begin
      inject_count <= inject_count_plus_one[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decode register
  // --------------------------------------------------------------------------

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      act_valid      <= '0;
      pre_valid      <= '0;
      column_valid   <= 1'b0;
      column_read    <= 1'b0;
      column_write   <= 1'b0;
      column_masked  <= 1'b0;
      column_inject  <= 1'b0;
      slot_violation <= '0;
    end else begin
      act_valid[0]   <= slot0_valid && is_act[0];
      act_valid[1]   <= slot1_valid && is_act[1];
      pre_valid[0]   <= slot0_valid && is_pre[0];
      pre_valid[1]   <= slot1_valid && is_pre[1];
      column_valid   <= column_valid_next;
      column_read    <= column_read_next;
      column_write   <= column_write_next;
      column_masked  <= column_masked_next;
      column_inject  <= inject_next;
      slot_violation <= violation_next;
    end
  end

  logic [19:0] mask_low;

  always_ff @(posedge ck_core) begin
    for (int s = 0; s < 2; s++) begin
      row_bank_onehot[s] <= 16'd1 << bank[s];
      act_row[s]         <= operand[s];
    end
    column_bank         <= column_bank_next;
    column_bank_onehot  <= 16'd1 << column_bank_next;
    column_group_onehot <= 4'd1 << column_bank_next[3:2];
    column_address      <= column_in_slot0 ? operand[0][5:0] : operand[1][5:0];
    mask_low            <= column_masked_next ? ca_word[19:0] : 20'hFFFFF;
  end

  // The upper mask bits sit in slot 0 of the next word, so the whole mask
  // lines up with the command one stage after the decode register.
  always_ff @(posedge ck_core) begin
    column_mask <= {column_masked ? operand[0] : 12'hFFF, mask_low};
  end

  // --------------------------------------------------------------------------
  // Injected write counter
  // --------------------------------------------------------------------------

  logic clear_pending;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= cfg_clear;
    end
  end

  // The count is kept in two bytes with registered all-ones flags, so the
  // upper byte and the saturation see no carry chain.
  logic inject_low_full;
  logic inject_high_full;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || clear_pending) begin
      sts_inject_count <= '0;
      inject_low_full  <= 1'b0;
      inject_high_full <= 1'b0;
    end else if (column_inject && !(inject_low_full && inject_high_full)) begin
      sts_inject_count[7:0] <= sts_inject_count[7:0] + 8'd1;
      inject_low_full       <= sts_inject_count[7:0] == 8'hFE;
      if (inject_low_full) begin
        sts_inject_count[15:8] <= sts_inject_count[15:8] + 8'd1;
        inject_high_full       <= sts_inject_count[15:8] == 8'hFE;
      end
    end
  end

endmodule
