// ============================================================================
// gdm_stage_ram.sv : staging macro wrapper, 64 x 64, two clocks
// ============================================================================

module gdm_stage_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic macro_clk;

  // The macro draws power on every clock edge, so it is clocked only in
  // cycles with an access. One gate drives both clock pins, which keeps
  // them on one net, so a read and a write of one word on the same edge
  // return the old word.
  gdm_clock_gate #(
    .DRIVES_MACRO (1'b1)
  ) u_gate (
    .clk         (clk),
    .enable      (wen | ren),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk      (macro_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (macro_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
