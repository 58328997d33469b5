// Lane receive and FIFO write side

module lane_rx
  import bcr_pkg::*;
#(
  parameter int OVERFLOW_BITS = 4
) (
  input  logic                                       lane_clk,
  input  logic                                       lane_rst_n,
  input  logic                                       core_rst_n,
  input  logic [WORD_BITS-1:0]                       lane_word,

  // towards the read side
  output logic [FIFO_DEPTH-1:0][FIFO_ENTRY_BITS-1:0] fifo_entry,
  output logic [FIFO_PTR_BITS-1:0]                   write_gray,
  input  logic [FIFO_PTR_BITS-1:0]                   read_gray,
  output logic [OVERFLOW_BITS-1:0]                   overflow_gray,
  output logic                                       lane_side_rst_n,

  // test
  input  logic                                       scan_en,
  input  logic                                       test_mode
);

  localparam int RUN_BITS = $clog2(PARK_MIN_RUN + 1);
  localparam int GAP_BITS = $clog2(PARK_START_GAP + 1);
  localparam int QUIET_BITS = $clog2(PARK_QUIET + 1);

  // The lane reset clears the read pointer synchronizer asynchronously and
  // every other flop synchronously, which is intended.
  // verilator lint_off SYNCASYNCNET
  logic                          rst_n;
  // verilator lint_on SYNCASYNCNET
  logic                          accept;
  logic [PAYLOAD_BITS-1:0]       in_payload;
  logic                          in_valid;
  logic                          in_burst_start;
  logic                          in_idle;
  logic [FIFO_PTR_BITS-1:0]      write_ptr;
  logic [FIFO_PTR_BITS-1:0]      write_ptr_next;
  logic [FIFO_PTR_BITS-1:0]      read_gray_sync;
  logic [FIFO_PTR_BITS-1:0]      read_gray_last;
  logic                          full_now;
  logic                          full_before;
  logic                          full;
  logic                          store;
  logic                          write;
  logic                          overflow;
  logic [RUN_BITS-1:0]           data_run;
  logic [GAP_BITS-1:0]           start_gap;
  logic [QUIET_BITS-1:0]         quiet;
  logic                          idle_candidate;
  logic                          start_candidate;
  logic                          candidate;
  logic [FIFO_ENTRY_BITS-1:0]    write_data;
  logic [OVERFLOW_BITS-1:0]      overflow_count;
  logic [OVERFLOW_BITS-1:0]      overflow_count_next;
  logic [FIFO_DEPTH-1:0]         entry_enable;
  logic [FIFO_DEPTH-1:0]         entry_clk;

  // Hold the lane side in reset while either the lane or the core is in reset
  bcr_reset_sync #(
    .STAGED (1'b1)
  ) u_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n),
    .rst_n_early ()
  );

  assign lane_side_rst_n = rst_n;

  // Register the lane word
  // These flops have no reset, so that nothing stands between the port and
  // their inputs on the hold-critical branch. A word is used only when accept
  // shows that it was captured out of reset.
  always_ff @(posedge lane_clk) begin
    in_payload <= lane_word[PAYLOAD_BITS-1:0];
    in_valid <= lane_word[FLAG_VALID];
    in_burst_start <= lane_word[FLAG_BURST_START];
    in_idle <= lane_word[FLAG_IDLE];
  end

  // Accept words from the second cycle out of reset
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= 1'b1;
    end
  end

  // Synchronize the read pointer
  bcr_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_read_sync (
    .clk   (lane_clk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Detect full
  // A flush moves the read pointer by several Gray steps at once, so one
  // sample can mix old and new bits. Full is only taken when the previous
  // sample agrees, because a real read never makes the FIFO fuller.
  assign full_now = (write_gray == {~read_gray_sync[FIFO_PTR_BITS-1 -: 2], read_gray_sync[FIFO_PTR_BITS-3:0]});
  assign full_before = (write_gray == {~read_gray_last[FIFO_PTR_BITS-1 -: 2], read_gray_last[FIFO_PTR_BITS-3:0]});
  assign full = full_now & full_before;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_gray_last <= '0;
    end else begin
      read_gray_last <= read_gray_sync;
    end
  end

  // Decide the write
  assign store = accept & (in_valid | in_idle);
  assign write = store & ~full;
  assign overflow = store & full;

  // Mark park candidates
  // An idle word is a candidate after a long run of data words, and a burst
  // start after a long stretch without one, so that streams whose idles lie
  // close together still align. Every count restarts at a lane reset or a
  // discarded word, so a lane marks a word only where a lane that saw the
  // same stream without a hole marks it too, and two candidates of one lane
  // are at least 32 entries apart.
  assign idle_candidate = in_idle & (data_run == RUN_BITS'(PARK_MIN_RUN))
                        & (start_gap == GAP_BITS'(PARK_START_GAP));
  assign start_candidate = ~in_idle & in_burst_start
                         & (start_gap == GAP_BITS'(PARK_START_GAP))
                         & (quiet == QUIET_BITS'(PARK_QUIET));
  assign candidate = idle_candidate | start_candidate;

  always_ff @(posedge lane_clk) begin
    if (!rst_n || overflow) begin
      data_run <= '0;
      start_gap <= '0;
      quiet <= '0;
    end else if (write) begin
      if (in_idle) begin
        data_run <= '0;
      end else if (data_run != RUN_BITS'(PARK_MIN_RUN)) begin
        data_run <= data_run + 1'b1;
      end
      if (~in_idle & in_burst_start) begin
        start_gap <= '0;
      end else if (start_gap != GAP_BITS'(PARK_START_GAP)) begin
        start_gap <= start_gap + 1'b1;
      end
      if (idle_candidate) begin
        quiet <= '0;
      end else if (quiet != QUIET_BITS'(PARK_QUIET)) begin
        quiet <= quiet + 1'b1;
      end
    end
  end

  // Advance the write pointer
  assign write_ptr_next = write_ptr + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // Count lost words in Gray code for the core side
  assign overflow_count_next = overflow_count + 1'b1;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      overflow_count <= '0;
      overflow_gray <= '0;
    end else if (overflow) begin
      overflow_count <= overflow_count_next;
      overflow_gray <= overflow_count_next ^ (overflow_count_next >> 1);
    end
  end

  // Clear every entry in reset through the shared write bus
  assign write_data = rst_n ? {candidate, in_burst_start & ~in_idle, in_idle, in_payload} : '0;

  // Store through one clock gate per entry
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    assign entry_enable[i] = ~rst_n | (write & (write_ptr[FIFO_PTR_BITS-2:0] == (FIFO_PTR_BITS-1)'(i)));

    bcr_clock_gate u_gate (
      .clk     (lane_clk),
      .enable  (entry_enable[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    // Store the entry inverted
    // The kit's flops have only an inverted output, so this moves the
    // inverter from every stored bit to the shared write bus.
    logic [FIFO_ENTRY_BITS-1:0] entry_n;

    always_ff @(posedge entry_clk[i]) begin
      entry_n <= ~write_data;
    end

    assign fifo_entry[i] = ~entry_n;
  end

endmodule
