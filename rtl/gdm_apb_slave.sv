// ============================================================================
// gdm_apb_slave.sv : APB4 slave and APB half of the register handshake
// ============================================================================

module gdm_apb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // APB4
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // register handshake to ck_core
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [27:0] request_wdata,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h47444D01;

  logic       acknowledge_seen;
  logic       setup;
  logic [9:0] word;
  logic       is_id;
  logic       readable;
  logic       writable;
  logic       refused;
  logic       core_access;
  logic       waiting;

  // ---------------------------------------------------------------------------
  // address decode
  // ---------------------------------------------------------------------------

  // paddr[1:0] is ignored, so every access addresses a whole word.
  assign word = paddr[11:2];
  assign setup = psel & ~penable;
  assign is_id = (word == 10'd0);
  assign readable = ((word[9:3] == 7'd0) & ~is_id) | ((word[9:5] == 5'b00010) & (word[2:0] <= 3'd4)) | (word[9:6] == 4'b0010);
  assign writable = (word >= 10'd2) & (word <= 10'd6);
  assign refused = pwrite ? ~writable : ~(readable | is_id);
  assign core_access = ~refused & ~is_id;

  // ---------------------------------------------------------------------------
  // transfer control
  // ---------------------------------------------------------------------------

  gdm_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // pready, pslverr and prdata are set for the single cycle that ends the
  // access phase. A request rises only once the last acknowledge is seen
  // low, and is dropped with an error if the core enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
      if (!waiting) begin
        if (setup && core_access && core_ready) begin
          waiting <= 1'b1;
        end else if (setup) begin
          pready <= 1'b1;
          pslverr <= ~is_id | pwrite;
          prdata <= (is_id && !pwrite) ? ID_VALUE : 32'd0;
        end
      end else if (!core_ready) begin
        waiting <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        pslverr <= 1'b1;
      end else if (request && acknowledge_seen) begin
        waiting <= 1'b0;
        request <= 1'b0;
        pready <= 1'b1;
        prdata <= response_data;
      end else if (!request && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  // request fields, held until the next setup phase
  always_ff @(posedge clk) begin
    if (setup && !waiting) begin
      request_address <= word;
      request_write <= pwrite;
      request_wdata <= pwdata[27:0];
      request_strobe <= pstrb;
    end
  end

endmodule
