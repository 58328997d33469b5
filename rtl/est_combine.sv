// Estimate combiner and burst queue

module est_combine
  import bcr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  // preamble sums of each lane
  input  logic [LANES-1:0]                     fe_valid,
  input  logic [LANES-1:0][FE_SUM_BITS-1:0]    fe_sum_i,
  input  logic [LANES-1:0][FE_SUM_BITS-1:0]    fe_sum_q,

  // status
  output logic [PHASE_BITS-1:0]                sts_delta,

  // burst queue
  input  logic                                 queue_alloc,
  input  logic                                 queue_accept,
  input  logic                                 queue_abort,
  input  logic [1:0]                           queue_mark_index,
  input  logic                                 queue_estimate_valid,
  input  logic [1:0]                           queue_estimate_index,
  input  logic                                 queue_estimate_due,
  input  logic                                 queue_pop,
  output logic [2:0]                           queue_count,
  output logic                                 queue_head_accepted,
  output logic                                 queue_head_aborted,
  output logic                                 queue_head_estimated,
  output logic [PHASE_BITS-1:0]                queue_head_delta,

  // test
  input  logic                                 scan_en
);

  // The CORDIC runs on 22 bits instead of 24. Four 18-bit sums stay within
  // 2^19, and the gain of 1.65 keeps every step below 2^21, so the result is
  // the same.
  localparam int VECTOR_BITS = FE_TOTAL_BITS + 2;
  localparam int CORDIC_STEPS = 14;
  localparam int CORDIC_STAGES = 7;
  localparam logic [PHASE_BITS-1:0] ANGLE_STEP [CORDIC_STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };
  localparam int PAIR_BITS = FE_SUM_BITS + 1;

  // Add lane pairs
  logic                               pair_valid;
  logic signed [PAIR_BITS-1:0]        pair_i [2];
  logic signed [PAIR_BITS-1:0]        pair_q [2];
  logic                               pair_clk;

  bcr_clock_gate u_pair_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | &fe_valid),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= &fe_valid;
    end
  end

  always_ff @(posedge pair_clk) begin
    if (!core_rst_n) begin
      pair_i <= '{default: '0};
      pair_q <= '{default: '0};
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_i[p] <= PAIR_BITS'(signed'(fe_sum_i[2*p])) + PAIR_BITS'(signed'(fe_sum_i[2*p+1]));
        pair_q[p] <= PAIR_BITS'(signed'(fe_sum_q[2*p])) + PAIR_BITS'(signed'(fe_sum_q[2*p+1]));
      end
    end
  end

  // Add the pairs and take their magnitudes
  // Both signs of each total are formed side by side and picked by the
  // total's own sign, so a magnitude costs a multiplexer instead of a second
  // adder.
  logic signed [VECTOR_BITS-1:0]      total_x;
  logic signed [VECTOR_BITS-1:0]      total_y;
  logic signed [VECTOR_BITS-1:0]      negated_x;
  logic signed [VECTOR_BITS-1:0]      negated_y;
  logic                               fold_valid;
  logic                               fold_half;
  logic                               fold_clockwise;
  logic [FE_TOTAL_BITS-1:0]           fold_x;
  logic [FE_TOTAL_BITS-1:0]           fold_y;
  logic                               fold_clk;

  assign total_x = VECTOR_BITS'(pair_i[0]) + VECTOR_BITS'(pair_i[1]);
  assign total_y = VECTOR_BITS'(pair_q[0]) + VECTOR_BITS'(pair_q[1]);
  assign negated_x = ~VECTOR_BITS'(pair_i[0]) + ~VECTOR_BITS'(pair_i[1]) + VECTOR_BITS'(2);
  assign negated_y = ~VECTOR_BITS'(pair_q[0]) + ~VECTOR_BITS'(pair_q[1]) + VECTOR_BITS'(2);

  // Find the direction of step 0
  // Step 0 turns clockwise when Y is not negative after the fold into the
  // right half plane. A fold negates Y, so the sign of -Y is used there,
  // which also gets Y = 0 right.
  bcr_clock_gate u_fold_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | pair_valid),
    .scan_en (scan_en),
    .gclk    (fold_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= pair_valid;
    end
  end

  always_ff @(posedge fold_clk) begin
    if (!core_rst_n) begin
      fold_half <= 1'b0;
      fold_clockwise <= 1'b0;
      fold_x <= '0;
      fold_y <= '0;
    end else begin
      fold_half <= total_x[VECTOR_BITS-1];
      fold_clockwise <= total_x[VECTOR_BITS-1] ? ~negated_y[VECTOR_BITS-1] : ~total_y[VECTOR_BITS-1];
      fold_x <= FE_TOTAL_BITS'(total_x[VECTOR_BITS-1] ? negated_x : total_x);
      fold_y <= FE_TOTAL_BITS'(total_y[VECTOR_BITS-1] ? negated_y : total_y);
    end
  end

  // Take step 0
  // After the fold, step 0 gives X = |X| + |Y| and Y = +-(|Y| - |X|), so
  // both differences are formed from the magnitudes and the direction picks
  // one. X never goes negative, so it is kept without a sign. After step 0
  // the phase is an odd multiple of an eighth turn, so only bits 15 and 14
  // are kept and bit 13 is restored as 1.
  localparam int X_BITS = VECTOR_BITS - 1;

  logic [X_BITS-1:0]                  first_x;
  logic signed [VECTOR_BITS-1:0]      first_y_up;
  logic signed [VECTOR_BITS-1:0]      first_y_down;
  logic                               turn_valid;
  logic [X_BITS-1:0]                  turn_x;
  logic signed [VECTOR_BITS-1:0]      turn_y;
  logic [1:0]                         turn_z;
  logic                               turn_clk;

  assign first_x = X_BITS'(fold_x) + X_BITS'(fold_y);
  assign first_y_up = VECTOR_BITS'(fold_y) - VECTOR_BITS'(fold_x);
  assign first_y_down = VECTOR_BITS'(fold_x) - VECTOR_BITS'(fold_y);

  bcr_clock_gate u_turn_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | fold_valid),
    .scan_en (scan_en),
    .gclk    (turn_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      turn_valid <= 1'b0;
    end else begin
      turn_valid <= fold_valid;
    end
  end

  always_ff @(posedge turn_clk) begin
    if (!core_rst_n) begin
      turn_x <= '0;
      turn_y <= '0;
      turn_z <= '0;
    end else begin
      turn_x <= first_x;
      turn_y <= fold_clockwise ? first_y_up : first_y_down;
      turn_z <= {fold_half ^ ~fold_clockwise, ~fold_clockwise};
    end
  end

  // Take steps 1 to 12, two a stage
  // After n steps |Y| stays below 1.23e6 / 2^(n-1), so Y is kept at twice
  // that range and narrows by a bit with every step. The last step, which
  // needs no X or Y, is taken on the way into the queue.
  // The second step of a stage is formed for both directions straight from
  // the stage's inputs and picked by the sign of the first step's Y, so the
  // two additions do not follow one another. Each shift of a first-step
  // result is split into the shifts of its two terms and the carry out of
  // their low bits, which keeps it exact.
  // The angle follows one stage behind, from the directions that the
  // previous stage registered, so it stays off the X and Y path.
  function automatic int y_bits(int steps);
    return (steps <= 2) ? VECTOR_BITS : VECTOR_BITS + 2 - steps;
  endfunction

  // Sum the angles of a run of steps, bit 0 of the pattern for the last step
  function automatic logic [PHASE_BITS-1:0] run_angle(int first, int count, int pattern);
    logic [PHASE_BITS-1:0] sum;
    sum = '0;
    for (int i = 0; i < count; i++) begin
      if (pattern[count-1-i]) begin
        sum = sum + ANGLE_STEP[first + i];
      end else begin
        sum = sum - ANGLE_STEP[first + i];
      end
    end
    return sum;
  endfunction

  for (genvar s = 1; s <= CORDIC_STAGES - 1; s++) begin : g_stage
    localparam int FIRST_STEP = 2 * s - 1;
    localparam int LAST_STEP = 2 * s;
    localparam int Y_OUT_BITS = y_bits(LAST_STEP + 1);

    logic                             in_valid;
    logic [X_BITS-1:0]                x_in;
    logic signed [VECTOR_BITS-1:0]    y_in;
    logic [PHASE_BITS-1:0]            z_in;
    logic                             valid_q;
    logic signed [Y_OUT_BITS-1:0]     y_q;
    logic [1:0]                       turn_q;
    logic [PHASE_BITS-1:0]            z_q;
    logic                             stage_clk;

    bcr_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (~core_rst_n | in_valid),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    if (s == 1) begin : g_from_turn
      assign in_valid = turn_valid;
      assign x_in = turn_x;
      assign y_in = turn_y;
      assign z_in = {turn_z, 1'b1, {(PHASE_BITS-3){1'b0}}};
    end else begin : g_from_stage
      assign in_valid = g_stage[s-1].valid_q;
      assign x_in = g_stage[s-1].g_x.x_q;
      assign y_in = VECTOR_BITS'(g_stage[s-1].y_q);
      // Add both steps' angles as one constant picked by their directions
      localparam logic [PHASE_BITS-1:0] PAIR_ANGLE [4] = '{
        run_angle(FIRST_STEP - 2, 2, 0), run_angle(FIRST_STEP - 2, 2, 1),
        run_angle(FIRST_STEP - 2, 2, 2), run_angle(FIRST_STEP - 2, 2, 3)
      };

      assign z_in = g_stage[s-1].z_q + PAIR_ANGLE[g_stage[s-1].turn_q];
    end

    // Form the first step's terms
    // Each result of the first step is its input plus a term plus a carry
    // in, the term inverted and the carry set where the step subtracts.
    logic signed [VECTOR_BITS-1:0]    x_wide;
    logic                             y_negative;
    logic                             clockwise;
    logic signed [VECTOR_BITS-1:0]    x_term;
    logic signed [VECTOR_BITS-1:0]    y_term;
    logic signed [VECTOR_BITS-1:0]    y_carry_in;

    assign x_wide = {1'b0, x_in};
    assign y_negative = y_in[VECTOR_BITS-1];
    assign clockwise = ~y_negative;
    assign x_term = clockwise ? (y_in >>> FIRST_STEP) : ~(y_in >>> FIRST_STEP);
    assign y_term = clockwise ? ~(x_wide >>> FIRST_STEP) : (x_wide >>> FIRST_STEP);
    assign y_carry_in = VECTOR_BITS'(clockwise);

    // Find the sign of the first step's Y
    logic signed [VECTOR_BITS-1:0]    y_mid;
    logic                             clockwise_mid;

    assign y_mid = y_in + y_term + y_carry_in;
    assign clockwise_mid = ~y_mid[VECTOR_BITS-1];

    // Shift the first step's results by the second step
    logic [LAST_STEP:0]               x_low;
    logic signed [VECTOR_BITS-1:0]    x_mid_shifted;
    logic signed [VECTOR_BITS-1:0]    x_high_carry;

    assign x_low = {1'b0, x_wide[LAST_STEP-1:0]} + {1'b0, x_term[LAST_STEP-1:0]}
                 + (LAST_STEP+1)'(y_negative);
    assign x_high_carry = VECTOR_BITS'(x_low[LAST_STEP]);
    assign x_mid_shifted = (x_wide >>> LAST_STEP) + (x_term >>> LAST_STEP) + x_high_carry;

    // Take the second step both ways
    logic signed [VECTOR_BITS-1:0]    y_clockwise;
    logic signed [VECTOR_BITS-1:0]    y_counterclockwise;
    logic signed [Y_OUT_BITS-1:0]     y_out;

    assign y_clockwise = y_in + y_term + y_carry_in - x_mid_shifted;
    assign y_counterclockwise = y_in + y_term + y_carry_in + x_mid_shifted;
    assign y_out = Y_OUT_BITS'(clockwise_mid ? y_clockwise : y_counterclockwise);

    if (s < CORDIC_STAGES - 1) begin : g_x
      logic signed [VECTOR_BITS-1:0]  x_carry_in;
      logic [LAST_STEP:0]             y_low;
      logic signed [VECTOR_BITS-1:0]  y_high_carry;
      logic signed [VECTOR_BITS-1:0]  y_mid_shifted;
      logic signed [VECTOR_BITS-1:0]  x_clockwise;
      logic signed [VECTOR_BITS-1:0]  x_counterclockwise;
      logic [X_BITS-1:0]              x_q;

      assign x_carry_in = VECTOR_BITS'(y_negative);
      assign y_low = {1'b0, y_in[LAST_STEP-1:0]} + {1'b0, y_term[LAST_STEP-1:0]}
                   + (LAST_STEP+1)'(clockwise);
      assign y_high_carry = VECTOR_BITS'(y_low[LAST_STEP]);
      assign y_mid_shifted = (y_in >>> LAST_STEP) + (y_term >>> LAST_STEP) + y_high_carry;
      assign x_clockwise = x_wide + x_term + x_carry_in + y_mid_shifted;
      assign x_counterclockwise = x_wide + x_term + x_carry_in - y_mid_shifted;

      always_ff @(posedge stage_clk) begin
        if (!core_rst_n) begin
          x_q <= '0;
        end else begin
          x_q <= X_BITS'(clockwise_mid ? x_clockwise : x_counterclockwise);
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= in_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      if (!core_rst_n) begin
        y_q <= '0;
        turn_q <= '0;
        z_q <= '0;
      end else begin
        y_q <= y_out;
        turn_q <= {clockwise, clockwise_mid};
        z_q <= z_in;
      end
    end
  end

  // Take the last three angle steps and scale
  // An estimate is taken only when the framer has it due, exactly
  // ESTIMATE_DELAY cycles after a whole preamble.
  logic                               estimate_strobe;
  logic                               estimate_taken;
  logic [PHASE_BITS-1:0]              angle;
  logic [PHASE_BITS-1:0]              delta;
  logic                               last_clockwise;
  logic                               delta_clk;

  localparam logic [PHASE_BITS-1:0] LAST_ANGLE [8] = '{
    run_angle(CORDIC_STEPS - 3, 3, 0), run_angle(CORDIC_STEPS - 3, 3, 1),
    run_angle(CORDIC_STEPS - 3, 3, 2), run_angle(CORDIC_STEPS - 3, 3, 3),
    run_angle(CORDIC_STEPS - 3, 3, 4), run_angle(CORDIC_STEPS - 3, 3, 5),
    run_angle(CORDIC_STEPS - 3, 3, 6), run_angle(CORDIC_STEPS - 3, 3, 7)
  };

  assign estimate_strobe = g_stage[CORDIC_STAGES-1].valid_q;
  assign estimate_taken = estimate_strobe & queue_estimate_due;
  assign last_clockwise = ~g_stage[CORDIC_STAGES-1].y_q[y_bits(CORDIC_STEPS-1)-1];
  assign angle = g_stage[CORDIC_STAGES-1].z_q
               + LAST_ANGLE[{g_stage[CORDIC_STAGES-1].turn_q, last_clockwise}];
  assign delta = {{2{angle[PHASE_BITS-1]}}, angle[PHASE_BITS-1:2]};

  bcr_clock_gate u_delta_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | estimate_taken),
    .scan_en (scan_en),
    .gclk    (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    if (!core_rst_n) begin
      sts_delta <= '0;
    end else begin
      sts_delta <= delta;
    end
  end

  // Keep the burst queue
  logic [BURST_QUEUE_DEPTH-1:0]       entry_valid;
  logic [BURST_QUEUE_DEPTH-1:0]       entry_accepted;
  logic [BURST_QUEUE_DEPTH-1:0]       entry_aborted;
  logic [BURST_QUEUE_DEPTH-1:0]       entry_estimated;
  logic [PHASE_BITS-1:0]              entry_delta [BURST_QUEUE_DEPTH];
  logic [1:0]                         head;
  logic [1:0]                         tail;
  logic                               pop;

  assign pop = queue_pop & (queue_count != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_alloc) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_alloc) - 3'(pop);
    end
  end

  for (genvar e = 0; e < BURST_QUEUE_DEPTH; e++) begin : g_entry
    logic allocate;
    logic release_entry;
    logic mark;
    logic estimate;
    logic stored_clk;
    logic [PHASE_BITS-1:0] stored_delta;

    assign allocate = queue_alloc & (tail == 2'(e));
    assign release_entry = pop & (head == 2'(e));
    assign mark = entry_valid[e] & (queue_mark_index == 2'(e));
    assign estimate = entry_valid[e] & estimate_taken & queue_estimate_valid
                    & (queue_estimate_index == 2'(e));

    // Store the estimate
    // An entry takes an estimate only while valid, so never as it is
    // allocated, and a release in the same cycle wins.
    bcr_clock_gate u_delta_gate (
      .clk     (core_clk),
      .enable  (~core_rst_n | (estimate & ~release_entry)),
      .scan_en (scan_en),
      .gclk    (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
      if (!core_rst_n) begin
        stored_delta <= '0;
      end else begin
        stored_delta <= delta;
      end
    end

    assign entry_delta[e] = stored_delta;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_accepted[e] <= 1'b0;
        entry_aborted[e] <= 1'b0;
        entry_estimated[e] <= 1'b0;
      end else if (allocate) begin
        entry_valid[e] <= 1'b1;
        entry_accepted[e] <= 1'b0;
        entry_aborted[e] <= 1'b0;
        entry_estimated[e] <= 1'b0;
      end else if (release_entry) begin
        entry_valid[e] <= 1'b0;
      end else begin
        if (mark & queue_accept) begin
          entry_accepted[e] <= 1'b1;
        end
        if (mark & queue_abort) begin
          entry_aborted[e] <= 1'b1;
        end
        if (estimate) begin
          entry_estimated[e] <= 1'b1;
        end
      end
    end
  end

  // Present the head entry
  assign queue_head_accepted = entry_valid[head] & entry_accepted[head];
  assign queue_head_aborted = entry_valid[head] & entry_aborted[head];
  assign queue_head_estimated = entry_valid[head] & entry_estimated[head];
  assign queue_head_delta = entry_delta[head];

endmodule
