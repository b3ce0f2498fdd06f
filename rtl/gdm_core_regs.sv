// ============================================================================
// gdm_core_regs.sv : core configuration, status and counter registers
// ============================================================================

module gdm_core_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               apb_active,
  input  logic               apb_core_ready,

  // register handshake, fields held by the APB side
  input  logic               request,
  input  logic [9:0]         request_address,
  input  logic               request_write,
  input  logic [27:0]        request_wdata,
  input  logic [3:0]         request_strobe,
  output logic               acknowledge,
  output logic [31:0]        response_data,

  // status
  input  logic               link_up,
  input  logic               link_error,
  input  logic [3:0][15:0]   viol_count,
  input  logic [3:0][15:0]   notready_count,
  input  logic [3:0][15:0]   overflow_count,
  input  logic [3:0][15:0]   inject_count,
  input  logic [3:0][7:0]    occupancy,

  // ROWSTATE
  output logic [5:0]         rowstate_bank,
  input  logic [14:0]        rowstate_data,
  input  logic               rowstate_valid,

  // configuration
  output logic [6:0]         cfg_window,
  output logic [10:0]        cfg_trcd,
  output logic [5:0]         cfg_trp,
  output logic [6:0]         cfg_tras,
  output logic [2:0]         cfg_tccdl,
  output logic [3:0]         cfg_twrm,
  output logic [3:0]         cfg_inj_enable,
  output logic [7:0]         cfg_inj_period,
  output logic [7:0]         cfg_inj_bit,
  output logic               cfg_clear
);

  localparam logic [2:0] WAIT_LOW     = 3'd0;
  localparam logic [2:0] IDLE         = 3'd1;
  localparam logic [2:0] EXECUTE      = 3'd2;
  localparam logic [2:0] RESPOND      = 3'd3;
  localparam logic [2:0] HOLD         = 3'd4;
  localparam logic [2:0] WAIT_REFUSE  = 3'd5;
  localparam logic [2:0] WAIT_RELEASE = 3'd6;

  localparam logic [9:0] WINDOW_WORD = 10'd2;
  localparam logic [9:0] TRCD_WORD   = 10'd3;
  localparam logic [9:0] TBANK_WORD  = 10'd4;
  localparam logic [9:0] INJECT_WORD = 10'd5;
  localparam logic [9:0] CLEAR_WORD  = 10'd6;

  logic        request_seen;
  logic        apb_ready_seen;
  logic [2:0]  state;
  logic [9:0]  address;
  logic        write;
  logic [27:0] wdata;
  logic [3:0]  strobe;
  logic        write_now;
  logic        inject_enable;
  logic [3:0]  inject_mask;
  logic        inject_written;
  logic        inject_enable_next;
  logic [3:0]  inject_mask_next;
  logic [15:0] link_error_count;
  logic [31:0] local_word;
  logic [31:0] local_q;
  logic [15:0] counter_word;
  logic [15:0] counter_q;
  logic [1:0]  channel;
  logic        rowstate_wait;

  // ---------------------------------------------------------------------------
  // handshake
  // ---------------------------------------------------------------------------

  gdm_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  gdm_sync u_apb_ready_sync (
    .clk (clk),
    .d   (apb_core_ready),
    .q   (apb_ready_seen)
  );

  // After a core reset no request is taken until the APB side has shown
  // that it saw this reset: its copy of the core reset, apb_core_ready,
  // must be seen low and then high again. The APB side answers every access
  // that is waiting while its copy is low with an error and drops the
  // request, so an access set up before the reset, even one whose request
  // rises only after a short reset has ended, is never performed. Its copy
  // stays low until the fourth ck_apb edge after the reset ends, long after
  // this side leaves reset, and it rises two ck_apb edges before the first
  // request of a new access. The request must then be seen low. An APB
  // reset, seen here straight from its pin, abandons the access.
  assign rowstate_wait = address[7] & ~rowstate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REFUSE;
      acknowledge <= 1'b0;
    end else if (state == WAIT_REFUSE) begin
      if (!apb_ready_seen) begin
        state <= WAIT_RELEASE;
      end
    end else if (state == WAIT_RELEASE) begin
      if (apb_ready_seen) begin
        state <= WAIT_LOW;
      end
    end else if (!apb_active) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= RESPOND;
        end
        RESPOND: begin
          if (!rowstate_wait) begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // request fields, taken once the request is seen
  always_ff @(posedge clk) begin
    if ((state == IDLE) && request_seen) begin
      address <= request_address;
      write <= request_write;
      wdata <= request_wdata;
      strobe <= request_strobe;
    end
  end

  assign write_now = (state == EXECUTE) & write & apb_active;

  // ---------------------------------------------------------------------------
  // configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_window <= 7'd16;
      cfg_trcd <= 11'd1200;
      cfg_trp <= 6'd12;
      cfg_tras <= 7'd24;
      cfg_tccdl <= 3'd2;
      cfg_twrm <= 4'd4;
      inject_enable <= 1'b0;
      cfg_inj_period <= 8'd0;
      cfg_inj_bit <= 8'd0;
      inject_mask <= 4'hF;
    end else if (write_now) begin
      if ((address == WINDOW_WORD) && strobe[0]) begin
        cfg_window <= wdata[6:0];
      end
      if ((address == TRCD_WORD) && strobe[0]) begin
        cfg_trcd[7:0] <= wdata[7:0];
      end
      if ((address == TRCD_WORD) && strobe[1]) begin
        cfg_trcd[10:8] <= wdata[10:8];
      end
      if ((address == TBANK_WORD) && strobe[0]) begin
        cfg_trp <= wdata[5:0];
      end
      if ((address == TBANK_WORD) && strobe[1]) begin
        cfg_tras <= wdata[14:8];
      end
      if ((address == TBANK_WORD) && strobe[2]) begin
        cfg_tccdl <= wdata[18:16];
      end
      if ((address == TBANK_WORD) && strobe[3]) begin
        cfg_twrm <= wdata[27:24];
      end
      if ((address == INJECT_WORD) && strobe[0]) begin
        inject_enable <= wdata[0];
      end
      if ((address == INJECT_WORD) && strobe[1]) begin
        cfg_inj_period <= wdata[15:8];
      end
      if ((address == INJECT_WORD) && strobe[2]) begin
        cfg_inj_bit <= wdata[23:16];
      end
      if ((address == INJECT_WORD) && strobe[3]) begin
        inject_mask <= wdata[27:24];
      end
    end
  end

  // The per-channel enable is formed from the written value, so it changes on
  // the same edge as the INJECT fields. The partitions restart their count
  // while it is low and when P or B changes.
  assign inject_written = write_now & (address == INJECT_WORD);
  assign inject_enable_next = (inject_written && strobe[0]) ? wdata[0] : inject_enable;
  assign inject_mask_next = (inject_written && strobe[3]) ? wdata[27:24] : inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inj_enable <= 4'd0;
      cfg_clear <= 1'b0;
    end else begin
      cfg_inj_enable <= {4{inject_enable_next}} & inject_mask_next;
      cfg_clear <= write_now & (address == CLEAR_WORD) & strobe[0] & wdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // LINKERR
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_error_count <= 16'd0;
    end else if (cfg_clear) begin
      link_error_count <= 16'd0;
    end else if (link_error && (link_error_count != 16'hFFFF)) begin
      link_error_count <= link_error_count + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // read data
  // ---------------------------------------------------------------------------

  always_comb begin
    case (address[2:0])
      3'd1:    local_word = {30'd0, link_up, 1'b1};
      3'd2:    local_word = {25'd0, cfg_window};
      3'd3:    local_word = {21'd0, cfg_trcd};
      3'd4:    local_word = {4'd0, cfg_twrm, 5'd0, cfg_tccdl, 1'b0, cfg_tras, 2'd0, cfg_trp};
      3'd5:    local_word = {4'd0, inject_mask, cfg_inj_bit, cfg_inj_period, 7'd0, inject_enable};
      3'd7:    local_word = {16'd0, link_error_count};
      default: local_word = 32'd0;
    endcase
  end

  assign channel = address[4:3];

  always_comb begin
    case (address[2:0])
      3'd0:    counter_word = viol_count[channel];
      3'd1:    counter_word = notready_count[channel];
      3'd2:    counter_word = overflow_count[channel];
      3'd3:    counter_word = inject_count[channel];
      3'd4:    counter_word = {8'd0, occupancy[channel]};
      default: counter_word = 16'd0;
    endcase
  end

  // The address is stable from EXECUTE on. The first mux stage is
  // registered on every cycle and the second in RESPOND, which a ROWSTATE
  // read holds until the row table shows the bank.
  always_ff @(posedge clk) begin
    local_q <= local_word;
    counter_q <= counter_word;
  end

  always_ff @(posedge clk) begin
    if (state == RESPOND) begin
      if (address[7]) begin
        response_data <= {17'd0, rowstate_data};
      end else if (address[6]) begin
        response_data <= {16'd0, counter_q};
      end else begin
        response_data <= local_q;
      end
    end
  end

  assign rowstate_bank = address[5:0];

endmodule
