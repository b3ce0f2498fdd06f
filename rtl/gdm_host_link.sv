// ============================================================================
// gdm_host_link.sv : host end of the credit-based emulator link
// ============================================================================

module gdm_host_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,

  // host link
  input  logic         host_in_valid,
  input  logic [127:0] host_in_data,
  output logic         host_in_credit,
  output logic         host_out_valid,
  output logic [127:0] host_out_data,
  input  logic         host_out_credit,

  // receive FIFO, write side
  output logic         receive_valid,
  output logic [127:0] receive_data,
  input  logic         receive_full,
  input  logic [3:0]   receive_read_pointer,

  // transmit FIFO, read side
  input  logic         transmit_valid,
  input  logic [127:0] transmit_data,
  output logic         transmit_pop,

  // status
  output logic         link_up,

  // scan
  input  logic         test_enable
);

  localparam logic [7:0] LOAD_DATA   = 8'h01;
  localparam logic [7:0] RESTART_ACK = 8'h03;
  localparam logic [7:0] UNLOAD      = 8'h82;
  localparam logic [7:0] RESTART     = 8'h83;

  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic         out_credit_q;
  logic         in_message;
  logic [6:0]   in_beat_count;
  logic         out_message;
  logic [6:0]   out_beat_count;
  logic         in_header;
  logic         out_header;
  logic         restart_pending;
  logic [7:0]   restart_number;
  logic [7:0]   restart_number_next;
  logic         restart_waiting;
  logic         restart_ack_seen;
  logic [3:0]   credit_pointer;
  logic [3:0]   credit_limit;
  logic         credit_due;
  logic [7:0]   out_credits;
  logic         out_credit_held;
  logic         out_credit_counted;
  logic         send_data;
  logic         send_filler;
  logic         send_restart;
  logic         send_beat;
  logic         load_out;
  logic [127:0] out_beat;
  logic         out_clk;

  // ---------------------------------------------------------------------------
  // port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      in_valid_q <= host_in_valid;
      out_credit_q <= host_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= host_in_data;
  end

  // ---------------------------------------------------------------------------
  // framing
  // ---------------------------------------------------------------------------

  // A flag marks a message with data beats, and its count wraps to zero on
  // the last of the 128. Both follow every beat on the port, discarded ones
  // included, and only rst_n clears them, so a core reset never turns a data
  // beat into a header.
  assign in_header = ~in_message;
  assign out_header = ~out_message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_message <= 1'b0;
      in_beat_count <= 7'd0;
    end else if (in_valid_q && in_header) begin
      in_message <= (in_data_q[127:120] == LOAD_DATA);
    end else if (in_valid_q) begin
      in_message <= (in_beat_count != 7'd127);
      in_beat_count <= in_beat_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_message <= 1'b0;
      out_beat_count <= 7'd0;
    end else if (send_beat && out_header) begin
      out_message <= (transmit_data[127:120] == UNLOAD);
    end else if (send_beat) begin
      out_message <= (out_beat_count != 7'd127);
      out_beat_count <= out_beat_count + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // restart
  // ---------------------------------------------------------------------------

  // After either reset the message that was being sent is completed with
  // filler, then RESTART goes out without a credit. Only an acknowledgement
  // in a header beat that returns the latest number brings the link up.
  assign restart_waiting = ~restart_pending & ~link_up;
  assign restart_ack_seen = in_valid_q & in_header & (in_data_q[127:120] == RESTART_ACK) & (in_data_q[7:0] == restart_number);
  assign restart_number_next = restart_number + 8'd1;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      restart_pending <= 1'b1;
      link_up <= 1'b0;
    end else begin
      if (send_restart) begin
        restart_pending <= 1'b0;
      end
      if (restart_waiting && restart_ack_seen) begin
        link_up <= 1'b1;
      end
    end
  end

  // The number starts at all ones, so the first RESTART after a host reset
  // carries zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_number <= 8'hFF;
    end else if (send_restart) begin
      restart_number <= restart_number_next;
    end
  end

  // ---------------------------------------------------------------------------
  // receive path
  // ---------------------------------------------------------------------------

  // Beats before the acknowledgement, the acknowledgement included, are dropped.
  assign receive_valid = in_valid_q & link_up;
  assign receive_data = in_data_q;

  // Credits chase the freed places: eight ahead of the read pointer.
  assign credit_limit = {~receive_read_pointer[3], receive_read_pointer[2:0]};
  assign credit_due = link_up & (credit_pointer != credit_limit);

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      host_in_credit <= 1'b0;
      credit_pointer <= 4'd0;
    end else begin
      host_in_credit <= credit_due;
      if (credit_due) begin
        credit_pointer <= credit_pointer + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // transmit path
  // ---------------------------------------------------------------------------

  // Nothing is sent while either reset is applied. The FIFO pointers of the
  // two domains leave their old values on different edges, and a beat taken
  // in that gap would also be counted by the framing.
  assign out_credit_held = (out_credits != 8'd0);
  assign send_data = link_rst_n & link_up & transmit_valid & out_credit_held;
  assign send_filler = link_rst_n & restart_pending & ~out_header & out_credit_held;
  assign send_restart = link_rst_n & restart_pending & out_header;
  assign send_beat = send_data | send_filler;
  assign transmit_pop = send_data;

  // Credits are counted across a core reset, because the filler is sent
  // against them. The acknowledgement starts the count again from zero.
  assign out_credit_counted = out_credit_q & (out_credits != 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credits <= 8'd0;
    end else if (restart_waiting && restart_ack_seen) begin
      out_credits <= 8'd0;
    end else if (out_credit_counted && !send_beat) begin
      out_credits <= out_credits + 8'd1;
    end else if (send_beat && !out_credit_q) begin
      out_credits <= out_credits - 8'd1;
    end
  end

  assign load_out = send_beat | send_restart;

  always_comb begin
    if (send_data) begin
      out_beat = transmit_data;
    end else if (send_restart) begin
      out_beat = {RESTART, 112'd0, restart_number_next};
    end else begin
      out_beat = 128'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_out_valid <= 1'b0;
    end else begin
      host_out_valid <= load_out;
    end
  end

  gdm_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    host_out_data <= out_beat;
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Simulation may start from any state, and the reset reaches this unit
  // through registered copies, so the checks wait for its first reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (link_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // The emulator sends only against a credit, so the receive FIFO never overflows.
  assert property (@(posedge clk) disable iff (!reset_seen || link_rst_n !== 1'b1) !(receive_valid && receive_full));
`endif

endmodule
