// Buffer read side and frequency ramp

module burst_reader
  import bcr_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // events
  output logic                               delivered,
  output logic                               suppressed,

  // look-ahead buffer flags
  input  logic [LANES-1:0][BUF_FLAG_BITS-1:0] buf_read_flags,

  // burst queue
  output logic                               queue_pop,
  input  logic [2:0]                         queue_count,
  input  logic                               queue_head_accepted,
  input  logic                               queue_head_aborted,
  input  logic                               queue_head_estimated,
  input  logic [PHASE_BITS-1:0]              queue_head_delta,

  // tracking slot control of each lane
  output logic [LANES-1:0]                   trk_slot_data,
  output logic [LANES-1:0]                   trk_slot_first,
  output logic [LANES-1:0]                   trk_slot_pre,
  output logic [LANES-1:0]                   trk_slot_end,
  output logic [LANES-1:0][PHASE_BITS-1:0]   trk_delta,
  output logic [LANES-1:0][PHASE_BITS-1:0]   trk_ramp_base,

  // test
  input  logic                               scan_en
);

  localparam int FLAG_DATA = 0;
  localparam int FLAG_FIRST = 1;
  localparam int FLAG_PRE = 2;
  localparam int FLAG_END = 3;

  // Register the flags as the lanes register their words
  logic [LANES-1:0][BUF_FLAG_BITS-1:0] slot_flags;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_flags <= '0;
    end else begin
      slot_flags <= buf_read_flags;
    end
  end

  // Pop the queue at a first word
  // A burst is sent only when its entry is accepted, not aborted and holds
  // its estimate. Lane 0's flags steer the pop, because the lanes' flags are
  // written alike.
  logic                        live;
  logic                        first;
  logic                        deliver;
  logic                        live_now;

  assign first = slot_flags[0][FLAG_FIRST];
  assign queue_pop = first & (queue_count != '0);
  assign deliver = queue_pop & queue_head_accepted & ~queue_head_aborted & queue_head_estimated;
  assign live_now = first ? deliver : live;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      live <= 1'b0;
      delivered <= 1'b0;
      suppressed <= 1'b0;
    end else begin
      if (first) begin
        live <= deliver;
      end else if (slot_flags[0][FLAG_END]) begin
        live <= 1'b0;
      end
      delivered <= deliver;
      suppressed <= queue_pop & ~deliver;
    end
  end

  // Register the slot strobes of each lane
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      trk_slot_data <= '0;
      trk_slot_first <= '0;
      trk_slot_pre <= '0;
      trk_slot_end <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        trk_slot_data[lane] <= slot_flags[lane][FLAG_DATA] & live_now;
        trk_slot_first[lane] <= slot_flags[lane][FLAG_FIRST] & deliver;
        trk_slot_pre[lane] <= slot_flags[lane][FLAG_PRE] & live_now;
        trk_slot_end[lane] <= slot_flags[lane][FLAG_END] & live;
      end
    end
  end

  // Advance the ramp base of each lane
  // Lane k starts at S*k*delta and moves on by 4S*delta with every data slot
  // of the burst. The low bits that these multiples leave at 0 are not
  // stored.
  function automatic int zero_bits(int multiple);
    int count;
    int value;
    count = 0;
    value = multiple;
    while (value % 2 == 0 && count < PHASE_BITS) begin
      value = value / 2;
      count++;
    end
    return count;
  endfunction

  localparam int STEP_LOW_BITS = zero_bits(LANES * S);
  localparam int STEP_BITS = PHASE_BITS - STEP_LOW_BITS;
  localparam int STEP_LOW_HALF = STEP_BITS / 2;
  localparam int STEP_HIGH_HALF = STEP_BITS - STEP_LOW_HALF;

  logic [PHASE_BITS-1:0]       burst_delta;
  logic [STEP_BITS-1:0]        step_next;
  logic [STEP_BITS-1:0]        ramp_step;
  logic [STEP_HIGH_HALF-1:0]   ramp_step_carry;
  logic                        advance;
  logic                        step_clk;

  assign step_next = STEP_BITS'((LANES * S) >> STEP_LOW_BITS) * STEP_BITS'(queue_head_delta);
  assign advance = ~first & live & slot_flags[0][FLAG_DATA];

  // Keep the step and its upper half plus one
  // The upper half of every sum is formed for both carries from its own
  // registers, so no carry ripples through the whole step.
  bcr_clock_gate u_step_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | deliver),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!core_rst_n) begin
      burst_delta <= '0;
      ramp_step <= '0;
      ramp_step_carry <= '0;
    end else begin
      burst_delta <= queue_head_delta;
      ramp_step <= step_next;
      ramp_step_carry <= step_next[STEP_BITS-1 -: STEP_HIGH_HALF] + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ramp
    localparam int LOW_BITS = (lane == 0) ? STEP_LOW_BITS : zero_bits(S * lane);
    localparam int BASE_BITS = PHASE_BITS - LOW_BITS;
    localparam int FIXED_BITS = STEP_LOW_BITS - LOW_BITS;

    logic [BASE_BITS-1:0]      base;
    logic [STEP_LOW_HALF:0]    low_sum;
    logic [STEP_HIGH_HALF-1:0] high_sum;
    logic [STEP_HIGH_HALF-1:0] high_sum_carry;
    logic                      base_clk;

    // Add the step in two halves
    // The bits below the step stay as loaded for the whole burst.
    assign low_sum = {1'b0, base[FIXED_BITS +: STEP_LOW_HALF]} + {1'b0, ramp_step[STEP_LOW_HALF-1:0]};
    assign high_sum = base[BASE_BITS-1 -: STEP_HIGH_HALF] + ramp_step[STEP_BITS-1 -: STEP_HIGH_HALF];
    assign high_sum_carry = base[BASE_BITS-1 -: STEP_HIGH_HALF] + ramp_step_carry;

    bcr_clock_gate u_base_gate (
      .clk     (core_clk),
      .enable  (~core_rst_n | deliver | advance),
      .scan_en (scan_en),
      .gclk    (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (!core_rst_n) begin
        base <= '0;
      end else if (deliver) begin
        base <= BASE_BITS'((S * lane) >> LOW_BITS) * BASE_BITS'(queue_head_delta);
      end else begin
        base[FIXED_BITS +: STEP_LOW_HALF] <= low_sum[STEP_LOW_HALF-1:0];
        base[BASE_BITS-1 -: STEP_HIGH_HALF] <= low_sum[STEP_LOW_HALF] ? high_sum_carry : high_sum;
      end
    end

    assign trk_ramp_base[lane] = PHASE_BITS'(base) << LOW_BITS;
  end

  assign trk_delta = {LANES{burst_delta}};

endmodule
