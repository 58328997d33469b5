// Derotation of one symbol

module track_derotate
  import bcr_pkg::*;
  import bcr_tables_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // raw symbol and its rotation without the quadrant offset
  input  logic signed [SAMPLE_BITS-1:0]     sample_i,
  input  logic signed [SAMPLE_BITS-1:0]     sample_q,
  input  logic [ANGLE_BITS-1:0]             rotation,

  // quadrant offset, two cycles after the rotation
  input  logic [1:0]                        offset,

  // payload word in each stage, for its clock gate
  input  logic                              load_lookup,
  input  logic                              load_product,
  input  logic                              load_output,

  // derotated samples, three cycles after the rotation
  output logic signed [OUT_SAMPLE_BITS-1:0] out_i,
  output logic signed [OUT_SAMPLE_BITS-1:0] out_q,

  // test
  input  logic                              scan_en
);

  localparam int FRACTION_BITS = ANGLE_BITS - 2;
  localparam int PRODUCT_BITS = SAMPLE_BITS + UNIT_BITS + 1;
  localparam int ROUND_BITS = PRODUCT_BITS + 1;
  localparam int SHIFT = 7;
  localparam int SCALED_BITS = ROUND_BITS - SHIFT;

  // saturate to the output width
  function automatic logic signed [OUT_SAMPLE_BITS-1:0] saturate(input logic signed [SCALED_BITS-1:0] value);
    localparam logic signed [SCALED_BITS-1:0] HIGH = SCALED_BITS'(2 ** (OUT_SAMPLE_BITS - 1) - 1);
    localparam logic signed [SCALED_BITS-1:0] LOW = -SCALED_BITS'(2 ** (OUT_SAMPLE_BITS - 1));
    if (value > HIGH) begin
      return OUT_SAMPLE_BITS'(HIGH);
    end else if (value < LOW) begin
      return OUT_SAMPLE_BITS'(LOW);
    end
    return OUT_SAMPLE_BITS'(value);
  endfunction

  // look up the unit vector within the quadrant
  // U(a + 64 k) is U(a) turned by k quarter turns, exactly, because the table
  // rounds symmetrically. Only the first quadrant is looked up, where both
  // parts are 0 to 127, and the quadrant joins the offset in the last stage.
  logic [UNIT_BITS-2:0]          cosine;
  logic [UNIT_BITS-2:0]          sine;
  logic [1:0]                    quadrant_s1;
  logic signed [SAMPLE_BITS-1:0] i_s1;
  logic signed [SAMPLE_BITS-1:0] q_s1;
  logic                          lookup_clk;

  bcr_clock_gate u_lookup_gate (
    .clk     (clk),
    .enable  (~rst_n | load_lookup),
    .scan_en (scan_en),
    .gclk    (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
      quadrant_s1 <= '0;
      i_s1 <= '0;
      q_s1 <= '0;
    end else begin
      cosine <= (UNIT_BITS-1)'(unit_cos({2'b00, rotation[FRACTION_BITS-1:0]}));
      sine <= (UNIT_BITS-1)'(unit_sin({2'b00, rotation[FRACTION_BITS-1:0]}));
      quadrant_s1 <= rotation[ANGLE_BITS-1 -: 2];
      i_s1 <= sample_i;
      q_s1 <= sample_q;
    end
  end

  // form A = I C + Q S and B = Q C - I S
  logic signed [UNIT_BITS-1:0]    cosine_signed;
  logic signed [UNIT_BITS-1:0]    sine_signed;
  logic signed [PRODUCT_BITS-1:0] sum_a;
  logic signed [PRODUCT_BITS-1:0] sum_b;
  logic [1:0]                     quadrant_s2;
  logic                           product_clk;

  assign cosine_signed = {1'b0, cosine};
  assign sine_signed = {1'b0, sine};

  bcr_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (~rst_n | load_product),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      sum_a <= '0;
      sum_b <= '0;
      quadrant_s2 <= '0;
    end else begin
      sum_a <= PRODUCT_BITS'(i_s1) * PRODUCT_BITS'(cosine_signed) + PRODUCT_BITS'(q_s1) * PRODUCT_BITS'(sine_signed);
      sum_b <= PRODUCT_BITS'(q_s1) * PRODUCT_BITS'(cosine_signed) - PRODUCT_BITS'(i_s1) * PRODUCT_BITS'(sine_signed);
      quadrant_s2 <= quadrant_s1;
    end
  end

  // turn by the quadrants, round and saturate
  // Turns 1 to 3 give (B, -A), (-A, -B) and (-B, A). A negation is folded
  // into the rounding constant, so each output takes a single adder.
  logic [1:0]                     turn;
  logic                           negate_i;
  logic                           negate_q;
  logic signed [ROUND_BITS-1:0]   pick_i;
  logic signed [ROUND_BITS-1:0]   pick_q;
  logic signed [SCALED_BITS-1:0]  scaled_i;
  logic signed [SCALED_BITS-1:0]  scaled_q;
  logic                           output_clk;

  assign turn = quadrant_s2 + offset;
  assign negate_i = turn[1];
  assign negate_q = turn[1] ^ turn[0];
  assign pick_i = ROUND_BITS'(turn[0] ? sum_b : sum_a);
  assign pick_q = ROUND_BITS'(turn[0] ? sum_a : sum_b);
  assign scaled_i = SCALED_BITS'(((negate_i ? ~pick_i : pick_i) + ROUND_BITS'(negate_i ? 65 : 64)) >>> SHIFT);
  assign scaled_q = SCALED_BITS'(((negate_q ? ~pick_q : pick_q) + ROUND_BITS'(negate_q ? 65 : 64)) >>> SHIFT);

  bcr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (~rst_n | load_output),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= saturate(scaled_i);
      out_q <= saturate(scaled_q);
    end
  end

endmodule
