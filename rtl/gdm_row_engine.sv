// ============================================================================
// gdm_row_engine.sv : row load and unload engine, message framing
// ============================================================================

module gdm_row_engine (
  input  logic               clk,
  input  logic               rst_n,

  // transfer from the row table
  input  logic               transfer_start,
  input  logic               transfer_unload,
  input  logic [5:0]         transfer_bank,
  input  logic [11:0]        transfer_row,
  output logic               unload_done,
  output logic               load_done,

  // word access through the partitions
  output logic [3:0]         ld_req,
  output logic               ld_write,
  output logic [3:0]         ld_bank,
  output logic [5:0]         ld_col,
  input  logic [3:0]         ld_grant,   // one cycle after the partition's grant

  // unload beats of the channels, load beat to them
  input  logic [3:0][63:0]   unload_beats,
  output logic [3:0]         load_valid,
  output logic [63:0]        load_beat,

  // receive FIFO, read side
  input  logic               receive_valid,
  input  logic [127:0]       receive_data,
  output logic               receive_pop,

  // transmit FIFO, write side
  input  logic               transmit_full,
  input  logic [3:0]         transmit_level,
  output logic               transmit_valid,
  output logic [127:0]       transmit_data,

  // unexpected message
  output logic               link_error,

  // scan
  input  logic               test_enable
);

  localparam logic [7:0] LOAD_DATA  = 8'h01;
  localparam logic [7:0] UNLOAD_ACK = 8'h02;
  localparam logic [7:0] LOAD_REQ   = 8'h81;
  localparam logic [7:0] UNLOAD     = 8'h82;
  localparam logic [7:0] UNLOAD_END = 8'h84;

  localparam logic [1:0] RECEIVE_HEADER  = 2'd0;
  localparam logic [1:0] RECEIVE_DECIDE  = 2'd1;
  localparam logic [1:0] RECEIVE_DATA    = 2'd2;
  localparam logic [1:0] RECEIVE_DISCARD = 2'd3;

  // transfer
  logic         busy;
  logic         unload;
  logic [1:0]   channel;
  logic [3:0]   bank;
  logic [11:0]  row;
  logic         header_pending;
  logic         load_requested;
  logic         load_taken;
  logic         unload_sent;
  logic         end_pending;
  logic [127:0] header;
  logic [127:0] end_header;
  logic         push;

  // word access
  logic [6:0]   word_index;
  logic [2:0]   spacing;
  logic         spacing_done;
  logic         request_active;
  logic         unload_ready;
  logic         transmit_room;
  logic         raise;
  logic         grant;
  logic         last_word;

  // unload capture
  logic [6:1]   unload_stage;
  logic         capture_clk;
  logic         even_clk;
  logic [63:0]  capture_beat;
  logic [63:0]  capture_even;
  logic         data_ready;
  logic         push_data;

  // receive parser and load assembly
  logic [1:0]   receive_state;
  logic [6:0]   beat_count;
  logic [17:0]  header_fields;
  logic         header_is_load;
  logic         header_is_ack;
  logic         header_matches;
  logic         take_load;
  logic         take_ack;
  logic         launch;
  logic [1:0]   launch_index;
  logic         word_full;
  logic         load_ready;
  logic         launch_clk;

  // ---------------------------------------------------------------------------
  // transfer state
  // ---------------------------------------------------------------------------

  assign push = transmit_valid & ~transmit_full;
  assign push_data = push & ~header_pending & ~end_pending;
  assign last_word = (word_index == 7'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      unload <= 1'b0;
      channel <= 2'd0;
      bank <= 4'd0;
      row <= 12'd0;
      header_pending <= 1'b0;
      load_requested <= 1'b0;
      load_taken <= 1'b0;
      unload_sent <= 1'b0;
      end_pending <= 1'b0;
      word_index <= 7'd0;
      unload_done <= 1'b0;
      load_done <= 1'b0;
    end else begin
      unload_done <= 1'b0;
      load_done <= 1'b0;
      if (transfer_start && !busy) begin
        busy <= 1'b1;
        unload <= transfer_unload;
        channel <= transfer_bank[5:4];
        bank <= transfer_bank[3:0];
        row <= transfer_row;
        header_pending <= 1'b1;
        load_requested <= 1'b0;
        load_taken <= 1'b0;
        unload_sent <= 1'b0;
        end_pending <= 1'b0;
        word_index <= 7'd0;
      end else begin
        if (push && header_pending) begin
          header_pending <= 1'b0;
          load_requested <= ~unload;
        end
        if (grant) begin
          word_index <= word_index + 7'd1;
        end
        // UNLOAD_END follows the last data beat, and only a complete
        // UNLOAD gets one, so the emulator never writes a cut row.
        if (push_data && unload_stage[6] && word_index[6]) begin
          end_pending <= 1'b1;
        end
        if (push && end_pending) begin
          end_pending <= 1'b0;
          unload_sent <= 1'b1;
        end
        if (take_load) begin
          load_taken <= 1'b1;
        end
        if (take_ack) begin
          busy <= 1'b0;
          unload_done <= 1'b1;
        end
        if (grant && !unload && last_word) begin
          busy <= 1'b0;
          load_done <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // word requests
  // ---------------------------------------------------------------------------

  // Requests start at least eight cycles apart. The beats of an unload word
  // are pushed at fixed cycles and cannot wait, so a word is asked for only
  // while the transmit FIFO has room for its two halves and for the two of
  // the word still in flight. The level is registered, and the limit of 3
  // covers the one push that it may miss.
  always_ff @(posedge clk) begin
    transmit_room <= (transmit_level <= 4'd3);
  end

  assign spacing_done = (spacing == 3'd7);
  assign request_active = |ld_req;
  assign grant = request_active & ld_grant[channel];
  assign unload_ready = ~header_pending & ~word_index[6] & transmit_room;
  assign raise = busy & ~request_active & spacing_done & (unload ? unload_ready : load_ready);

  // The bank is fixed for the transfer and the word index moves only on a
  // grant, so both registers hold the request fields steady without copies.
  assign ld_bank = bank;
  assign ld_col = word_index[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_req <= 4'd0;
      ld_write <= 1'b0;
      spacing <= 3'd7;
    end else if (raise) begin
      ld_req <= 4'd1 << channel;
      ld_write <= ~unload;
      spacing <= 3'd0;
    end else begin
      if (grant) begin
        ld_req <= 4'd0;
      end
      if (!spacing_done) begin
        spacing <= spacing + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // unload capture and transmit framing
  // ---------------------------------------------------------------------------

  // The channel sends its word in four beats from the second cycle after the
  // grant is seen here, and the other channels' beats are zero then. Bit i of
  // unload_stage marks cycle i after that grant. Each odd beat is pushed
  // with the even beat before it as one 128-bit half.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_stage <= '0;
    end else begin
      unload_stage <= {unload_stage[5:1], grant & unload};
    end
  end

  gdm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((|unload_stage[5:2]) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture_beat <= '0;
    end else begin
      capture_beat <= unload_beats[0] | unload_beats[1] | unload_beats[2] | unload_beats[3];
    end
  end

  gdm_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (unload_stage[3] || unload_stage[5] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    if (!rst_n) begin
      capture_even <= '0;
    end else begin
      capture_even <= capture_beat;
    end
  end

  assign data_ready = unload_stage[4] | unload_stage[6];

  assign header = {unload ? UNLOAD : LOAD_REQ, channel, bank, row, 102'd0};
  assign end_header = {UNLOAD_END, channel, bank, row, 102'd0};
  assign transmit_valid = busy & (header_pending | end_pending | data_ready);
  assign transmit_data = header_pending ? header : (end_pending ? end_header : {capture_beat, capture_even});

  // ---------------------------------------------------------------------------
  // receive parser
  // ---------------------------------------------------------------------------

  // The type is decoded as the header is taken, and the bank and row fields
  // are registered and compared in the next cycle, to keep the FIFO read mux
  // off the wide compare.
  always_ff @(posedge clk) begin
    if ((receive_state == RECEIVE_HEADER) && receive_valid) begin
      header_is_load <= (receive_data[127:120] == LOAD_DATA);
      header_is_ack <= (receive_data[127:120] == UNLOAD_ACK);
      header_fields <= receive_data[119:102];
    end
  end

  assign header_matches = (header_fields == {channel, bank, row});

  assign take_load = (receive_state == RECEIVE_DECIDE) & header_is_load & header_matches & busy & ~unload & load_requested & ~load_taken;
  assign take_ack = (receive_state == RECEIVE_DECIDE) & header_is_ack & header_matches & busy & unload & unload_sent;
  assign launch = (receive_state == RECEIVE_DATA) & receive_valid & ~word_full;

  always_comb begin
    case (receive_state)
      RECEIVE_HEADER:  receive_pop = receive_valid;
      RECEIVE_DATA:    receive_pop = launch & launch_index[0];
      RECEIVE_DISCARD: receive_pop = receive_valid;
      default:         receive_pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_state <= RECEIVE_HEADER;
      beat_count <= 7'd0;
      link_error <= 1'b0;
    end else begin
      link_error <= 1'b0;
      case (receive_state)
        RECEIVE_HEADER: begin
          if (receive_valid) begin
            receive_state <= RECEIVE_DECIDE;
          end
        end
        RECEIVE_DECIDE: begin
          beat_count <= 7'd0;
          if (take_load) begin
            receive_state <= RECEIVE_DATA;
          end else if (header_is_load) begin
            receive_state <= RECEIVE_DISCARD;
            link_error <= 1'b1;
          end else begin
            receive_state <= RECEIVE_HEADER;
            link_error <= ~take_ack;
          end
        end
        default: begin
          if (receive_pop) begin
            beat_count <= beat_count + 7'd1;
            if (beat_count == 7'd127) begin
              receive_state <= RECEIVE_HEADER;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // load beats
  // ---------------------------------------------------------------------------

  // Each 128-bit entry of the receive FIFO leaves as two beats, low half
  // first, and is popped with its second. The next word is sent only after
  // the grant of the last one, so the channel's word is stable until its
  // macro write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_index <= 2'd0;
      word_full <= 1'b0;
    end else if (launch) begin
      launch_index <= launch_index + 2'd1;
      word_full <= (launch_index == 2'd3);
    end else if (grant && !unload) begin
      word_full <= 1'b0;
    end
  end

  // The request may rise with the third beat, since the fourth comes from
  // the FIFO entry already at its output and follows in the next cycle.
  assign load_ready = word_full | (launch & launch_index[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 4'd0;
    end else begin
      load_valid <= launch ? 4'd1 << channel : 4'd0;
    end
  end

  gdm_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    if (!rst_n) begin
      load_beat <= '0;
    end else begin
      load_beat <= launch_index[0] ? receive_data[127:64] : receive_data[63:0];
    end
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Simulation may start from any state, and the reset reaches this unit
  // through registered copies, so the checks wait for its first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  unload_push_taken: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) data_ready |-> !transmit_full && !header_pending && !end_pending);
`endif

endmodule
