// FEC output register

module fec_out
  import bcr_pkg::*;
#(
  localparam int SAMPLE_BUS = S * OUT_SAMPLE_BITS,
  localparam int BITS_BUS = S * 2
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  // lane outputs; the lanes run in lockstep, so only lane 0's flags are read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0]                    lane_valid,
  input  logic [LANES-1:0]                    lane_first,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][SAMPLE_BUS-1:0]    lane_xi,
  input  logic [LANES-1:0][SAMPLE_BUS-1:0]    lane_xq,
  input  logic [LANES-1:0][SAMPLE_BUS-1:0]    lane_yi,
  input  logic [LANES-1:0][SAMPLE_BUS-1:0]    lane_yq,
  input  logic [LANES-1:0][BITS_BUS-1:0]      lane_xbits,
  input  logic [LANES-1:0][BITS_BUS-1:0]      lane_ybits,

  // FEC port, symbol S*k + n from symbol n of lane k
  output logic                                fec_valid,
  output logic                                fec_first,
  output logic [LANES*SAMPLE_BUS-1:0]         fec_xi,
  output logic [LANES*SAMPLE_BUS-1:0]         fec_xq,
  output logic [LANES*SAMPLE_BUS-1:0]         fec_yi,
  output logic [LANES*SAMPLE_BUS-1:0]         fec_yq,
  output logic [LANES*BITS_BUS-1:0]           fec_xbits,
  output logic [LANES*BITS_BUS-1:0]           fec_ybits
);

  // hold every output but fec_valid between payload words
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fec_valid <= 1'b0;
      fec_first <= 1'b0;
      fec_xi <= '0;
      fec_xq <= '0;
      fec_yi <= '0;
      fec_yq <= '0;
      fec_xbits <= '0;
      fec_ybits <= '0;
    end else begin
      fec_valid <= lane_valid[0];
      if (lane_valid[0]) begin
        fec_first <= lane_first[0];
        fec_xi <= lane_xi;
        fec_xq <= lane_xq;
        fec_yi <= lane_yi;
        fec_yq <= lane_yq;
        fec_xbits <= lane_xbits;
        fec_ybits <= lane_ybits;
      end
    end
  end

endmodule
