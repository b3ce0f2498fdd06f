// ============================================================================
// gdm_clock_gate.sv : integrated clock gate wrapper
// ============================================================================

module gdm_clock_gate #(
  parameter bit DRIVES_MACRO = 1'b0
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // A gate in front of a macro clock pin is a strong SLVT cell placed at the
  // pin. The flow holds it from resizing, since the default cell took 171 ps
  // at SS into the pin and would clock the macro about 150 ps late.
  if (DRIVES_MACRO) begin : g_macro
    ICGx8DC_ASAP7_75t_SL u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : g_register
    ICGx1_ASAP7_75t_R u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
