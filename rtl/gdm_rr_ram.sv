// ============================================================================
// gdm_rr_ram.sv : resident-row macro wrapper, 256 x 256
// ============================================================================

module gdm_rr_ram (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // The macro draws power on every clock edge, so it is clocked only in
  // cycles with an access.
  gdm_clock_gate #(
    .DRIVES_MACRO (1'b1)
  ) u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x256 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
