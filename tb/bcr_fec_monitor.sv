// FEC output scoreboard

module bcr_fec_monitor
  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,
  input  logic                                 fec_valid,
  input  logic                                 fec_first,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xi,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xq,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yi,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yq,
  input  logic [LANES*S*2-1:0]                 fec_xbits,
  input  logic [LANES*S*2-1:0]                 fec_ybits
);

  timeunit 1fs;
  timeprecision 1fs;

  localparam int SETTLE_CYCLES = 8;

  int cursor = 0;
  bcr_burst current = null;
  bit dump = 1'b0;
  int words_seen = 0;
  int bit_errors = 0;
  int mismatches = 0;

  // cycles since the core reset was last released, and since it was asserted
  int cycles_out_of_reset = 0;
  int cycles_in_reset = 0;
  bit reset_seen = 1'b0;
  fec_word_t previous = '0;
  bit previous_valid = 1'b0;

  function automatic fec_word_t sample();
    fec_word_t word;
    word.first = fec_first;
    word.xi = fec_xi;
    word.xq = fec_xq;
    word.yi = fec_yi;
    word.yq = fec_yq;
    word.xbits = fec_xbits;
    word.ybits = fec_ybits;
    return word;
  endfunction

  function automatic void report_mismatch(bcr_burst burst, int index, fec_word_t got, fec_word_t want);
    mismatches++;
    fail($sformatf("burst %0d payload word %0d (data word %0d) differs from the model:%s",
                   burst.id, index, burst.preamble_len + index, bcr_burst::describe(got, want, "model")));
  endfunction

  // decoded bits against the transmitted ones
  function automatic void check_bits(bcr_burst burst, int index, fec_word_t word);
    string first;
    int errors = burst.bit_errors(index, word, first);
    burst.symbol_errors += errors;
    if (burst.model_only)
      return;
    if (errors > 0 && bit_errors < 4)
      fail(first);
    bit_errors += errors;
  endfunction

  // the burst that a first word opens; an aborted or unaligned burst is
  // passed over, a cut one is passed over if the word is not its first
  function automatic void open_next(fec_word_t word);
    while (cursor < bursts.size()) begin
      bcr_burst burst = bursts[cursor];
      if (burst.outcome == ABORT || burst.outcome == UNALIGNED) begin
        cursor++;
        continue;
      end
      if (burst.outcome == PREFIX && !(burst.expected.size() > 0 && word === burst.expected[0])) begin
        burst.closed = 1'b1;
        cursor++;
        continue;
      end

      // a burst that never came: resynchronize on a later burst whose first word matches
      if (burst.expected.size() > 0 && word !== burst.expected[0]) begin
        for (int later = cursor + 1; later < bursts.size(); later++)
          if (bursts[later].expected.size() > 0 && word === bursts[later].expected[0]) begin
            for (int skipped = cursor; skipped < later; skipped++)
              if (bursts[skipped].outcome == DELIVER || bursts[skipped].outcome == TRUNCATE) begin
                fail($sformatf("burst %0d: never delivered, output went on with burst %0d",
                               bursts[skipped].id, bursts[later].id));
                bursts[skipped].closed = 1'b1;
              end
            cursor = later;
            break;
          end
        burst = bursts[cursor];
      end

      current = burst;
      cursor++;
      return;
    end
    fail("fec_first with no burst left to deliver");
    current = null;
  endfunction

  function automatic void close_truncated(bcr_burst burst);
    fec_word_t model [$];
    int kept = burst.preamble_len + burst.seen;
    if (burst.seen == 0) begin
      fail($sformatf("burst %0d: cut by the reset, nothing delivered (expected a truncated burst of %0d to %0d words)",
                     burst.id, burst.keep_min, burst.keep_max));
      return;
    end
    if (kept < burst.keep_min || kept > burst.keep_max)
      fail($sformatf("burst %0d: truncated to %0d data words, expected %0d to %0d",
                     burst.id, kept, burst.keep_min, burst.keep_max));
    burst.model_output(kept, model);
    if (model.size() != burst.seen) begin
      fail($sformatf("burst %0d: truncated to %0d data words, the model gives %0d payload words, seen %0d",
                     burst.id, kept, model.size(), burst.seen));
      return;
    end
    for (int i = 0; i < burst.seen; i++)
      if (burst.observed[i] !== model[i]) begin
        report_mismatch(burst, i, burst.observed[i], model[i]);
        break;
      end
    note($sformatf("burst %0d: truncated to %0d data words, %0d payload words checked",
                   burst.id, kept, burst.seen));
  endfunction

  function automatic void close_current();
    if (current == null)
      return;
    if (current.model_only)
      note($sformatf("burst %0d: held to the model, %0d of %0d symbols decided otherwise than sent", current.id,
                     current.symbol_errors, current.seen * LANES * S));
    if (current.outcome == DELIVER && current.seen != current.expected.size())
      fail($sformatf("burst %0d: %0d of %0d payload words delivered", current.id, current.seen,
                     current.expected.size()));
    if (current.outcome == TRUNCATE)
      close_truncated(current);
    if (current.outcome == PREFIX)
      note($sformatf("burst %0d: %0d of %0d payload words before the reset", current.id, current.seen,
                     current.expected.size()));
    current.closed = 1'b1;
    current = null;
  endfunction

  function automatic void accept(fec_word_t word);
    int index;
    words_seen++;
    if (word.first) begin
      close_current();
      open_next(word);
    end else if (current == null) begin
      fail("payload word without a burst open (no fec_first before it)");
      return;
    end
    if (current == null)
      return;

    index = current.seen;
    if (index == 0)
      current.first_cycle = core_cycle;
    else if (core_cycle > current.last_cycle + 1) begin
      current.output_gaps += int'(core_cycle - current.last_cycle - 1);
      if (current.gap_places.len() < 60)
        current.gap_places = {current.gap_places, $sformatf(" %0d", index)};
    end
    current.last_cycle = core_cycle;
    current.out_fs.push_back($time);
    current.seen++;
    check_bits(current, index, word);

    if (current.outcome == TRUNCATE)
      current.observed.push_back(word);
    else if (index >= current.expected.size())
      fail($sformatf("burst %0d: payload word %0d is one too many (model gives %0d)", current.id, index,
                     current.expected.size()));
    else if (word !== current.expected[index] && mismatches < 10)
      report_mismatch(current, index, word, current.expected[index]);
    else if (word !== current.expected[index])
      mismatches++;
  endfunction

  // settle the open burst and every burst still owed
  function automatic void finish();
    close_current();
    for (int i = cursor; i < bursts.size(); i++)
      if ((bursts[i].outcome == DELIVER || bursts[i].outcome == TRUNCATE) && !bursts[i].closed)
        fail($sformatf("burst %0d: never delivered", bursts[i].id));
    note($sformatf("FEC: %0d payload words, %0d differ from the model, %0d bit errors",
                   words_seen, mismatches, bit_errors));
  endfunction

  // +fec_dump prints every FEC word with its cycle, for runs compared across releases
  initial
    dump = $test$plusargs("fec_dump");

  always @(negedge core_clk) begin
    fec_word_t word;
    word = sample();

    if (dump && fec_valid === 1'b1)
      $display("FEC %0d %b %h %h %h %h %h %h", core_cycle, word.first, word.xi, word.xq, word.yi, word.yq,
               word.xbits, word.ybits);

    if (core_rst_n !== 1'b1) begin
      cycles_out_of_reset = 0;
      cycles_in_reset++;
      reset_seen = 1'b1;
      previous_valid = 1'b0;
      if (cycles_in_reset > SETTLE_CYCLES && fec_valid !== 1'b0)
        fail($sformatf("fec_valid is %b during the core reset", fec_valid));
    end else begin
      cycles_in_reset = 0;
      if (reset_seen && cycles_out_of_reset < SETTLE_CYCLES)
        cycles_out_of_reset++;
    end

    if (reset_seen && core_rst_n === 1'b1 && cycles_out_of_reset >= SETTLE_CYCLES) begin
      if ($isunknown(fec_valid) || $isunknown(fec_first))
        fail($sformatf("fec_valid %b fec_first %b unknown after reset", fec_valid, fec_first));

      // the outputs hold their value while fec_valid is low
      if (fec_valid !== 1'b1 && previous_valid && word !== previous)
        fail($sformatf("FEC outputs changed while fec_valid was low:%s", bcr_burst::describe(word, previous, "before")));

      if (fec_valid === 1'b1)
        accept(word);
      previous = word;
      previous_valid = 1'b1;
    end
  end

endmodule
