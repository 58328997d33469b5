// Window exchange

module window_xchg
  import bcr_pkg::*;
#(
  localparam int BSUM_BUS = POLS * 2 * BSUM_BITS,
  localparam int PHI_BUS = POLS * ANGLE_BITS,
  localparam int QUAD_BUS = POLS * 2
) (
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // The lanes run in lockstep, so only lane 0's strobes are read.
  // verilator lint_off UNUSEDSIGNAL

  // block sums
  input  logic [LANES-1:0]                   bsum_valid,
  input  logic [LANES-1:0]                   bsum_first,
  input  logic [LANES-1:0]                   bsum_end,
  input  logic [LANES-1:0][BSUM_BUS-1:0]     bsum,
  output logic                               win_valid,
  output logic [LANES-1:0][BSUM_BUS-1:0]     bsum_left,
  output logic [LANES-1:0][BSUM_BUS-1:0]     bsum_right,

  // block phases
  input  logic [LANES-1:0]                   phi_valid,
  input  logic [LANES-1:0]                   phi_first,
  input  logic [LANES-1:0][PHI_BUS-1:0]      phi,
  output logic [LANES-1:0][PHI_BUS-1:0]      phi_prev,

  // quadrant jumps and offsets
  input  logic [LANES-1:0]                   jump_valid,
  input  logic [LANES-1:0]                   jump_first,
  input  logic [LANES-1:0][QUAD_BUS-1:0]     jump,
  output logic [LANES-1:0][QUAD_BUS-1:0]     qoffset,

  // last quadrants
  input  logic [LANES-1:0]                   qlast_valid,
  input  logic [LANES-1:0]                   qlast_first,
  input  logic [LANES-1:0][QUAD_BUS-1:0]     qlast,
  output logic [LANES-1:0][QUAD_BUS-1:0]     qprev,
  // verilator lint_on UNUSEDSIGNAL

  // test
  input  logic                               scan_en
);

  localparam int LAST = LANES - 1;

  // take the strobes from lane 0
  logic bsum_strobe;
  logic bsum_boundary;

  assign bsum_strobe = bsum_valid[0] | bsum_end[0];
  assign bsum_boundary = bsum_first[0] | bsum_end[0];

  // hold the pending word and the presented one
  logic [LANES-1:0][BSUM_BUS-1:0] pending;
  logic                           pending_valid;
  logic                           pending_first;
  logic [LANES-1:0][BSUM_BUS-1:0] presented;
  logic [BSUM_BUS-1:0]            presented_left;
  logic [BSUM_BUS-1:0]            presented_right;

  // present the pending word on every strobe
  // The word presented before it is still in presented, so its lane 3 is the
  // left neighbour of lane 0 unless the pending word opened a burst or had
  // no word before it.
  logic                           pending_clk;
  logic                           presented_clk;

  bcr_clock_gate u_pending_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | bsum_valid[0]),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  bcr_clock_gate u_presented_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | bsum_strobe),
    .scan_en (scan_en),
    .gclk    (presented_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= bsum_strobe & pending_valid;
    end
  end

  always_ff @(posedge presented_clk) begin
    if (!core_rst_n) begin
      presented <= '0;
      presented_left <= '0;
      presented_right <= '0;
      pending_valid <= 1'b0;
      pending_first <= 1'b0;
    end else begin
      presented <= pending;
      presented_left <= pending_first ? '0 : presented[LAST];
      presented_right <= bsum_boundary ? '0 : bsum[0];
      pending_valid <= bsum_valid[0];
      pending_first <= bsum_boundary | ~pending_valid;
    end
  end

  always_ff @(posedge pending_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= bsum;
    end
  end

  // order the neighbours around the ring
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      bsum_left[k] = (k == 0) ? presented_left : presented[(k+LAST)%LANES];
      bsum_right[k] = (k == LAST) ? presented_right : presented[(k+1)%LANES];
    end
  end

  // pass on the previous block phases
  logic [PHI_BUS-1:0]  last_lane_phi;
  logic                phi_clk;

  bcr_clock_gate u_phi_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | phi_valid[0]),
    .scan_en (scan_en),
    .gclk    (phi_clk)
  );

  always_ff @(posedge phi_clk) begin
    if (!core_rst_n) begin
      phi_prev <= '0;
      last_lane_phi <= '0;
    end else begin
      phi_prev[0] <= phi_first[0] ? phi[0] : last_lane_phi;
      phi_prev[LAST:1] <= phi[LAST-1:0];
      last_lane_phi <= phi[LAST];
    end
  end

  // pass on the previous quadrants
  logic [QUAD_BUS-1:0] last_lane_quadrant;
  logic                quadrant_clk;

  bcr_clock_gate u_quadrant_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | qlast_valid[0]),
    .scan_en (scan_en),
    .gclk    (quadrant_clk)
  );

  always_ff @(posedge quadrant_clk) begin
    if (!core_rst_n) begin
      qprev <= '0;
      last_lane_quadrant <= '0;
    end else begin
      qprev[0] <= qlast_first[0] ? '0 : last_lane_quadrant;
      qprev[LAST:1] <= qlast[LAST-1:0];
      last_lane_quadrant <= qlast[LAST];
    end
  end

  // add up the quadrant offsets
  // This cone runs from the partitions' jump flops back to their offset
  // flops within one cycle. Keep it to the base gate and 2-bit adders, and
  // pair the jumps so that lane 3 sees two levels after the pairs.
  logic [QUAD_BUS-1:0] offset;
  logic [QUAD_BUS-1:0] base;

  assign base = jump_first[0] ? '0 : offset;

  for (genvar p = 0; p < POLS; p++) begin : g_pol
    logic [1:0] pair_low;
    logic [1:0] pair_high;

    assign pair_low = jump[0][2*p +: 2] + jump[1][2*p +: 2];
    assign pair_high = jump[2][2*p +: 2] + jump[3][2*p +: 2];
    assign qoffset[0][2*p +: 2] = base[2*p +: 2] + jump[0][2*p +: 2];
    assign qoffset[1][2*p +: 2] = base[2*p +: 2] + pair_low;
    assign qoffset[2][2*p +: 2] = base[2*p +: 2] + pair_low + jump[2][2*p +: 2];
    assign qoffset[3][2*p +: 2] = base[2*p +: 2] + (pair_low + pair_high);
  end

  // advance the running offset on the jump strobe
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offset <= '0;
    end else if (jump_valid[0]) begin
      offset <= qoffset[LAST];
    end
  end

endmodule
