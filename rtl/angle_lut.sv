// Sample angle lookup

module angle_lut
  import bcr_pkg::*;
  import bcr_tables_pkg::*;
(
  // combinational, registered by the user
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic [ANGLE_BITS-1:0]         angle
);

  logic [SAMPLE_BITS-1:0] abs_i;
  logic [SAMPLE_BITS-1:0] abs_q;
  logic                   swap;
  logic [SAMPLE_BITS-1:0] near;
  logic [SAMPLE_BITS-1:0] far;
  logic [5:0]             octant;
  logic [ANGLE_BITS-1:0]  unfold_swap;
  logic [ANGLE_BITS-1:0]  unfold_i;

  // fold to the first octant
  assign abs_i = sample_i[SAMPLE_BITS-1] ? SAMPLE_BITS'(-sample_i) : SAMPLE_BITS'(sample_i);
  assign abs_q = sample_q[SAMPLE_BITS-1] ? SAMPLE_BITS'(-sample_q) : SAMPLE_BITS'(sample_q);
  assign swap = abs_q > abs_i;
  assign far = swap ? abs_q : abs_i;
  assign near = swap ? abs_i : abs_q;

  assign octant = octant_angle(near, far);

  // unfold by the swap, then the signs of I and Q
  assign unfold_swap = swap ? ANGLE_BITS'(64) - ANGLE_BITS'(octant) : ANGLE_BITS'(octant);
  assign unfold_i = sample_i[SAMPLE_BITS-1] ? ANGLE_BITS'(128) - unfold_swap : unfold_swap;
  assign angle = sample_q[SAMPLE_BITS-1] ? ANGLE_BITS'(0) - unfold_i : unfold_i;

endmodule
