// Window sum and block phase

module track_atan12
  import bcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // block sums of the word and its neighbours
  input  logic signed [BSUM_BITS-1:0]  own_i,
  input  logic signed [BSUM_BITS-1:0]  own_q,
  input  logic signed [BSUM_BITS-1:0]  left_i,
  input  logic signed [BSUM_BITS-1:0]  left_q,
  input  logic signed [BSUM_BITS-1:0]  right_i,
  input  logic signed [BSUM_BITS-1:0]  right_q,

  // block phase, six cycles after the sums
  output logic signed [ANGLE_BITS-1:0] phase
);

  // A window holds 3 S unit vectors and the CORDIC grows it by less than 2,
  // so one bit over the window sum holds every value that 16 bits would.
  localparam int XY_BITS = WSUM_BITS + 1;
  localparam int Z_BITS = 12;
  localparam int STEPS = 10;
  localparam int STAGES = STEPS / 2;
  localparam int STEP_ANGLE [STEPS] = '{512, 302, 160, 81, 41, 20, 10, 5, 3, 1};

  // half a unit of the result on the 12-bit scale
  localparam logic signed [Z_BITS-1:0] ROUNDING = Z_BITS'(32);

  // add the window and fold it to X >= 0
  // The CORDIC runs on -W, so a positive W.I takes the half turn. The angle
  // registers hold the steps and the rounding, and the half turn is added
  // after the last step.
  logic signed [WSUM_BITS-1:0] window_i;
  logic signed [WSUM_BITS-1:0] window_q;
  logic signed [WSUM_BITS-1:0] negated_i;
  logic signed [WSUM_BITS-1:0] negated_q;

  assign window_i = WSUM_BITS'(own_i) + WSUM_BITS'(left_i) + WSUM_BITS'(right_i);
  assign window_q = WSUM_BITS'(own_q) + WSUM_BITS'(left_q) + WSUM_BITS'(right_q);
  assign negated_i = -WSUM_BITS'(own_i) - WSUM_BITS'(left_i) - WSUM_BITS'(right_i);
  assign negated_q = -WSUM_BITS'(own_q) - WSUM_BITS'(left_q) - WSUM_BITS'(right_q);

  logic signed [XY_BITS-1:0] x [STAGES];
  logic signed [XY_BITS-1:0] y [STAGES];
  logic signed [Z_BITS-1:0]  z [1:STAGES-1];
  logic                      half_turn [STAGES];
  logic                      zero [1:STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x[0] <= '0;
      y[0] <= '0;
      half_turn[0] <= 1'b0;
    end else if (negated_i < 0) begin
      x[0] <= XY_BITS'(window_i);
      y[0] <= XY_BITS'(window_q);
      half_turn[0] <= 1'b1;
    end else begin
      x[0] <= XY_BITS'(negated_i);
      y[0] <= XY_BITS'(negated_q);
      half_turn[0] <= 1'b0;
    end
  end

  // run two steps a stage
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * (stage - 1);
    localparam logic signed [Z_BITS-1:0] TURN_FIRST = Z_BITS'(STEP_ANGLE[FIRST]);
    localparam logic signed [Z_BITS-1:0] TURN_SECOND = Z_BITS'(STEP_ANGLE[FIRST + 1]);

    logic signed [XY_BITS-1:0] x_mid;
    logic signed [XY_BITS-1:0] y_mid;
    logic                      up_first;
    logic                      up_second;
    logic signed [Z_BITS-1:0]  z_start;
    logic                      zero_start;

    if (stage == 1) begin : g_start
      assign z_start = ROUNDING;
      assign zero_start = x[0] == 0 && y[0] == 0;
    end else begin : g_next
      assign z_start = z[stage-1];
      assign zero_start = zero[stage-1];
    end

    assign up_first = y[stage-1] >= 0;
    assign x_mid = up_first ? x[stage-1] + (y[stage-1] >>> FIRST) : x[stage-1] - (y[stage-1] >>> FIRST);
    assign y_mid = up_first ? y[stage-1] - (x[stage-1] >>> FIRST) : y[stage-1] + (x[stage-1] >>> FIRST);
    assign up_second = y_mid >= 0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        x[stage] <= '0;
        y[stage] <= '0;
        z[stage] <= '0;
        half_turn[stage] <= 1'b0;
        zero[stage] <= 1'b0;
      end else begin
        x[stage] <= up_second ? x_mid + (y_mid >>> (FIRST + 1)) : x_mid - (y_mid >>> (FIRST + 1));
        y[stage] <= up_second ? y_mid - (x_mid >>> (FIRST + 1)) : y_mid + (x_mid >>> (FIRST + 1));
        z[stage] <= z_start
                  + (up_first ? TURN_FIRST : -TURN_FIRST)
                  + (up_second ? TURN_SECOND : -TURN_SECOND);
        half_turn[stage] <= half_turn[stage-1];
        zero[stage] <= zero_start;
      end
    end
  end

  // take the last two directions, without the last X
  localparam int LAST = STEPS - 2;
  localparam logic signed [Z_BITS-1:0] TURN_LAST = Z_BITS'(STEP_ANGLE[LAST]);
  localparam logic signed [Z_BITS-1:0] TURN_FINAL = Z_BITS'(STEP_ANGLE[LAST + 1]);

  logic                      up_last;
  logic                      up_final;
  logic signed [XY_BITS-1:0] y_last;
  logic signed [Z_BITS-1:0]  z_final;
  logic signed [ANGLE_BITS-1:0] quarter;
  logic signed [ANGLE_BITS-1:0] half_turn_quarter;

  assign up_last = y[STAGES-1] >= 0;
  assign y_last = up_last ? y[STAGES-1] - (x[STAGES-1] >>> LAST) : y[STAGES-1] + (x[STAGES-1] >>> LAST);
  assign up_final = y_last >= 0;
  assign z_final = z[STAGES-1]
                 + (up_last ? TURN_LAST : -TURN_LAST)
                 + (up_final ? TURN_FINAL : -TURN_FINAL);

  // quarter the angle
  // The half turn adds -32 or +32 to the quarter, by the side to which the
  // 12-bit phase wraps.
  assign quarter = ANGLE_BITS'(z_final >>> 6);
  assign half_turn_quarter = z_final >= ROUNDING ? ANGLE_BITS'(-32) : ANGLE_BITS'(32);

  // register the phase, 0 for a zero window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (zero[STAGES-1]) begin
      phase <= '0;
    end else if (half_turn[STAGES-1]) begin
      phase <= quarter + half_turn_quarter;
    end else begin
      phase <= quarter;
    end
  end

endmodule
