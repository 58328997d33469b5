// Pianola-BCR top-level testbench

module bcr_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;

  logic                                 core_clk;
  logic                                 core_rst_n;
  logic                                 lane_clk0;
  logic                                 lane_clk1;
  logic                                 lane_clk2;
  logic                                 lane_clk3;
  logic                                 lane_rst_n0;
  logic                                 lane_rst_n1;
  logic                                 lane_rst_n2;
  logic                                 lane_rst_n3;
  logic [WORD_BITS-1:0]                 lane_word0;
  logic [WORD_BITS-1:0]                 lane_word1;
  logic [WORD_BITS-1:0]                 lane_word2;
  logic [WORD_BITS-1:0]                 lane_word3;
  logic                                 apb_clk;
  logic                                 apb_rst_n;
  logic                                 apb_psel;
  logic                                 apb_penable;
  logic                                 apb_pwrite;
  logic [11:0]                          apb_paddr;
  logic [31:0]                          apb_pwdata;
  logic [31:0]                          apb_prdata;
  logic                                 apb_pready;
  logic                                 apb_pslverr;
  logic                                 fec_valid;
  logic                                 fec_first;
  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xi;
  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xq;
  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yi;
  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yq;
  logic [LANES*S*2-1:0]                 fec_xbits;
  logic [LANES*S*2-1:0]                 fec_ybits;
  logic                                 scan_en;
  logic                                 test_mode;
  logic [TOP_SCAN_CHAINS-1:0]           scan_in;
  logic [TOP_SCAN_CHAINS-1:0]           scan_out;

  bcr_top dut (.*);

  bcr_tb_harness u_harness (.*);

  // run selection
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "normal";
    u_harness.setup(name);
    case (name)
      "normal":           run_normal();
      "back_to_back_p16": run_back_to_back(16);
      "back_to_back_p64": run_back_to_back(64);
      "idle_stall":       run_idle_stall();
      "skew_pos":         run_skew(1'b1);
      "skew_neg":         run_skew(1'b0);
      "short_burst":      run_short_burst();
      "reset_core":       run_reset_core();
      "reset_lane":       run_reset_lane();
      "reset_apb":        run_reset_apb();
      "apb":              run_apb();
      "workload":         run_workload();
      default:            fail($sformatf("unknown test %s", name));
    endcase
    u_harness.finish();
  end

  // start the lanes and align them on a first idle
  task automatic align(input int preamble = PREAMBLE_DEFAULT);
    u_harness.start();
    if (preamble != PREAMBLE_DEFAULT)
      u_harness.set_preamble(preamble);
    u_harness.wait_searching();
    u_harness.train();
  endtask

  // R1 at zero residual phase and at a constant offset; a pause of 12 slots
  // inside a burst, which must not end it; a burst whose block sums cancel,
  // which reads every fourth-power entry against its opposite; a burst at low
  // SNR, which reaches every angle; the last burst ended by silence; data
  // words outside any burst
  task automatic run_normal();
    bcr_burst burst;
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    u_harness.watchdog_cycles = 6000;
    align();
    send_filler(2);

    burst = make_burst(PREAMBLE_DEFAULT, 64, 0.0, 0.0, 0.0, 0.0);
    send_burst(burst);
    send_pause(24);
    send_filler(3);

    burst = make_burst(PREAMBLE_DEFAULT, 60, 0.0, 0.4, -0.7, 0.0);
    send_burst(burst);
    send_pause(5);

    burst = random_burst(PREAMBLE_DEFAULT, 120, 0.15);
    send_burst(burst, 30, 60, 0, -1, 80, 12);
    send_pause(5);

    burst = random_burst(PREAMBLE_DEFAULT, PREAMBLE_DEFAULT + 4 * 64, 0.15);
    burst.cancel_payload(4);
    send_burst(burst);
    send_pause(5);

    burst = make_burst(PREAMBLE_DEFAULT, 200, random_between(-0.1, 0.1), random_between(0.0, 2.0 * PI),
                       random_between(0.0, 2.0 * PI), 4.0);
    send_burst(burst);

    u_harness.wait_delivered();
    u_harness.check_counters();
  endtask

  // R4: bursts back to back, each at its own frequency offset, the shortest
  // that is still delivered among them; at P = 64 also offsets beyond
  // pi/8 per symbol, whose preamble sums point left, and a burst at low SNR
  task automatic run_back_to_back(input int preamble);
    int lengths [$];
    real deltas [$];
    bcr_burst burst;
    if (preamble == 16) begin
      lengths = '{32, 32, 40, 33, 48, 32};
      deltas = '{0.2, -0.2, 0.05, -0.23, 0.12, -0.08};
    end else begin
      lengths = '{80, 80, 96, 81, 90, 85};
      deltas = '{-0.1, 0.22, -0.23, 0.07, 0.55, -0.6};
    end
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    u_harness.watchdog_cycles = 6000;
    align(preamble);

    foreach (lengths[i]) begin
      burst = make_burst(preamble, lengths[i], deltas[i], random_between(0.0, 2.0 * PI),
                         random_between(0.0, 2.0 * PI), 0.3);
      send_burst(burst);
    end
    send_pause(5);
    if (preamble == 64)
      send_burst(make_burst(preamble, preamble + 20, random_between(-0.3, 0.3), random_between(0.0, 2.0 * PI),
                            random_between(0.0, 2.0 * PI), 4.0));
    else
      send_burst(random_burst(preamble, preamble + 20, 0.2));

    u_harness.wait_delivered();
    u_harness.check_counters();
  endtask

  // R2: long bursts at +-1 GHz offset (5.59 rad per word) with idle words
  // and pauses inside. For the first burst the lanes are 1.5 to 3% slower
  // than the core, so that the aligner stalls; for the second 1.5 to 3%
  // faster, with idle words often enough that dropping them keeps up (R6).
  task automatic run_idle_stall();
    bcr_burst burst;
    real rate [LANES] = '{1.02, 1.03, 1.015, 1.025};
    logic [31:0] drops;
    logic error;
    for (int k = 0; k < LANES; k++) begin
      u_harness.set_lane_period(k, longint'(real'(core_period_fs) * rate[k]));
      lane_skew[k] = random_range(0, 3);
    end
    u_harness.watchdog_cycles = 8000;
    align();

    burst = make_burst(PREAMBLE_DEFAULT, 500, offset_rad(1.0), random_between(0.0, 2.0 * PI),
                       random_between(0.0, 2.0 * PI), 0.3);
    send_burst(burst, 20, 60, 3);
    u_harness.wait_drained();

    for (int k = 0; k < LANES; k++)
      u_harness.set_lane_period(k, longint'(real'(core_period_fs) / rate[k]));
    burst = make_burst(PREAMBLE_DEFAULT, 400, -offset_rad(1.0), random_between(0.0, 2.0 * PI),
                       random_between(0.0, 2.0 * PI), 0.3);
    send_burst(burst, 10, 20);

    u_harness.wait_delivered();
    u_harness.check_counters();
    u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
    if (error !== 1'b0 || drops == 0)
      fail($sformatf("DROP_COUNT %0d (pslverr %b) with lanes faster than the core, expected drops", drops, error));
    else
      note($sformatf("DROP_COUNT %0d", drops));
  endtask

  // R3, C1: seven words between the earliest and the latest lane, lane 0
  // first (positive) or lane 3 first (negative). Then lane 1 loses 40 words
  // in mid-burst: the other lanes overflow while the aligner waits for it,
  // the burst ends there, and the lanes realign. Last, lane 1 is reset as
  // the earliest lane finishes a burst, so that the search starts inside the
  // run of twenty idle words after it.
  task automatic run_skew(input bit lane0_first);
    int positive [LANES] = '{0, 2, 5, 7};
    int negative [LANES] = '{7, 4, 2, 0};
    int earliest = lane0_first ? 0 : LANES - 1;
    int latest = lane0_first ? LANES - 1 : 0;
    bcr_burst cut;
    bcr_burst missed;
    longint start;
    longint sent;
    logic [31:0] overflows;
    logic error;
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = lane0_first ? positive[k] : negative[k];
    u_harness.watchdog_cycles = 8000;
    align();

    send_burst(random_burst(PREAMBLE_DEFAULT, 90, 0.2));
    send_pause(8);
    send_burst(random_burst(PREAMBLE_DEFAULT, 110, 0.2), 40, 50);

    // lane 1 drops out
    start = source_slots;
    cut = random_burst(PREAMBLE_DEFAULT, 200, 0.2);
    send_burst(cut);
    u_harness.wait_lane_sent(1, start + 100);
    sent = lane_sent[1] - start;
    cut.outcome = TRUNCATE;
    cut.keep_min = int'(sent) - 40;
    cut.keep_max = int'(sent) + 4;
    note($sformatf("lane 1 loses 40 words after %0d words of burst %0d", sent, cut.id));
    lane_lose_words[1] = 40;

    u_harness.wait_drained();
    u_harness.wait_searching();
    u_harness.train();
    send_burst(random_burst(PREAMBLE_DEFAULT, 80, 0.2));

    // Only the first idle of the run is a candidate, and lane 1 has none
    // after its reset, so the lanes must not align inside the run. They
    // align on the idle at word 40 of the next burst, which is never
    // delivered, and the burst after it must be exact.
    start = source_slots;
    cut = random_burst(PREAMBLE_DEFAULT, 100, 0.2);
    send_burst(cut);
    for (int i = 0; i < 20; i++)
      send_idle();
    missed = random_burst(PREAMBLE_DEFAULT, 90, 0.2);
    send_burst(missed, 0, 0, 0, 40);
    missed.outcome = UNALIGNED;
    send_burst(random_burst(PREAMBLE_DEFAULT, 80, 0.2));

    u_harness.wait_lane_sent(earliest, start + 100);
    sent = lane_sent[latest] - start;
    cut.outcome = TRUNCATE;
    cut.keep_min = int'(sent) - 40;
    cut.keep_max = int'(sent) + 4;
    note($sformatf("lane 1 reset as lane %0d ends burst %0d and lane %0d has sent %0d of its words", earliest,
                   cut.id, latest, sent));
    lane_reset_cycles[1] = 4;

    u_harness.wait_delivered();
    u_harness.check_counters(2, 1'b0);
    u_harness.apb_read(ADDR_OVERFLOW_COUNT, overflows, error);
    if (error !== 1'b0 || overflows == 0)
      fail($sformatf("OVERFLOW_COUNT %0d (pslverr %b) after lane 1 lost words, expected some", overflows, error));
    else
      note($sformatf("OVERFLOW_COUNT %0d", overflows));
  endtask

  // R4: bursts one word short, exactly long enough, started inside another's
  // preamble, a run of tiny bursts past the queue's four entries, one of P words
  task automatic run_short_burst();
    int preamble = PREAMBLE_DEFAULT;
    u_harness.lanes_within_ppm(100.0);
    u_harness.watchdog_cycles = 6000;
    align();

    send_burst(random_burst(preamble, 60, 0.1));
    send_pause(24);
    send_burst(random_burst(preamble, preamble + SHORT_MARGIN - 1, 0.1));
    send_pause(24);
    send_burst(random_burst(preamble, preamble + SHORT_MARGIN, 0.1));
    send_burst(random_burst(preamble, 20, 0.1));
    send_burst(random_burst(preamble, 70, 0.1));
    send_pause(24);
    for (int i = 0; i < 6; i++)
      send_burst(random_burst(preamble, 3, 0.1));
    send_pause(24);
    send_burst(random_burst(preamble, 1, 0.1));
    send_pause(24);
    send_burst(random_burst(preamble, preamble, 0.1));

    // the queue empties before the next burst
    send_pause(BUF_DELAY + 40);
    send_burst(random_burst(preamble, 50, 0.1));

    u_harness.wait_delivered();
    u_harness.check_counters();
  endtask

  // R8, C5: core reset in mid-burst, with configuration written and status
  // read while it is held, and a status read in the first cycle after it
  task automatic run_reset_core();
    bcr_burst cut;
    longint start;
    logic [31:0] data;
    logic error;
    u_harness.lanes_within_ppm(100.0);
    u_harness.watchdog_cycles = 8000;
    align(20);

    send_burst(random_burst(20, 80, 0.15));
    start = source_slots;
    cut = random_burst(20, 300, 0.15);
    send_burst(cut);

    u_harness.wait_lane_sent(0, start + 120);
    note("core reset asserted");
    cut_open_bursts(PREFIX);
    fork
      u_harness.core_reset(80);
      begin
        u_harness.wait_cycles(20);
        u_harness.write_expect(ADDR_PREAMBLE_LEN, 24, 1'b0, "PREAMBLE_LEN during core reset");
        u_harness.apb_read(ADDR_STATUS, data, error);
        if (error !== 1'b1)
          fail($sformatf("STATUS read during core reset: pslverr %b, expected 1", error));
        u_harness.apb_read(ADDR_BURST_COUNT, data, error);
        if (error !== 1'b1)
          fail($sformatf("BURST_COUNT read during core reset: pslverr %b, expected 1", error));
      end
    join

    // first cycle after the reset: refused, or a status that is not aligned
    u_harness.apb_read(ADDR_STATUS, data, error);
    if (error === 1'b1)
      note("STATUS read in the first cycle after the core reset: pslverr");
    else if (error === 1'b0 && data[0] === 1'b0)
      note($sformatf("STATUS read in the first cycle after the core reset: 0x%02h", data));
    else
      fail($sformatf("STATUS read in the first cycle after the core reset: pslverr %b, 0x%08h", error, data));

    u_harness.wait_searching();
    u_harness.wait_drained();
    u_harness.train();
    send_burst(random_burst(24, 90, 0.2));
    send_burst(random_burst(24, 70, 0.2));

    // the counters restart, and nothing is lost after the reset
    u_harness.wait_delivered();
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 24, "PREAMBLE_LEN after core reset");
    u_harness.check_counter(ADDR_BURST_COUNT, "BURST_COUNT", 2);
    u_harness.check_counter(ADDR_ABORT_COUNT, "ABORT_COUNT", 0);
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT", 0);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT", 0);

    // C5: P = 64, then a core reset with no APB access; the next burst
    // still has a preamble of 64 words
    u_harness.set_preamble(64);
    u_harness.wait_cycles(100);
    note("core reset asserted with P = 64 and no APB access");
    u_harness.core_reset(40);
    u_harness.wait_searching();
    u_harness.train();
    send_burst(random_burst(64, 100, 0.2));

    u_harness.wait_delivered();
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 64, "PREAMBLE_LEN after the second core reset");
    u_harness.check_counter(ADDR_BURST_COUNT, "BURST_COUNT", 1);
    u_harness.check_counter(ADDR_ABORT_COUNT, "ABORT_COUNT", 0);
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT", 0);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT", 0);
  endtask

  // R3, R8, C4 in test mode, where every reset comes straight from its pin:
  // lane 2 reset in mid-burst, a word at its first edge after the reset; the
  // burst ends there, the lanes realign inside it, and the rest of it must
  // never reach the FEC
  task automatic run_reset_lane();
    bcr_burst cut;
    longint start;
    longint sent;
    int reset_lane = 2;
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    u_harness.watchdog_cycles = 8000;
    u_harness.test_mode_run = 1'b1;
    align();

    send_burst(random_burst(PREAMBLE_DEFAULT, 80, 0.15));
    // The idle at word 180 is a park candidate on every lane but the reset
    // one, so the search times out once. The idle at word 230 is one on
    // every lane, so the lanes align there and discard the rest of the burst.
    start = source_slots;
    cut = random_burst(PREAMBLE_DEFAULT, 300, 0.15);
    send_burst(cut, 230, 230, 0, 180);

    u_harness.wait_lane_sent(reset_lane, start + 150);
    sent = lane_sent[reset_lane] - start;
    cut.outcome = TRUNCATE;
    cut.keep_min = int'(sent) - 40;
    cut.keep_max = int'(sent) + 4;
    note($sformatf("lane %0d reset after %0d words of burst %0d", reset_lane, sent, cut.id));
    lane_reset_cycles[reset_lane] = 8;

    u_harness.wait_cycles(40);
    u_harness.wait_aligned();
    u_harness.wait_drained();
    send_burst(random_burst(PREAMBLE_DEFAULT, 90, 0.2));
    send_burst(random_burst(PREAMBLE_DEFAULT, 70, 0.2));

    u_harness.wait_delivered();
    u_harness.check_counters(1);
  endtask

  // R7, C5: APB reset under traffic, an access in its first cycle after;
  // the core keeps its P, and a new P after it takes effect
  task automatic run_reset_apb();
    longint start;
    logic [31:0] data;
    logic error;
    u_harness.lanes_within_ppm(100.0);
    u_harness.watchdog_cycles = 8000;
    align(20);

    send_burst(random_burst(20, 100, 0.15));
    start = source_slots;
    send_burst(random_burst(20, 100, 0.15));
    send_burst(random_burst(20, 100, 0.15));

    u_harness.wait_lane_sent(0, start + 30);
    note("APB reset asserted");
    u_harness.u_apb.reset_then_access(6, 1'b0, ADDR_PREAMBLE_LEN, '0, data, error);
    if (error !== 1'b0 || data !== 32'd20)
      fail($sformatf("PREAMBLE_LEN in the first cycle after the APB reset: pslverr %b, 0x%08h, expected 20",
                     error, data));
    u_harness.read_expect(ADDR_CTRL, 1, "CTRL after APB reset");

    // a new P for the next burst, once the last one has started
    u_harness.wait_lane_sent(0, start + 130);
    u_harness.set_preamble(40);
    u_harness.wait_drained();
    u_harness.wait_cycles(100);
    send_burst(random_burst(40, 100, 0.15));

    u_harness.wait_delivered();
    u_harness.check_counters();
  endtask

  // every register, refused accesses, ENABLE, and P changed between bursts
  task automatic run_apb();
    logic [11:0] unmapped [$] = '{12'h00C, 12'h02C, 12'h030, 12'h400, 12'hFFC};
    logic [11:0] counters [$] = '{ADDR_BURST_COUNT, ADDR_ABORT_COUNT, ADDR_LOSS_COUNT, ADDR_DROP_COUNT,
                                  ADDR_OVERFLOW_COUNT};
    int refused [$] = '{15, 65, 0, 127, 1};
    logic [31:0] data;
    logic error;
    longint start;
    int filler = 16428;
    int refill = 40;
    bcr_burst last;
    u_harness.lanes_within_ppm(100.0);
    u_harness.watchdog_cycles = 28000;

    // while the core is in reset: counters refused, configuration accepted
    u_harness.start(1'b1);
    u_harness.apb_read(ADDR_BURST_COUNT, data, error);
    if (error !== 1'b1)
      fail($sformatf("BURST_COUNT read during core reset: pslverr %b, expected 1", error));
    u_harness.write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL during core reset");
    u_harness.release_core_reset();
    u_harness.wait_cycles(200);

    // defaults and reserved bits
    u_harness.read_expect(ADDR_CTRL, 0, "CTRL");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, PREAMBLE_DEFAULT, "PREAMBLE_LEN");
    foreach (counters[i])
      u_harness.read_expect(counters[i], 0, $sformatf("counter 0x%03h", counters[i]));

    // unmapped addresses
    foreach (unmapped[i]) begin
      u_harness.apb_read(unmapped[i], data, error);
      if (error !== 1'b1)
        fail($sformatf("read of unmapped 0x%03h: pslverr %b", unmapped[i], error));
      u_harness.apb_write(unmapped[i], random32(), error);
      if (error !== 1'b1)
        fail($sformatf("write of unmapped 0x%03h: pslverr %b", unmapped[i], error));
    end

    // P out of range is refused and leaves P alone
    foreach (refused[i])
      u_harness.write_expect(ADDR_PREAMBLE_LEN, refused[i], 1'b1, "PREAMBLE_LEN out of range");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, PREAMBLE_DEFAULT, "PREAMBLE_LEN after refused writes");
    u_harness.write_expect(ADDR_PREAMBLE_LEN, 16, 1'b0, "PREAMBLE_LEN");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 16, "PREAMBLE_LEN");
    u_harness.write_expect(ADDR_PREAMBLE_LEN, 64, 1'b0, "PREAMBLE_LEN");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 64, "PREAMBLE_LEN");
    u_harness.write_expect(ADDR_PREAMBLE_LEN, 32'hFFFF_FF90, 1'b0, "PREAMBLE_LEN with reserved bits");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 16, "PREAMBLE_LEN");

    // With ENABLE low nothing reads the FIFOs, so every word past 32 is lost.
    // Each lane loses 16,396 words, so that OVERFLOW_COUNT (65,584) carries
    // into its upper half. The loss leaves each lane's 4-bit Gray count of
    // lost words at 12, with the top bit set, where a wrong bit changes the
    // total.
    send_filler(filler);
    u_harness.wait_drained();
    u_harness.wait_cycles(50);
    u_harness.read_status(data);
    if (data[5:0] !== 6'b011110)
      fail($sformatf("STATUS 0x%08h with ENABLE low, expected 0x1E", data));
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT with ENABLE low", LANES * (filler - FIFO_DEPTH));

    // reset lane 0 alone, which flushes every FIFO and moves no counter
    // Three words sent during the reset are flushed on lanes 1 to 3, so that
    // their read pointers stand at 35, where bit 1 of the Gray code is set.
    lane_reset_cycles[0] = 80;
    u_harness.wait_cycles(10);
    send_filler(3);
    u_harness.wait_drained();
    u_harness.wait_lanes_ready();
    u_harness.wait_cycles(50);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT after a reset of lane 0",
                            LANES * (filler - FIFO_DEPTH));
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT after a reset of lane 0", 0);

    // fill the FIFOs again from read pointers 0 (lane 0) and 35 (lanes 1 to 3)
    send_filler(refill);
    u_harness.wait_drained();
    u_harness.wait_cycles(50);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT after the second fill",
                            LANES * (filler + refill - 2 * FIFO_DEPTH));

    // reset lane 3 for two cycles; no counter may move
    // The read side's copy of the lane's lost-word count, 16,404 or 4 in
    // four bits, would take 12 cycles to count on to zero if the reset did not
    // clear it, so a copy left standing shows as lost words after the reset.
    lane_reset_cycles[3] = 2;
    u_harness.wait_cycles(20);
    u_harness.wait_lanes_ready();
    u_harness.wait_cycles(50);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT after a short reset of lane 3",
                            LANES * (filler + refill - 2 * FIFO_DEPTH));
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT after a short reset of lane 3", 0);

    // enable, then clear the counters that the overflow may have moved
    u_harness.write_expect(ADDR_CTRL, 1, 1'b0, "CTRL");
    u_harness.read_expect(ADDR_CTRL, 1, "CTRL");
    u_harness.wait_searching();
    u_harness.write_expect(ADDR_OVERFLOW_COUNT, random32(), 1'b0, "OVERFLOW_COUNT clear");
    u_harness.write_expect(ADDR_LOSS_COUNT, random32(), 1'b0, "LOSS_COUNT clear");
    u_harness.read_expect(ADDR_OVERFLOW_COUNT, 0, "OVERFLOW_COUNT after clear");
    u_harness.read_expect(ADDR_LOSS_COUNT, 0, "LOSS_COUNT after clear");

    // two writes in a row: the last one holds
    u_harness.write_expect(ADDR_PREAMBLE_LEN, 20, 1'b0, "PREAMBLE_LEN");
    u_harness.set_preamble(28);
    u_harness.read_expect(ADDR_PREAMBLE_LEN, 28, "PREAMBLE_LEN");
    u_harness.wait_cycles(100);
    u_harness.train();

    // a write under traffic takes effect at the next burst
    start = source_slots;
    send_burst(random_burst(28, 70, 0.2));
    u_harness.wait_lane_sent(0, start + 30);
    u_harness.set_preamble(16);
    u_harness.wait_drained();
    u_harness.wait_cycles(100);

    // and a write between bursts
    send_burst(random_burst(16, 40, 0.2));
    u_harness.wait_drained();
    u_harness.set_preamble(64);
    u_harness.wait_cycles(100);
    send_burst(random_burst(64, 90, 0.2));
    last = random_burst(64, 70, 0.2);
    send_burst(last);
    u_harness.wait_delivered();

    // status, the last estimate and the counters
    u_harness.read_status(data);
    if (data[5:0] !== 6'b011111)
      fail($sformatf("STATUS 0x%08h after traffic, expected 0x1F", data));
    u_harness.read_expect(ADDR_DELTA, last.estimate(), "DELTA");
    u_harness.check_counters();
    u_harness.apb_read(ADDR_DROP_COUNT, data, error);
    note($sformatf("DROP_COUNT %0d", data));
    foreach (counters[i]) begin
      u_harness.write_expect(counters[i], random32(), 1'b0, $sformatf("counter 0x%03h clear", counters[i]));
      u_harness.read_expect(counters[i], 0, $sformatf("counter 0x%03h after clear", counters[i]));
    end
  endtask

  // R9: every clock at its nominal period, long bursts back to back with an
  // idle word or two inside; the throughput figure for the goal. A burst
  // ended by silence holds its last word until the end is seen 16 slots
  // later, so the last long burst is closed by a short one, which is aborted.
  task automatic run_workload();
    u_harness.watchdog_cycles = 8000;
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    align();

    for (int i = 0; i < 3; i++)
      send_burst(random_burst(PREAMBLE_DEFAULT, 600, 0.2), 250, 400);
    send_burst(random_burst(PREAMBLE_DEFAULT, 4, 0.2));

    u_harness.wait_delivered();
    u_harness.check_counters();
    u_harness.report_throughput();
  endtask

endmodule
