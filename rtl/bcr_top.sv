// Pianola-BCR top

module bcr_top
  import bcr_pkg::*;
(
  // core clock and reset
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  // lanes
  input  logic                          lane_clk0,
  input  logic                          lane_clk1,
  input  logic                          lane_clk2,
  input  logic                          lane_clk3,
  input  logic                          lane_rst_n0,
  input  logic                          lane_rst_n1,
  input  logic                          lane_rst_n2,
  input  logic                          lane_rst_n3,
  input  logic [WORD_BITS-1:0]          lane_word0,
  input  logic [WORD_BITS-1:0]          lane_word1,
  input  logic [WORD_BITS-1:0]          lane_word2,
  input  logic [WORD_BITS-1:0]          lane_word3,

  // APB
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  // FEC
  output logic                          fec_valid,
  output logic                          fec_first,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_xi,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_xq,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_yi,
  output logic [LANES*S*OUT_SAMPLE_BITS-1:0] fec_yq,
  output logic [LANES*S*2-1:0]          fec_xbits,
  output logic [LANES*S*2-1:0]          fec_ybits,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

endmodule
