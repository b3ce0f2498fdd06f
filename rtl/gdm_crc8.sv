// ============================================================================
// gdm_crc8.sv : CRC-8 over one lane and half burst
// ============================================================================

module gdm_crc8 (
  input  logic [63:0] data,
  input  logic [7:0]  dbi,
  output logic [7:0]  crc
);

  // Beat j is data[8j+7:8j] on pins 0 to 7, then dbi[j]. The serial form
  // below unrolls into one XOR tree per result bit.
  always_comb begin
    logic [7:0] state;
    logic       feedback;
    state = 8'h00;
    for (int beat = 0; beat < 8; beat++) begin
      for (int pin = 0; pin < 8; pin++) begin
        feedback = state[7] ^ data[8 * beat + pin];
        state    = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
      end
      feedback = state[7] ^ dbi[beat];
      state    = {state[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    crc = state;
  end

endmodule
