// Lane FIFO read side and deskew

module lane_deskew
  import bcr_pkg::*;
#(
  parameter int OVERFLOW_BITS = 4
) (
  input  logic                                       core_clk,
  input  logic                                       core_rst_n,
  input  logic                                       lane_side_rst_n,

  // from the write side
  input  logic [FIFO_DEPTH-1:0][FIFO_ENTRY_BITS-1:0] fifo_entry,
  input  logic [FIFO_PTR_BITS-1:0]                   write_gray,
  output logic [FIFO_PTR_BITS-1:0]                   read_gray,
  input  logic [OVERFLOW_BITS-1:0]                   overflow_gray,

  // aligner
  input  logic                                       aln_search,
  input  logic                                       aln_release,
  input  logic                                       aln_read,
  input  logic                                       aln_drop,
  input  logic                                       aln_flush,
  output logic                                       aln_ready,
  output logic                                       aln_parked,
  output logic [FIFO_PTR_BITS-1:0]                   aln_level,
  output logic                                       aln_head_idle,
  output logic                                       aln_next_idle,

  // read word and status
  output logic                                       buf_wvalid,
  output logic [2:0]                                 buf_wflags,
  output logic [PAYLOAD_BITS-1:0]                    buf_wdata,
  output logic                                       sts_overflow,

  // test
  input  logic                                       test_mode
);

  localparam int ENTRY_IDLE = PAYLOAD_BITS;
  localparam int ENTRY_BURST_START = PAYLOAD_BITS + 1;
  localparam int ENTRY_CANDIDATE = PAYLOAD_BITS + 2;
  localparam int INDEX_BITS = FIFO_PTR_BITS - 1;

  logic                          lane_up;
  logic                          rst_n;
  logic                          restarted;
  logic [FIFO_PTR_BITS-1:0]      write_gray_sync;
  logic [FIFO_PTR_BITS-1:0]      write_ptr;
  logic [FIFO_PTR_BITS-1:0]      read_ptr;
  logic [FIFO_PTR_BITS-1:0]      read_ptr_next;
  logic [FIFO_PTR_BITS-1:0]      available;
  logic [FIFO_PTR_BITS-1:0]      level_next;
  logic                          have_one;
  logic                          have_two;
  logic [FIFO_DEPTH-1:0]         entry_idle;
  logic [FIFO_DEPTH-1:0]         entry_candidate;
  logic [3:0]                    idle_ahead;
  logic                          head_candidate;
  logic                          parked;
  logic                          parked_next;
  logic                          flush;
  logic                          release_head;
  logic                          drop;
  logic                          read;
  logic                          discard;
  logic                          take;
  logic [1:0]                    consumed;
  logic [INDEX_BITS-2:0]         even_index;
  logic [INDEX_BITS-2:0]         odd_index;
  logic [FIFO_ENTRY_BITS-1:0]    even_entry;
  logic [FIFO_ENTRY_BITS-1:0]    odd_entry;
  logic [FIFO_ENTRY_BITS-1:0]    head_entry;
  logic [FIFO_ENTRY_BITS-1:0]    next_entry;
  logic                          pick_next;
  logic [FIFO_ENTRY_BITS-1:0]    out_entry;
  logic [OVERFLOW_BITS-1:0]      overflow_gray_sync;
  logic [OVERFLOW_BITS-1:0]      overflow_count;
  logic [OVERFLOW_BITS-1:0]      overflow_seen;

  // Hold the read side in reset while the lane side is in reset
  bcr_reset_sync #(
    .STAGED (1'b1)
  ) u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_side_rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_up),
    .rst_n_early ()
  );

  assign rst_n = core_rst_n & lane_up;

  // Synchronize the write pointer
  bcr_sync #(
    .WIDTH (FIFO_PTR_BITS)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (lane_up),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  // Convert it to binary
  always_comb begin
    for (int i = 0; i < FIFO_PTR_BITS; i++) begin
      write_ptr[i] = ^(write_gray_sync >> i);
    end
  end

  // Count visible entries
  assign available = write_ptr - read_ptr;
  assign have_one = (available != '0);
  assign have_two = (available[FIFO_PTR_BITS-1:1] != '0);

  // Collect the entry flags
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_flags
    assign entry_idle[i] = fifo_entry[i][ENTRY_IDLE];
    assign entry_candidate[i] = fifo_entry[i][ENTRY_CANDIDATE];
  end

  // Look ahead up to the third entry after the head
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      idle_ahead[k] = entry_idle[read_ptr[INDEX_BITS-1:0] + INDEX_BITS'(k)];
    end
  end

  // Check the head for a candidate
  assign head_candidate = have_one & entry_candidate[read_ptr[INDEX_BITS-1:0]];

  // Decode the command
  // Reads are qualified by the synchronized write pointer, so an entry is
  // never sampled before its write is visible, even on a wrong command.
  assign flush = aln_flush | ~restarted;
  assign release_head = ~flush & aln_release & have_one;
  assign drop = ~flush & ~aln_release & aln_drop & have_two;
  assign read = ~flush & ~aln_release & ~aln_drop & aln_read & have_one;
  assign discard = ~flush & ~aln_release & ~aln_drop & ~aln_read & aln_search
                 & ~parked & have_one & ~head_candidate;
  assign take = release_head | drop | read;

  // Count the entries taken
  always_comb begin
    if (drop) begin
      consumed = 2'd2;
    end else if (take | discard) begin
      consumed = 2'd1;
    end else begin
      consumed = 2'd0;
    end
  end

  // Park on a candidate at the head
  assign parked_next = ~flush & ~aln_release & ~aln_drop & ~aln_read & aln_search
                     & (parked | head_candidate);

  // Move the read pointer
  // A flush and the first cycle after reset load the synchronized write
  // pointer. In that first cycle the synchronizer has just left reset and
  // still shows zero, so the restart never moves the pointer across the
  // crossing.
  assign read_ptr_next = flush ? write_ptr : read_ptr + FIFO_PTR_BITS'(consumed);
  assign level_next = flush ? '0 : available - FIFO_PTR_BITS'(consumed);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      restarted <= 1'b0;
      read_ptr <= '0;
      read_gray <= '0;
      parked <= 1'b0;
    end else begin
      restarted <= 1'b1;
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      parked <= parked_next;
    end
  end

  // Register the aligner status
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aln_parked <= 1'b0;
      aln_level <= '0;
      aln_head_idle <= 1'b0;
      aln_next_idle <= 1'b0;
    end else begin
      aln_parked <= parked_next;
      aln_level <= level_next;
      aln_head_idle <= (level_next != '0) & idle_ahead[consumed];
      aln_next_idle <= (level_next[FIFO_PTR_BITS-1:1] != '0) & idle_ahead[consumed + 2'd1];
    end
  end

  // Report ready once the pointer is loaded
  assign aln_ready = restarted;

  // Select the read word
  // The head and the entry after it always sit in opposite halves (even and
  // odd entries), so both are muxed from the read pointer alone. The drop
  // command arrives late over the wire from the top and only picks between
  // the two, as the last gate before the register.
  assign even_index = read_ptr[INDEX_BITS-1:1] + (INDEX_BITS-1)'(read_ptr[0]);
  assign odd_index = read_ptr[INDEX_BITS-1:1];
  assign even_entry = fifo_entry[{even_index, 1'b0}];
  assign odd_entry = fifo_entry[{odd_index, 1'b1}];
  assign head_entry = read_ptr[0] ? odd_entry : even_entry;
  assign next_entry = read_ptr[0] ? even_entry : odd_entry;
  assign pick_next = aln_drop & ~aln_release;
  assign out_entry = pick_next ? next_entry : head_entry;

  // Register the read word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      buf_wvalid <= 1'b0;
      buf_wflags <= '0;
      buf_wdata <= '0;
    end else begin
      buf_wvalid <= take;
      if (take) begin
        buf_wflags <= {~out_entry[ENTRY_IDLE], out_entry[ENTRY_BURST_START], out_entry[ENTRY_IDLE]};
        buf_wdata <= out_entry[PAYLOAD_BITS-1:0];
      end else begin
        buf_wflags <= '0;
      end
    end
  end

  // Synchronize the lost-word count
  bcr_sync #(
    .WIDTH (OVERFLOW_BITS)
  ) u_overflow_sync (
    .clk   (core_clk),
    .rst_n (lane_up),
    .d     (overflow_gray),
    .q     (overflow_gray_sync)
  );

  // Convert the count to binary
  always_comb begin
    for (int i = 0; i < OVERFLOW_BITS; i++) begin
      overflow_count[i] = ^(overflow_gray_sync >> i);
    end
  end

  // Pulse once for every lost word
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      overflow_seen <= '0;
      sts_overflow <= 1'b0;
    end else if (overflow_count != overflow_seen) begin
      overflow_seen <= overflow_seen + 1'b1;
      sts_overflow <= 1'b1;
    end else begin
      sts_overflow <= 1'b0;
    end
  end

endmodule
