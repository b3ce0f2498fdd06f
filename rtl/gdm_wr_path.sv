// ============================================================================
// gdm_wr_path.sv : write burst capture, injection, CRC and fold merge
// ============================================================================

module gdm_wr_path (
  input  logic              ck_core,
  input  logic              rst_core_n,
  input  logic              scan_en,

  input  logic [255:0]      phy_wdata,
  input  logic [31:0]       phy_wdbi,

  // checked column command and its mask
  input  logic              check_valid,
  input  logic              check_write,
  input  logic              check_inject,
  input  logic [1:0]        check_group,
  input  logic [31:0]       column_mask,
  input  logic [7:0]        inject_bit,

  // fold source and row word, in the merge cycle
  input  logic              source_hit,
  input  logic [255:0]      source_data,
  input  logic [3:0][255:0] row_capture,

  // merged word, in the cycle before the staging write
  output logic [255:0]      merge_data,

  output logic              write_crc_valid,
  output logic [31:0]       write_crc
);

  // --------------------------------------------------------------------------
  // Command pipeline to the burst
  // --------------------------------------------------------------------------

  // write[k], inject[k] and mask[k] belong to the command k stages after
  // its word.
  logic [9:4]       write;
  logic [8:4]       inject;
  logic [9:4][31:0] mask;
  logic [9:4][1:0]  group;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      write  <= '0;
      inject <= '0;
    end else begin
      write  <= {write[8:4], check_valid && check_write};
      inject <= {inject[7:4], check_inject};
    end
  end

  always_ff @(posedge ck_core) begin
    mask  <= {mask[8:4], column_mask};
    group <= {group[8:4], check_group};
  end

  // --------------------------------------------------------------------------
  // Burst capture
  // --------------------------------------------------------------------------

  logic         burst_clock;
  logic [255:0] burst_data;
  logic [31:0]  burst_dbi;

  gdm_clock_gate u_burst_gate (
    .clk         (ck_core),
    .enable      (write[7]),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    burst_data <= phy_wdata;
    burst_dbi  <= phy_wdbi;
  end

  // --------------------------------------------------------------------------
  // Injection
  // --------------------------------------------------------------------------

  logic [255:0] flip;
  logic         pin_clock;
  logic [255:0] pin_data;
  logic [31:0]  pin_dbi;

  assign flip = inject[8] ? 256'd1 << inject_bit : 256'd0;

  gdm_clock_gate u_pin_gate (
    .clk         (ck_core),
    .enable      (write[8]),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data <= burst_data ^ flip;
    pin_dbi  <= burst_dbi;
  end

  // --------------------------------------------------------------------------
  // Write CRC
  // --------------------------------------------------------------------------

  logic [31:0] crc;

  // Lane l of half h holds bytes 16h+2j+l for beats j = 0 to 7.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar l = 0; l < 2; l++) begin : g_lane
      logic [63:0] lane_data;
      logic [7:0]  lane_dbi;
      for (genvar j = 0; j < 8; j++) begin : g_beat
        assign lane_data[8 * j +: 8] = pin_data[8 * (16 * h + 2 * j + l) +: 8];
        assign lane_dbi[j]           = pin_dbi[16 * h + 2 * j + l];
      end
      gdm_crc8 u_crc (
        .data (lane_data),
        .dbi  (lane_dbi),
        .crc  (crc[8 * (2 * h + l) +: 8])
      );
    end
  end

  logic [11:10]       crc_valid;
  logic [11:10][31:0] crc_delay;

  always_ff @(posedge ck_core) begin
    if (!rst_core_n) begin
      crc_valid <= '0;
    end else begin
      crc_valid <= {crc_valid[10], write[9]};
    end
  end

  always_ff @(posedge ck_core) begin
    crc_delay <= {crc_delay[10], crc};
  end

  assign write_crc_valid = crc_valid[11];
  assign write_crc       = crc_delay[11];

  // --------------------------------------------------------------------------
  // DBI decode and fold merge
  // --------------------------------------------------------------------------

  // Enabled bytes go over the fold source, and the rest over the row word
  // that a WRM read at its own slot, so every staged entry is a full word.
  logic [255:0] row_word;
  logic [255:0] folded;

  assign row_word = row_capture[group[9]];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (mask[9][i]) begin
        folded[8 * i +: 8] = pin_data[8 * i +: 8] ^ {8{pin_dbi[i]}};
      end else if (source_hit) begin
        folded[8 * i +: 8] = source_data[8 * i +: 8];
      end else begin
        folded[8 * i +: 8] = row_word[8 * i +: 8];
      end
    end
  end

  logic merge_clock;

  gdm_clock_gate u_merge_gate (
    .clk         (ck_core),
    .enable      (write[9]),
    .test_enable (scan_en),
    .gated_clk   (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    merge_data <= folded;
  end

endmodule
