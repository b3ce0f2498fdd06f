// ============================================================================
// gdm_top.sv : four-channel GDDR6 device model, top level
// ============================================================================

module gdm_top (
  input  logic          ck_core,
  input  logic          ck_host,
  input  logic          ck_apb,
  input  logic          rst_core_n,
  input  logic          rst_host_n,
  input  logic          rst_apb_n,

  // PHY, channel 0
  input  logic [39:0]   phy0_ca,
  input  logic [255:0]  phy0_wdata,
  input  logic [31:0]   phy0_wdbi,
  output logic [255:0]  phy0_rdata,
  output logic [31:0]   phy0_rdbi,
  output logic [31:0]   phy0_edc,

  // PHY, channel 1
  input  logic [39:0]   phy1_ca,
  input  logic [255:0]  phy1_wdata,
  input  logic [31:0]   phy1_wdbi,
  output logic [255:0]  phy1_rdata,
  output logic [31:0]   phy1_rdbi,
  output logic [31:0]   phy1_edc,

  // PHY, channel 2
  input  logic [39:0]   phy2_ca,
  input  logic [255:0]  phy2_wdata,
  input  logic [31:0]   phy2_wdbi,
  output logic [255:0]  phy2_rdata,
  output logic [31:0]   phy2_rdbi,
  output logic [31:0]   phy2_edc,

  // PHY, channel 3
  input  logic [39:0]   phy3_ca,
  input  logic [255:0]  phy3_wdata,
  input  logic [31:0]   phy3_wdbi,
  output logic [255:0]  phy3_rdata,
  output logic [31:0]   phy3_rdbi,
  output logic [31:0]   phy3_edc,

  // host link
  input  logic          host_in_valid,
  input  logic [127:0]  host_in_data,
  output logic          host_in_credit,
  output logic          host_out_valid,
  output logic [127:0]  host_out_data,
  input  logic          host_out_credit,

  // APB4
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // scan
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

endmodule
