// Lane FIFO park candidates testbench

module lane_candidates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bcr_pkg::*;

  localparam int OVERFLOW_BITS = 4;
  localparam int CANDIDATE_BIT = PAYLOAD_BITS + 2;
  localparam int BURST_START_BIT = PAYLOAD_BITS + 1;
  localparam int IDLE_BIT = PAYLOAD_BITS;
  localparam int READ_LAG = 3;
  localparam int SYNC_CYCLES = 5;
  localparam int MIN_HITS = 10;

  typedef enum {GAP, DATA, START, IDLE} kind_e;

  // Counts of one lane since its last restart
  // Every count starts at zero at a lane reset or an overflow, so a restart
  // counts as an idle candidate and a burst_start word just ahead of entry 0
  // (index -1), not as the lack of a previous word. The first idle candidate
  // therefore needs 32 data words and 31 entries before it, and no
  // burst_start word ahead of entry 64 is a candidate.
  typedef struct {
    int entries;
    int data_run;
    int last_idle;
    int last_start;
    int last_idle_candidate;
  } park_state_t;

  typedef struct {
    kind_e kind;
    logic [WORD_BITS-1:0] word;
  } sent_t;

  logic                                       lane_clk = 1'b0;
  logic                                       lane_rst_n = 1'b0;
  logic                                       core_rst_n = 1'b0;
  logic [WORD_BITS-1:0]                       lane_word = '0;
  logic [FIFO_DEPTH-1:0][FIFO_ENTRY_BITS-1:0] fifo_entry;
  logic [FIFO_PTR_BITS-1:0]                   write_gray;
  logic [FIFO_PTR_BITS-1:0]                   read_gray = '0;
  logic [OVERFLOW_BITS-1:0]                   overflow_gray;
  logic                                       lane_side_rst_n;
  logic                                       scan_en = 1'b0;
  logic                                       test_mode = 1'b0;

  lane_rx #(
    .OVERFLOW_BITS (OVERFLOW_BITS)
  ) dut (.*);

  always #0.5 lane_clk = ~lane_clk;

  // run options
  int seed = 1;
  int slots = 200000;
  int resets = 16;
  bit overflow_run = 1'b0;

  // random numbers, the same in every simulator for one seed
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  // errors
  int error_count = 0;
  int entry_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR [entry %0d] %s", entry_count, message);
    else if (error_count == 21)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // reference rule
  function automatic park_state_t park_restart();
    park_state_t state;
    state.entries = 0;
    state.data_run = 0;
    state.last_idle = -1;
    state.last_start = -1;
    state.last_idle_candidate = -1;
    return state;
  endfunction

  function automatic int since_start(park_state_t state);
    return state.entries - state.last_start - 1;
  endfunction

  function automatic int since_idle_candidate(park_state_t state);
    return state.entries - state.last_idle_candidate - 1;
  endfunction

  // Write one word and return whether it is a candidate
  function automatic bit park_step(inout park_state_t state, input kind_e kind);
    bit candidate = 1'b0;
    case (kind)
      IDLE: begin
        candidate = state.data_run >= PARK_MIN_RUN && since_start(state) >= PARK_START_GAP;
        state.data_run = 0;
        state.last_idle = state.entries;
        if (candidate)
          state.last_idle_candidate = state.entries;
      end
      START: begin
        candidate = since_start(state) >= PARK_START_GAP && since_idle_candidate(state) >= PARK_QUIET;
        state.data_run++;
        state.last_start = state.entries;
      end
      DATA: state.data_run++;
      default: return 1'b0;
    endcase
    state.entries++;
    return candidate;
  endfunction

  // boundary hits, one short and exactly at the bound, the other count met
  int idle_run_hits [2];
  int idle_gap_hits [2];
  int start_gap_hits [2];
  int quiet_hits [2];
  int quiet_restart_hits [2];
  int idle_run_restart_hits [2];
  int quiet_window_hits = 0;
  int idle_candidates = 0;
  int start_candidates = 0;
  int reset_count = 0;
  int overflow_count = 0;

  function automatic void count_boundaries(park_state_t state, kind_e kind);
    int gap = since_start(state);
    int quiet = since_idle_candidate(state);
    if (kind == IDLE && gap >= PARK_START_GAP && state.data_run inside {PARK_MIN_RUN - 1, PARK_MIN_RUN}) begin
      idle_run_hits[state.data_run - PARK_MIN_RUN + 1]++;
      if (state.last_idle < 0)
        idle_run_restart_hits[state.data_run - PARK_MIN_RUN + 1]++;
    end
    if (kind == IDLE && state.data_run >= PARK_MIN_RUN && gap inside {PARK_START_GAP - 1, PARK_START_GAP})
      idle_gap_hits[gap - PARK_START_GAP + 1]++;
    if (kind == START && quiet >= PARK_QUIET && gap inside {PARK_START_GAP - 1, PARK_START_GAP})
      start_gap_hits[gap - PARK_START_GAP + 1]++;
    if (kind == START && gap >= PARK_START_GAP && quiet inside {PARK_QUIET - 1, PARK_QUIET}) begin
      quiet_hits[quiet - PARK_QUIET + 1]++;
      if (state.last_idle_candidate < 0)
        quiet_restart_hits[quiet - PARK_QUIET + 1]++;
    end
    if (kind == START && gap >= PARK_START_GAP && state.last_idle_candidate >= 0 && quiet + 1 inside {[60:130]})
      quiet_window_hits++;
  endfunction

  // The second set of counts runs on through overflows, to show how many
  // marks hang on the restart.
  park_state_t reference;
  park_state_t unrestarted;
  int restart_decisive = 0;

  // write side as seen at the ports
  int written = 0;
  int read_total = 0;
  int read_history [$];
  int written_history [$];
  logic [FIFO_PTR_BITS-1:0] last_write_gray = '0;
  logic [OVERFLOW_BITS-1:0] last_overflow_gray = '0;
  sent_t in_flight [$];

  function automatic logic [FIFO_PTR_BITS-1:0] gray(int count);
    logic [FIFO_PTR_BITS-1:0] binary = FIFO_PTR_BITS'(count);
    return binary ^ (binary >> 1);
  endfunction

  // Judge a word two edges after it was driven
  // The input register takes it at the first edge and the FIFO at the
  // second, so the pointers and the entry have settled by the next falling
  // edge.
  function automatic void check_written(sent_t sent);
    bit wrote = write_gray != last_write_gray;
    bit lost = overflow_gray != last_overflow_gray;
    int fill = written - read_total;
    int oldest_fill = fill;
    logic [FIFO_ENTRY_BITS-1:0] entry;
    logic [2:0] expected_flags;
    logic [2:0] seen_flags;
    bit candidate;
    park_state_t prior;

    last_write_gray = write_gray;
    last_overflow_gray = overflow_gray;

    if (sent.kind == GAP) begin
      if (wrote || lost)
        fail($sformatf("a gap was taken (write %0b, overflow %0b)", wrote, lost));
      return;
    end
    if (wrote == lost) begin
      fail($sformatf("a %s word was %s", sent.kind.name(), wrote ? "both written and discarded" : "neither written nor discarded"));
      return;
    end

    // Judge full against every read pointer that the synchronizer may still hold
    foreach (read_history[i]) begin
      if (written - read_history[i] > oldest_fill)
        oldest_fill = written - read_history[i];
    end
    if (lost && (!overflow_run || oldest_fill < FIFO_DEPTH))
      fail($sformatf("overflow at a fill of %0d to %0d", fill, oldest_fill));
    if (wrote && fill >= FIFO_DEPTH)
      fail($sformatf("write at a fill of %0d", fill));

    if (lost) begin
      overflow_count++;
      reference = park_restart();
      return;
    end

    if (write_gray !== gray(written + 1))
      fail($sformatf("write_gray %b after %0d writes, expected %b", write_gray, written + 1, gray(written + 1)));

    prior = reference;
    count_boundaries(reference, sent.kind);
    candidate = park_step(reference, sent.kind);
    if (park_step(unrestarted, sent.kind) != candidate)
      restart_decisive++;
    if (candidate && sent.kind == IDLE)
      idle_candidates++;
    if (candidate && sent.kind == START)
      start_candidates++;

    entry = fifo_entry[written % FIFO_DEPTH];
    expected_flags = {candidate, sent.kind == START, sent.kind == IDLE};
    seen_flags = {entry[CANDIDATE_BIT], entry[BURST_START_BIT], entry[IDLE_BIT]};
    if (seen_flags !== expected_flags)
      fail($sformatf("candidate mismatch: expected candidate/burst_start/idle %b/%b/%b, seen %b/%b/%b (%s word, %0d data words since the previous idle, %0d entries since the previous burst_start, %0d since the previous idle candidate)",
                     expected_flags[2], expected_flags[1], expected_flags[0], seen_flags[2], seen_flags[1], seen_flags[0],
                     sent.kind.name(), prior.data_run, since_start(prior), since_idle_candidate(prior)));
    if (entry[PAYLOAD_BITS-1:0] !== sent.word[PAYLOAD_BITS-1:0])
      fail($sformatf("payload %h, expected %h", entry[PAYLOAD_BITS-1:0], sent.word[PAYLOAD_BITS-1:0]));

    written++;
    entry_count++;
  endfunction

  // read side
  // The main runs read a few cycles behind the writes, so the FIFO never
  // fills. The overflow run stops reading until the FIFO has been full for a
  // while, then reads part of it or flushes it.
  typedef enum {FOLLOW, STALL} read_phase_e;
  read_phase_e read_phase = FOLLOW;
  int phase_cycles = 0;
  int phase_limit = 1000;
  int full_cycles = 0;
  int full_limit = 0;
  int partial_reads = 0;

  function automatic void advance_read();
    int next = read_total;
    written_history.push_back(written);
    if (written_history.size() > READ_LAG)
      void'(written_history.pop_front());

    if (read_phase == FOLLOW) begin
      next = written_history[0];
      phase_cycles++;
      if (overflow_run && phase_cycles >= phase_limit) begin
        read_phase = STALL;
        full_cycles = 0;
        full_limit = random_range(1, 60);
        partial_reads = random_range(0, 3);
      end
    end else if (written - read_total == FIFO_DEPTH) begin
      full_cycles++;
    end

    // read part of a full FIFO, or flush it
    if (read_phase == STALL && full_cycles >= full_limit) begin
      if (partial_reads > 0) begin
        partial_reads--;
        next = read_total + random_range(1, 8);
        full_cycles = 0;
        full_limit = random_range(1, 60);
      end else begin
        next = written;
        read_phase = FOLLOW;
        phase_cycles = 0;
        phase_limit = random_range(200, 3000);
        written_history.delete();
      end
    end

    read_total = next;
    read_history.push_back(read_total);
    if (read_history.size() > SYNC_CYCLES)
      void'(read_history.pop_front());
    read_gray = gray(read_total);
  endfunction

  // stimulus plan
  kind_e plan [$];

  function automatic logic [WORD_BITS-1:0] make_word(kind_e kind);
    logic [WORD_BITS-1:0] word;
    for (int i = 0; i < WORD_BITS / 32; i++)
      word[32*i +: 32] = random32();
    case (kind)
      GAP: {word[FLAG_VALID], word[FLAG_IDLE]} = 2'b00;
      DATA: {word[FLAG_VALID], word[FLAG_BURST_START], word[FLAG_IDLE]} = 3'b100;
      START: {word[FLAG_VALID], word[FLAG_BURST_START], word[FLAG_IDLE]} = 3'b110;
      // burst_start on an idle word must not count
      IDLE: word[FLAG_IDLE] = 1'b1;
    endcase
    return word;
  endfunction

  function automatic void plan_word(inout park_state_t state, input kind_e kind);
    void'(park_step(state, kind));
    plan.push_back(kind);
  endfunction

  // Add a data word, or now and then an idle too early to be a candidate
  function automatic void plan_filler(inout park_state_t state);
    if (state.data_run < PARK_MIN_RUN - 1 && random_range(0, 15) == 0)
      plan_word(state, IDLE);
    else
      plan_word(state, DATA);
  endfunction

  // Place a burst_start word 60 to 130 entries after an idle candidate,
  // often 63 to 67, and at times another burst_start 31 or 32 ahead of it
  function automatic void plan_quiet(inout park_state_t state, input bit from_restart);
    int distance;
    int early_start = -1;
    if (!from_restart) begin
      int run = PARK_MIN_RUN + random_range(0, 2);
      while (state.data_run < run || since_start(state) < PARK_START_GAP)
        plan_word(state, DATA);
      plan_word(state, IDLE);
    end
    if (from_restart)
      distance = random_range(PARK_QUIET, PARK_QUIET + 1);
    else if (random_range(0, 1) == 0)
      distance = random_range(60, 130);
    else
      distance = random_range(PARK_QUIET - 1, PARK_QUIET + 3);
    if (distance >= 95 && random_range(0, 2) == 0)
      early_start = distance - random_range(PARK_START_GAP, PARK_START_GAP + 1);
    while (state.entries - state.last_idle_candidate < distance) begin
      if (state.entries - state.last_idle_candidate == early_start)
        plan_word(state, START);
      else
        plan_filler(state);
    end
    plan_word(state, START);
  endfunction

  // Runs of 29 to 35 data words closed by an idle, some with a burst_start
  // 31 or 32 entries ahead of the idle
  function automatic void plan_idle_spacing(inout park_state_t state);
    repeat (random_range(2, 6)) begin
      int run = random_range(PARK_MIN_RUN - 3, PARK_MIN_RUN + 3);
      int start_at = -1;
      if (run >= PARK_MIN_RUN && random_range(0, 1) == 0)
        start_at = run - random_range(PARK_START_GAP, PARK_START_GAP + 1);
      for (int i = 0; i < run; i++)
        plan_word(state, i == start_at ? START : DATA);
      plan_word(state, IDLE);
    end
  endfunction

  // burst_start words 29 to 34 entries apart
  function automatic void plan_start_spacing(inout park_state_t state);
    repeat (random_range(2, 6)) begin
      int distance = random_range(PARK_START_GAP - 2, PARK_START_GAP + 3);
      while (state.entries - state.last_start < distance)
        plan_filler(state);
      plan_word(state, START);
    end
  endfunction

  function automatic void plan_random(inout park_state_t state);
    repeat (random_range(20, 200)) begin
      int pick = random_range(0, 99);
      plan_word(state, pick < 8 ? IDLE : pick < 15 ? START : DATA);
    end
  endfunction

  // Plan the next stretch from the counts that the words in flight will leave
  function automatic void plan_segment(bit from_restart);
    park_state_t state = reference;
    int pick = random_range(0, 10);
    foreach (in_flight[i])
      void'(park_step(state, in_flight[i].kind));
    if (from_restart && random_range(0, 1) == 0) begin
      repeat (random_range(PARK_MIN_RUN - 1, PARK_MIN_RUN))
        plan_word(state, DATA);
      plan_word(state, IDLE);
    end else if (pick < 4 || from_restart)
      plan_quiet(state, from_restart);
    else if (pick < 7)
      plan_idle_spacing(state);
    else if (pick < 10)
      plan_start_spacing(state);
    else
      plan_random(state);
  endfunction

  // Drive one slot
  task automatic drive(kind_e kind);
    sent_t sent;
    @(negedge lane_clk);
    if (in_flight.size() == 2)
      check_written(in_flight.pop_front());
    advance_read();
    sent.kind = kind;
    sent.word = make_word(kind);
    lane_word = sent.word;
    in_flight.push_back(sent);
  endtask

  // Reset the lane side through the lane reset, the core reset or both
  task automatic reset_lane();
    int which = random_range(0, 2);
    repeat (2)
      drive(GAP);
    in_flight.delete();

    @(negedge lane_clk);
    lane_rst_n = which == 1;
    core_rst_n = which == 0;
    lane_word = make_word(GAP);
    read_total = 0;
    read_gray = '0;
    repeat (random_range(2, 6)) begin
      @(negedge lane_clk);
      lane_word = make_word(GAP);
    end
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // wait out the reset synchronizer
    repeat (6) begin
      @(negedge lane_clk);
      lane_word = make_word(GAP);
    end
    if (lane_side_rst_n !== 1'b1) begin
      fail("lane_side_rst_n still low 6 cycles after the reset");
      $display("BENCH FAIL");
      $finish;
    end

    if (write_gray !== '0 || overflow_gray !== '0)
      fail($sformatf("write_gray %b, overflow_gray %b after a reset", write_gray, overflow_gray));
    last_write_gray = '0;
    last_overflow_gray = '0;
    written = 0;
    read_history.delete();
    written_history.delete();
    read_phase = FOLLOW;
    phase_cycles = 0;
    reference = park_restart();
    unrestarted = park_restart();
    plan.delete();
    plan_segment(1'b1);
    reset_count++;
  endtask

  function automatic string pair(int hits [2]);
    return $sformatf("%0d / %0d", hits[0], hits[1]);
  endfunction

  function automatic void require(string name, int hits [2]);
    if (hits[0] < MIN_HITS || hits[1] < MIN_HITS)
      fail($sformatf("%s hit only %s times, %0d needed on each side", name, pair(hits), MIN_HITS));
  endfunction

  // +seed=N, +slots=N, +resets=N, +fill=overflow
  initial begin
    string fill;
    int next_reset;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("resets=%d", resets));
    overflow_run = $value$plusargs("fill=%s", fill) && fill == "overflow";
    random_state ^= longint'(seed) * 64'h0000_0100_0000_01B3;
    repeat (8)
      void'(random32());
    $display("lane candidates: seed %0d, %0d slots, %0d resets, %s", seed, slots, resets,
             overflow_run ? "reads stopped at times so that the FIFO overflows" : "reads follow the writes");

    reset_lane();
    next_reset = slots / (resets + 1);
    for (int slot = 0; slot < slots; slot++) begin
      kind_e kind;
      kind = GAP;
      if (reset_count <= resets && slot == next_reset) begin
        reset_lane();
        next_reset += slots / (resets + 1) + random_range(-100, 100);
      end
      if (random_range(0, 7) != 0) begin
        if (plan.size() == 0)
          plan_segment(1'b0);
        kind = plan.pop_front();
      end
      drive(kind);
      if ((slot + 1) % 20000 == 0)
        $display("[slot %0d] %0d entries, %0d idle and %0d burst_start candidates, %0d resets, %0d overflows, %0d errors",
                 slot + 1, entry_count, idle_candidates, start_candidates, reset_count, overflow_count, error_count);
    end
    repeat (2)
      drive(GAP);

    $display("FIGURE %0d entries, %0d idle and %0d burst_start candidates, %0d resets", entry_count,
             idle_candidates, start_candidates, reset_count);
    $display("FIGURE %0d overflows, %0d marks differ from counts kept through them", overflow_count, restart_decisive);
    $display("FIGURE burst_start 64 / 65 after an idle candidate: %s, after a restart: %s, 60 to 130 after: %0d",
             pair(quiet_hits), pair(quiet_restart_hits), quiet_window_hits);
    $display("FIGURE burst_start 31 / 32 after a burst_start: %s", pair(start_gap_hits));
    $display("FIGURE idle after 31 / 32 data words: %s, after a restart: %s", pair(idle_run_hits),
             pair(idle_run_restart_hits));
    $display("FIGURE idle 31 / 32 after a burst_start: %s", pair(idle_gap_hits));

    // demand every boundary on both sides
    require("burst_start 64 / 65 after an idle candidate", quiet_hits);
    require("burst_start 31 / 32 after a burst_start", start_gap_hits);
    require("idle after 31 / 32 data words", idle_run_hits);
    require("idle 31 / 32 after a burst_start", idle_gap_hits);
    if (overflow_run && restart_decisive == 0)
      fail("no mark hangs on the restart at an overflow");

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
