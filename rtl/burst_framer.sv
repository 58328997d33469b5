// Burst framing on the aligned stream

module burst_framer
  import bcr_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // configuration and events
  input  logic [6:0]                         cfg_preamble_len,
  output logic                               discard,

  // aligned stream, strobes of lane 0
  input  logic                               slot_word,
  input  logic                               slot_loss,
  input  logic [2:0]                         word_flags,

  // look-ahead buffer flags
  output logic [BUF_FLAG_BITS-1:0]           buf_write_flags,

  // burst queue
  output logic                               queue_alloc,
  output logic                               queue_accept,
  output logic                               queue_abort,
  output logic [1:0]                         queue_mark_index,
  output logic                               queue_estimate_valid,
  output logic [1:0]                         queue_estimate_index,
  output logic                               queue_estimate_due,
  input  logic [2:0]                         queue_count
);

  localparam int WORD_VALID = 2;
  localparam int WORD_START = 1;
  localparam int WORD_IDLE = 0;
  localparam int COUNT_BITS = 7;
  localparam int GAP_BITS = $clog2(END_GAP_SLOTS);

  // Burst state
  // A discarded burst has no queue entry and leaves no data in the buffer,
  // but its words are counted, so its preamble still moves the estimate
  // target away from the earlier burst.
  logic                        open;
  logic                        live;
  logic [1:0]                  burst_index;
  logic [1:0]                  alloc_index;
  logic [COUNT_BITS-1:0]       word_count;
  logic [COUNT_BITS-1:0]       preamble_len;
  logic [COUNT_BITS-1:0]       accept_len;
  logic [GAP_BITS-1:0]         gap_count;

  // Classify the slot
  logic                        data_word;
  logic                        start_word;
  logic                        next_word;
  logic                        queue_full;
  logic                        gap_end;
  logic                        ending;
  logic                        short_burst;
  logic                        preamble_done;
  logic                        accept_reached;

  assign data_word = slot_word & word_flags[WORD_VALID] & ~word_flags[WORD_IDLE];
  assign start_word = data_word & word_flags[WORD_START];
  assign next_word = data_word & ~word_flags[WORD_START] & open;
  assign queue_full = (queue_count >= 3'(BURST_QUEUE_DEPTH));
  assign gap_end = ~data_word & (gap_count == GAP_BITS'(END_GAP_SLOTS - 1));
  assign ending = open & (slot_loss | start_word | gap_end);
  assign short_burst = (word_count < accept_len);
  assign preamble_done = next_word & (word_count + 1'b1 == preamble_len);
  assign accept_reached = next_word & live & (word_count + 1'b1 == accept_len);

  // Form the flags and queue updates
  logic                        write_data;
  logic                        write_first;
  logic                        write_pre;
  logic                        write_end;

  assign write_first = start_word & ~queue_full;
  assign write_data = write_first | (next_word & live);
  assign write_pre = write_first | (next_word & live & (word_count < preamble_len));
  assign write_end = ending & live;
  assign buf_write_flags = {write_end, write_pre, write_first, write_data};

  assign queue_alloc = write_first;
  assign queue_accept = accept_reached;
  assign queue_abort = ending & live & short_burst;
  assign queue_mark_index = burst_index;
  assign discard = start_word & queue_full;

  // Update the burst state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open <= 1'b0;
      live <= 1'b0;
      burst_index <= '0;
      alloc_index <= '0;
      word_count <= '0;
      preamble_len <= COUNT_BITS'(PREAMBLE_DEFAULT);
      accept_len <= COUNT_BITS'(PREAMBLE_DEFAULT + SHORT_MARGIN);
      gap_count <= '0;
    end else begin
      if (start_word) begin
        open <= 1'b1;
        live <= ~queue_full;
        word_count <= COUNT_BITS'(1);
        preamble_len <= cfg_preamble_len;
        accept_len <= cfg_preamble_len + COUNT_BITS'(SHORT_MARGIN);
      end else if (ending) begin
        open <= 1'b0;
        live <= 1'b0;
      end else if (next_word && word_count != '1) begin
        word_count <= word_count + 1'b1;
      end
      if (write_first) begin
        burst_index <= alloc_index;
        alloc_index <= alloc_index + 1'b1;
      end
      if (data_word || ending || !open) begin
        gap_count <= '0;
      end else begin
        gap_count <= gap_count + 1'b1;
      end
    end
  end

  // Time the estimate of each whole preamble
  // The lanes' sums reach the queue exactly ESTIMATE_DELAY cycles after the
  // preamble's last word, and only an estimate that comes then is taken, so
  // a sum that the lanes formed from words outside a burst, or from a word
  // that the aligner lost, is never stored or shown. The next preamble ends
  // at least PREAMBLE_MIN slots later, so one timer serves.
  localparam int DELAY_BITS = $clog2(ESTIMATE_DELAY);

  logic                  estimate_pending;
  logic [DELAY_BITS-1:0] estimate_timer;

  assign queue_estimate_due = estimate_pending & (estimate_timer == DELAY_BITS'(ESTIMATE_DELAY - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      estimate_pending <= 1'b0;
      estimate_timer <= '0;
    end else if (preamble_done) begin
      estimate_pending <= 1'b1;
      estimate_timer <= '0;
    end else if (queue_estimate_due) begin
      estimate_pending <= 1'b0;
    end else if (estimate_pending) begin
      estimate_timer <= estimate_timer + 1'b1;
    end
  end

  // Point the estimate at its entry
  // A loss leaves the target, because a burst accepted before the loss
  // waits for its own estimate at the buffer's read side. The target is
  // dropped once its estimate is due, and when a new burst takes its entry,
  // so that an estimate lands only on its own burst.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_estimate_valid <= 1'b0;
      queue_estimate_index <= '0;
    end else if (write_first && alloc_index == queue_estimate_index) begin
      queue_estimate_valid <= 1'b0;
    end else if (preamble_done) begin
      queue_estimate_valid <= live;
      queue_estimate_index <= burst_index;
    end else if (queue_estimate_due) begin
      queue_estimate_valid <= 1'b0;
    end
  end

endmodule
