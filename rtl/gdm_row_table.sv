// ============================================================================
// gdm_row_table.sv : resident row and state of the 64 banks
// ============================================================================

module gdm_row_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_active,

  // partitions, bank k of channel c at index 16c+k
  input  logic [63:0]  row_open,
  input  logic [767:0] row_open_row,
  input  logic [3:0]   row_wr,
  input  logic [15:0]  row_wr_bank,
  input  logic [63:0]  row_old_busy,
  output logic [63:0]  row_ready,

  // engine
  output logic         transfer_start,
  output logic         transfer_unload,
  output logic [5:0]   transfer_bank,
  output logic [11:0]  transfer_row,
  input  logic         unload_done,
  input  logic         load_done,

  // ROWSTATE read
  input  logic [5:0]   rowstate_bank,
  output logic [14:0]  rowstate_data,
  output logic         rowstate_valid,

  // scan
  input  logic         test_enable
);

  localparam logic [2:0] EMPTY     = 3'd0;
  localparam logic [2:0] LOADING   = 3'd1;
  localparam logic [2:0] READY     = 3'd2;
  localparam logic [2:0] DIRTY     = 3'd3;
  localparam logic [2:0] UNLOADING = 3'd4;

  localparam logic [2:0] SCAN        = 3'd0;
  localparam logic [2:0] SELECT      = 3'd1;
  localparam logic [2:0] CHOOSE      = 3'd6;
  localparam logic [2:0] FETCH       = 3'd2;
  localparam logic [2:0] ISSUE       = 3'd3;
  localparam logic [2:0] WAIT_UNLOAD = 3'd4;
  localparam logic [2:0] WAIT_LOAD   = 3'd5;

  logic [2:0]        phase;
  logic [5:0]        pointer;
  logic [63:0]       selected;
  logic [63:0][2:0]  bank_state;
  logic [63:0][11:0] resident;
  logic [63:0]       dirty;
  logic [63:0]       need;
  logic [3:0]        write_q;
  logic [3:0][3:0]   write_bank_q;
  logic              scanning;
  logic              start;
  logic              unload_finished;
  logic              load_finished;
  logic              abort;
  logic              select_entry;
  logic [5:0]        read_select;
  logic              read_taken;
  logic [5:0]        group_bank;
  logic              group_taken;
  logic [3:0][2:0]   group_state;
  logic [3:0][11:0]  group_row;
  logic [5:0]        choice_bank;
  logic              choice_taken;
  logic [2:0]        choice_state;
  logic [11:0]       choice_row;
  logic [5:0]        data_bank;
  logic              data_taken;
  logic [2:0]        read_state;
  logic [11:0]       read_row;

  // ---------------------------------------------------------------------------
  // swap control
  // ---------------------------------------------------------------------------

  // Between swaps the pointer moves to the first bank in need at or after
  // it, so a swap starts two cycles after its need and the banks are still
  // served in round-robin order. The search reads the need of the cycle
  // before and runs in groups of eight banks to stay within the cycle. A
  // stale need only moves the pointer, since a swap starts on the bank's
  // own need. The pointer stays on the bank for the whole swap.
  logic [63:0]      need_q;
  logic [63:0]      need_ahead;
  logic [7:0]       ahead_group;
  logic [7:0]       any_group;
  logic [7:0][2:0]  ahead_offset;
  logic [7:0][2:0]  any_offset;
  logic             ahead_found;
  logic             any_found;
  logic [2:0]       ahead_first;
  logic [2:0]       any_first;
  logic [5:0]       next_bank;

  function automatic logic [2:0] first_of_eight(input logic [7:0] bits);
    logic [2:0] first;
    first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        first = 3'(i);
      end
    end
    return first;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_q <= 64'd0;
    end else begin
      need_q <= need;
    end
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      need_ahead[b] = need_q[b] & (6'(b) >= pointer);
    end
    for (int g = 0; g < 8; g++) begin
      ahead_group[g] = |need_ahead[8 * g +: 8];
      any_group[g] = |need_q[8 * g +: 8];
      ahead_offset[g] = first_of_eight(need_ahead[8 * g +: 8]);
      any_offset[g] = first_of_eight(need_q[8 * g +: 8]);
    end
    ahead_found = |ahead_group;
    any_found = |any_group;
    ahead_first = first_of_eight(ahead_group);
    any_first = first_of_eight(any_group);
    next_bank = ahead_found ? {ahead_first, ahead_offset[ahead_first]}
                            : {any_first, any_offset[any_first]};
  end

  assign scanning = (phase == SCAN) & link_active;
  assign start = scanning & need[pointer];
  assign unload_finished = (phase == WAIT_UNLOAD) & link_active & unload_done;
  assign load_finished = (phase == WAIT_LOAD) & link_active & load_done;
  assign abort = (phase != SCAN) & ~link_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= SCAN;
      pointer <= 6'd0;
      transfer_unload <= 1'b0;
    end else if (abort) begin
      phase <= SCAN;
    end else begin
      case (phase)
        SCAN: begin
          if (start) begin
            phase <= SELECT;
            transfer_unload <= dirty[pointer];
          end else if (any_found) begin
            pointer <= next_bank;
          end
        end
        SELECT: begin
          phase <= CHOOSE;
        end
        CHOOSE: begin
          phase <= FETCH;
        end
        FETCH: begin
          phase <= ISSUE;
        end
        ISSUE: begin
          phase <= transfer_unload ? WAIT_UNLOAD : WAIT_LOAD;
        end
        WAIT_UNLOAD: begin
          if (unload_finished && need[pointer]) begin
            phase <= SELECT;
            transfer_unload <= 1'b0;
          end else if (unload_finished) begin
            phase <= SCAN;
            pointer <= pointer + 6'd1;
          end
        end
        default: begin
          if (load_finished) begin
            phase <= SCAN;
            pointer <= pointer + 6'd1;
          end
        end
      endcase
    end
  end

  assign transfer_start = (phase == ISSUE);
  assign transfer_bank = pointer;

  // ---------------------------------------------------------------------------
  // row writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 4'd0;
    end else begin
      write_q <= row_wr;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q <= row_wr_bank;
  end

  // ---------------------------------------------------------------------------
  // banks
  // ---------------------------------------------------------------------------

  for (genvar b = 0; b < 64; b++) begin : g_bank
    logic        resident_clk;
    logic [11:0] resident_row;
    logic [2:0]  state;
    logic        free_q;
    logic        match_q;
    logic        ready_q;
    logic        usable;
    logic        resident_valid;
    logic        write_hit;
    logic        state_write;
    logic [2:0]  state_next;
    logic        load_start;

    assign selected[b] = (pointer == b);
    assign usable = (state == READY) | (state == DIRTY);
    assign resident_valid = usable | (state == UNLOADING);
    assign write_hit = write_q[b / 16] & (write_bank_q[b / 16] == 4'(b % 16));

    // The next state is formed in each bank from its own need and dirty
    // bits, so the pointer's choice of a bank is not carried back across
    // the strip to the 64 states in the same cycle.
    always_comb begin
      state_write = selected[b];
      load_start = 1'b0;
      state_next = READY;
      if (abort) begin
        state_next = transfer_unload ? DIRTY : EMPTY;
      end else if (scanning && need[b]) begin
        state_next = dirty[b] ? UNLOADING : LOADING;
        load_start = selected[b] & ~dirty[b];
      end else if (unload_finished) begin
        state_next = need[b] ? LOADING : READY;
        load_start = selected[b] & need[b];
      end else if (!load_finished) begin
        state_write = 1'b0;
      end
    end

    // resident row, taken from the open row when a load starts
    gdm_clock_gate u_resident_gate (
      .clk         (clk),
      .enable      (load_start),
      .test_enable (test_enable),
      .gated_clk   (resident_clk)
    );

    always_ff @(posedge resident_clk) begin
      resident_row <= row_open_row[12 * b +: 12];
    end

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= EMPTY;
      end else if (state_write) begin
        state <= state_next;
      end else if (write_hit && (state == READY)) begin
        state <= DIRTY;
      end
    end

    // Stage one samples the partition, so open, old-row and match belong to
    // one cycle; stage two forms readiness. A bank counts as free while it is
    // open and has no old-row entries, which both a swap and readiness need.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free_q <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        free_q <= row_open[b] & ~row_old_busy[b];
        ready_q <= free_q & match_q & usable;
      end
    end

    always_ff @(posedge clk) begin
      match_q <= (resident_row == row_open_row[12 * b +: 12]);
    end

    assign bank_state[b] = state;
    assign resident[b] = resident_row;
    assign dirty[b] = (state == DIRTY);
    assign need[b] = free_q & ~(match_q & resident_valid);
    assign row_ready[b] = ready_q;
  end

  // ---------------------------------------------------------------------------
  // shared read port
  // ---------------------------------------------------------------------------

  // The swap takes the port for one cycle to read the row of the bank it
  // serves. The 64-way mux is split over three registered stages: the bank
  // within each channel, the channel across the strip, then the row of an
  // empty bank is read as zero. Each stage carries the bank it holds, so a
  // ROWSTATE read waits until rowstate_valid shows its own bank.
  assign select_entry = start | (unload_finished & need[pointer]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= 6'd0;
      read_taken <= 1'b0;
      group_bank <= 6'd0;
      group_taken <= 1'b1;
      choice_bank <= 6'd0;
      choice_taken <= 1'b1;
      data_bank <= 6'd0;
      data_taken <= 1'b1;
    end else begin
      read_select <= select_entry ? pointer : rowstate_bank;
      read_taken <= select_entry;
      group_bank <= read_select;
      group_taken <= read_taken;
      choice_bank <= group_bank;
      choice_taken <= group_taken;
      data_bank <= choice_bank;
      data_taken <= choice_taken;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_read_group
    always_ff @(posedge clk) begin
      group_state[c] <= bank_state[16 * c + read_select[3:0]];
      group_row[c] <= resident[16 * c + read_select[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    choice_state <= group_state[group_bank[5:4]];
    choice_row <= group_row[group_bank[5:4]];
  end

  assign read_state = choice_state;
  assign read_row = (choice_state == EMPTY) ? 12'd0 : choice_row;

  always_ff @(posedge clk) begin
    rowstate_data <= {read_state, read_row};
  end

  assign rowstate_valid = ~data_taken & (data_bank == rowstate_bank);

  assign transfer_row = rowstate_data[11:0];

endmodule
