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

  // unload words of the channels, load word to them
  input  logic [3:0][255:0]  unload_words,
  output logic [255:0]       load_word,

  // receive FIFO, read side
  input  logic               receive_valid,
  input  logic [127:0]       receive_data,
  output logic               receive_pop,

  // transmit FIFO, write side
  input  logic               transmit_full,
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
  logic         raise;
  logic         grant;
  logic         last_word;

  // unload capture
  logic         capture_pending;
  logic         capture_full;
  logic         capture_high;
  logic         capture_clk;
  logic [255:0] capture_word;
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
  logic         take_beat;
  logic         load_high;
  logic         word_full;
  logic         low_clk;
  logic         high_clk;
  logic [127:0] load_low_word;
  logic [127:0] load_high_word;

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
        if (push_data && capture_high && word_index[6]) begin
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

  // Requests start at least eight cycles apart. An unload word is asked for
  // only when the capture register is free, so it can always take the
  // channel's word two cycles after the partition's grant.
  assign spacing_done = (spacing == 3'd7);
  assign request_active = |ld_req;
  assign grant = request_active & ld_grant[channel];
  assign unload_ready = ~header_pending & ~capture_pending & ~capture_full & ~word_index[6];
  assign raise = busy & ~request_active & spacing_done & (unload ? unload_ready : word_full);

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

  // The channel's own register takes the macro word in the cycle after the
  // partition's grant, beside its macros, and the capture register takes it
  // one cycle later. The other channels' words are zero then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_full <= 1'b0;
      capture_high <= 1'b0;
    end else begin
      capture_pending <= grant & unload;
      if (capture_pending) begin
        capture_full <= 1'b1;
        capture_high <= 1'b0;
      end else if (push_data && capture_full) begin
        capture_full <= ~capture_high;
        capture_high <= ~capture_high;
      end
    end
  end

  gdm_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_pending),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_word <= unload_words[0] | unload_words[1] | unload_words[2] | unload_words[3];
  end

  assign header = {unload ? UNLOAD : LOAD_REQ, channel, bank, row, 102'd0};
  assign end_header = {UNLOAD_END, channel, bank, row, 102'd0};
  assign transmit_valid = busy & (header_pending | capture_full | end_pending);
  assign transmit_data = header_pending ? header : (end_pending ? end_header : (capture_high ? capture_word[255:128] : capture_word[127:0]));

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
  assign take_beat = (receive_state == RECEIVE_DATA) & receive_valid & ~word_full;

  always_comb begin
    case (receive_state)
      RECEIVE_HEADER:  receive_pop = receive_valid;
      RECEIVE_DATA:    receive_pop = take_beat;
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
  // load word assembly
  // ---------------------------------------------------------------------------

  // The next word is taken only after the grant of the last one, so the load
  // word is stable from the cycle before ld_req rises until the macro write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_high <= 1'b0;
      word_full <= 1'b0;
    end else if (take_beat) begin
      load_high <= ~load_high;
      word_full <= load_high;
    end else if (grant && !unload) begin
      word_full <= 1'b0;
    end
  end

  gdm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (take_beat && !load_high),
    .test_enable (test_enable),
    .gated_clk   (low_clk)
  );

  gdm_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (take_beat && load_high),
    .test_enable (test_enable),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    load_low_word <= receive_data;
  end

  always_ff @(posedge high_clk) begin
    load_high_word <= receive_data;
  end

  assign load_word = {load_high_word, load_low_word};

endmodule
