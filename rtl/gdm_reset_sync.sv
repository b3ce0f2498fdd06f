// ============================================================================
// gdm_reset_sync.sv : reset synchronizer with synchronous distribution
// ============================================================================

module gdm_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic rst_stage_n,
  output logic rst_sync_n
);

  logic sync1;
  logic sync2;
  logic hold1;
  logic hold2;

  // release synchronizer
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
    end else begin
      sync1 <= 1'b1;
      sync2 <= sync1;
    end
  end

  // Two plain stages make assertion synchronous as well as release, so that
  // every synchronous-reset register sees the reset on the same edge and a
  // macro access is never launched with half its registers reset.
  always_ff @(posedge clk) begin
    hold1 <= sync2;
    hold2 <= hold1;
  end

  // A unit away from the synchronizer takes rst_stage_n into its own copy
  // of hold2, and a unit across the die takes rst_sync_n into its own copies
  // of both stages. Either way the edge count of the reset is kept.
  assign rst_out_n = hold2;
  assign rst_stage_n = hold1;
  assign rst_sync_n = sync2;

endmodule
