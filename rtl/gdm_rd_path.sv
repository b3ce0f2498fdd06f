// ============================================================================
// gdm_rd_path.sv : read merge, DBI encode, read CRC and EDC
// ============================================================================

module gdm_rd_path (
  input  logic              ck_core,
  input  logic              rst_core_n,
  input  logic              scan_en,

  // checked column command
  input  logic              check_valid,
  input  logic              check_read,
  input  logic              check_ready,
  input  logic [1:0]        check_group,

  // staged word of the youngest hit, in the merge cycle
  input  logic              source_hit,
  input  logic [255:0]      source_data,

  // resident-row words captured at the boundary
  input  logic [3:0][255:0] row_capture,

  input  logic              write_crc_valid,
  input  logic [31:0]       write_crc,

  output logic [255:0]      phy_rdata,
  output logic [31:0]       phy_rdbi,
  output logic [31:0]       phy_edc
);

  // --------------------------------------------------------------------------
  // Command pipeline to the merge
  // --------------------------------------------------------------------------

  // read[k], ready[k] and group[k] belong to the command k stages after its
  // word.
  logic [11:4]      read;
  logic [9:4]       ready;
  logic [9:4][1:0]  group;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      read <= '0;
    end else begin
      read <= {read[10:4], check_valid && check_read};
    end
  end

  always_ff @(posedge ck_core) begin
    ready <= {ready[8:4], check_ready};
    group <= {group[8:4], check_group};
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------

  logic [255:0] row_word;
  logic [255:0] merged;

  assign row_word = row_capture[group[9]];

  // Staged entries are full words. A read of a bank that is not ready
  // returns zero bytes.
  always_comb begin
    if (!ready[9]) begin
      merged = '0;
    end else if (source_hit) begin
      merged = source_data;
    end else begin
      merged = row_word;
    end
  end

  logic         merge_clock;
  logic [255:0] merge_word;

  gdm_clock_gate u_merge_gate (
    .clk         (ck_core),
    .enable      (read[9]),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_word <= merged;
  end

  // --------------------------------------------------------------------------
  // DBI encode and output registers
  // --------------------------------------------------------------------------

  logic [255:0] encoded;
  logic [31:0]  invert;

  // A byte with five or more zeros, so three or fewer ones, is inverted.
  always_comb begin
    logic [3:0] ones;
    for (int i = 0; i < 32; i++) begin
      ones = 4'd0;
      for (int k = 0; k < 8; k++) begin
        ones = ones + 4'(merge_word[8 * i + k]);
      end
      invert[i]           = ones <= 4'd3;
      encoded[8 * i +: 8] = merge_word[8 * i +: 8] ^ {8{invert[i]}};
    end
  end

  always_ff @(posedge ck_core) begin
    if (!rst_core_n || !read[10]) begin
      phy_rdata <= '0;
      phy_rdbi  <= '0;
    end else begin
      phy_rdata <= encoded;
      phy_rdbi  <= invert;
    end
  end

  // --------------------------------------------------------------------------
  // Read CRC and EDC register
  // --------------------------------------------------------------------------

  // The CRC is linear, so the CRC of the sent burst is taken as that of the
  // merged word with DBI low plus that of the inversion pattern. Both are
  // formed beside the DBI encode, off the output registers, and held a cycle.
  logic [31:0] read_crc;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [63:0] lane_data;
      logic [63:0] lane_pattern;
      logic [7:0]  lane_dbi;
      logic [7:0]  data_crc;
      logic [7:0]  pattern_crc;
      for (genvar j = 0; j < 8; j++) begin : g_beat
        assign lane_data[8 * j +: 8]    = merge_word[8 * (16 * h + 2 * j + l) +: 8];
        assign lane_pattern[8 * j +: 8] = {8{invert[16 * h + 2 * j + l]}};
        assign lane_dbi[j]              = invert[16 * h + 2 * j + l];
      end
      gdm_crc8 u_data_crc (
        .data (lane_data),
        .dbi  (8'h00),
        .crc  (data_crc)
      );
      gdm_crc8 u_pattern_crc (
        .data (lane_pattern),
        .dbi  (lane_dbi),
        .crc  (pattern_crc)
      );
      assign read_crc[8 * (2 * h + l) +: 8] = data_crc ^ pattern_crc;
    end
  end

  logic [31:0] read_crc_held;

  always_ff @(posedge ck_core) begin
    read_crc_held <= read_crc;
  end

  // A read and a write EDC never meet, because a word holds at most one
  // column command and both land twelve cycles after it.
  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      phy_edc <= '0;
    end else if (read[11]) begin
      phy_edc <= read_crc_held;
    end else if (write_crc_valid) begin
      phy_edc <= write_crc;
    end else begin
      phy_edc <= '0;
    end
  end

endmodule
