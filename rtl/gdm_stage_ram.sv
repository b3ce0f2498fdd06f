// ============================================================================
// gdm_stage_ram.sv : staging macro wrapper, 64 x 64, two clocks
// ============================================================================

module gdm_stage_ram (
  input  logic        clk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Both clock pins share one net, so a read and a write of one word on the
  // same edge return the old word.
  fakeregfile_64x64 u_ram (
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
