// ============================================================================
// gdm_async_fifo.sv : eight-entry asynchronous FIFO, Gray pointers
// ============================================================================

module gdm_async_fifo #(
  parameter int WIDTH = 128
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic [3:0]       write_read_pointer,
  output logic [3:0]       write_level,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,

  // scan
  input  logic             test_enable
);

  logic [3:0]                  write_pointer;
  logic [3:0]                  write_pointer_next;
  logic [3:0]                  write_gray;
  logic [3:0]                  write_gray_seen;
  logic                        write_accept;
  logic [3:0]                  read_pointer;
  logic [3:0]                  read_pointer_next;
  logic [3:0]                  read_gray;
  logic [3:0]                  read_gray_seen;
  logic                        read_accept;
  logic [7:0][WIDTH-1:0]       entry_data;

  // ---------------------------------------------------------------------------
  // write pointer
  // ---------------------------------------------------------------------------

  assign write_full = (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});
  assign write_accept = write_valid & ~write_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // read pointer as seen by the writer, in binary
  assign write_read_pointer[3] = read_gray_seen[3];
  assign write_read_pointer[2] = write_read_pointer[3] ^ read_gray_seen[2];
  assign write_read_pointer[1] = write_read_pointer[2] ^ read_gray_seen[1];
  assign write_read_pointer[0] = write_read_pointer[1] ^ read_gray_seen[0];

  // entries in use as seen by the writer, never fewer than the true count
  assign write_level = write_pointer - write_read_pointer;

  // ---------------------------------------------------------------------------
  // storage
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    gdm_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept && (write_pointer[2:0] == i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entry_data[i] = entry;
  end

  // The word is read in the other domain. The read pointer selects it only
  // after the synchronized write pointer has passed it, so it is stable.
  assign read_data = entry_data[read_pointer[2:0]];

  // ---------------------------------------------------------------------------
  // read pointer
  // ---------------------------------------------------------------------------

  assign read_valid = (read_gray != write_gray_seen);
  assign read_accept = read_pop & read_valid;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_accept) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // pointer synchronizers
  // ---------------------------------------------------------------------------

  gdm_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  gdm_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

endmodule
