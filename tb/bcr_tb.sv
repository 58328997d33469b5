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
      "idle_stall": begin
        run_idle_stall();
        if (!$test$plusargs("release=1.0"))
          run_drop_mark();
      end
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

  // Drop mark. Every idle of a measured stretch sits inside a payload, so
  // the FEC output shows whether it was dropped: a read idle leaves one empty
  // cycle, which the output shows one word early because the tracking waits
  // for the right neighbour. A stretch starts from empty FIFOs with every
  // lane at one period, so the lagging lane's fill above its steady value is
  // the gain since the first slot less the drops.
  localparam real LANE_RATE = 1.02;
  localparam real FILL_TOLERANCE = 0.25;
  localparam real STEP_TOLERANCE = 0.3;
  localparam int MARK_SETTLE_CYCLES = 60;

  typedef struct {
    longint time_fs;
    int mark;
  } mark_change_t;

  longint stretch_slot;
  bcr_burst stretch_bursts [$];
  mark_change_t stretch_marks [$];
  logic [31:0] stretch_count_base;


  task automatic set_mark(input int mark);
    u_harness.write_expect(ADDR_DROP_MARK, mark, 1'b0, "DROP_MARK");
    stretch_marks.push_back('{$time, mark});
  endtask

  // start a stretch once the FIFOs are empty, with the mark written or as programmed
  task automatic stretch_begin(input int mark, input bit write);
    logic error;
    u_harness.wait_drained();
    u_harness.wait_cycles(60);
    stretch_bursts.delete();
    stretch_marks.delete();
    if (write)
      set_mark(mark);
    else
      stretch_marks.push_back('{$time, mark});
    u_harness.apb_read(ADDR_DROP_COUNT, stretch_count_base, error);
    if (error !== 1'b0)
      fail("DROP_COUNT read: pslverr");
    stretch_slot = source_slots;
  endtask

  // a burst back to back with the last, an idle every 4 to 8 payload words
  function automatic bcr_burst send_paced(int word_count);
    bcr_burst burst = random_burst(PREAMBLE_DEFAULT, word_count, 0.2);
    lane_word_t slot [LANES];
    int next_idle = PREAMBLE_DEFAULT + random_range(4, 8);
    bursts.push_back(burst);
    for (int t = 0; t < burst.data_words(); t++) begin
      if (t == next_idle) begin
        send_idle();
        burst.idle_before.push_back(t);
        burst.payload_idles++;
        next_idle = t + random_range(4, 8);
      end
      for (int k = 0; k < LANES; k++)
        slot[k] = burst.words[LANES*t + k];
      burst.slots.push_back(source_slots);
      push_slot(slot);
      source_since_idle++;
    end
    return burst;
  endfunction

  // A burst whose idles stand alone between two pauses. The lagging lane
  // runs empty before each, so the drop is decided with no read in flight.
  task automatic send_lone_idles(input int count);
    bcr_burst burst = random_burst(PREAMBLE_DEFAULT, PREAMBLE_DEFAULT + 40 * count, 0.2);
    lane_word_t slot [LANES];
    bursts.push_back(burst);
    for (int t = 0; t < burst.data_words(); t++) begin
      if (t > PREAMBLE_DEFAULT && (t - PREAMBLE_DEFAULT) % 40 == 20) begin
        send_pause(3);
        send_idle();
        send_pause(4);
        burst.payload_idles++;
      end
      for (int k = 0; k < LANES; k++)
        slot[k] = burst.words[LANES*t + k];
      push_slot(slot);
      source_since_idle++;
    end
    u_harness.wait_delivered();
  endtask

  task automatic stretch_burst(input int word_count);
    stretch_bursts.push_back(send_paced(word_count));
  endtask

  task automatic wait_slot(input longint offset);
    while (slot_pin_fs[0].size() <= stretch_slot + offset)
      @(posedge core_clk);
  endtask

  // the mark that holds when an idle is decided, and whether a write was still on its way
  function automatic int mark_in_force(longint decided_fs, output bit unsettled);
    int mark = stretch_marks[0].mark;
    unsettled = 1'b0;
    for (int i = 1; i < stretch_marks.size(); i++)
      if (decided_fs >= stretch_marks[i].time_fs + MARK_SETTLE_CYCLES * core_period_fs)
        mark = stretch_marks[i].mark;
      else if (decided_fs >= stretch_marks[i].time_fs - 10 * core_period_fs)
        unsettled = 1'b1;
    return mark;
  endfunction

  // judge every idle of the stretch against the fill, then the counts
  task automatic stretch_end(input string name);
    logic [31:0] count;
    logic error;
    int lag = 0;
    longint reference_fs;
    int drops = 0;
    int stalls = 0;
    int unsettled_idles = 0;
    int segment_idles [$];
    int segment_drops [$];
    real segment_gain [$];
    real gain = 0.0;
    real fill = 0.0;
    real dropped_least = 1.0e9;
    real kept_most = -1.0e9;
    int last_mark;

    u_harness.wait_delivered();
    u_harness.apb_read(ADDR_DROP_COUNT, count, error);
    if (error !== 1'b0)
      fail("DROP_COUNT read: pslverr");

    for (int k = 1; k < LANES; k++)
      if (slot_pin_fs[k][stretch_slot] > slot_pin_fs[lag][stretch_slot])
        lag = k;
    reference_fs = slot_pin_fs[lag][stretch_slot];
    foreach (stretch_marks[i]) begin
      segment_idles.push_back(0);
      segment_drops.push_back(0);
      segment_gain.push_back(-1.0);
    end

    foreach (stretch_bursts[b]) begin
      bcr_burst burst = stretch_bursts[b];
      int gaps = 0;
      int read_idles = 0;
      if (burst.outcome != DELIVER || burst.seen != burst.expected.size()) begin
        fail($sformatf("%s: burst %0d not delivered whole, its idles cannot be judged", name, burst.id));
        continue;
      end
      for (int i = 1; i < burst.seen - 1; i++)
        gaps += int'((burst.out_fs[i] - burst.out_fs[i - 1] + core_period_fs / 2) / core_period_fs) - 1;

      foreach (burst.idle_before[j]) begin
        int index = burst.idle_before[j] - burst.preamble_len;
        longint slot = burst.slots[burst.idle_before[j]] - 1;
        bit dropped = burst.out_fs[index - 1] - burst.out_fs[index - 2] < 3 * core_period_fs / 2;
        longint decided_fs;
        bit unsettled;
        int mark;
        int segment = 0;
        gain = real'(slot - stretch_slot) - real'(slot_pin_fs[lag][slot] - reference_fs) / real'(core_period_fs);
        fill = gain - real'(drops);
        decided_fs = slot_pin_fs[lag][slot] + longint'((fill + 4.0) * real'(core_period_fs));
        mark = mark_in_force(decided_fs, unsettled);
        for (int i = 1; i < stretch_marks.size(); i++)
          if (decided_fs >= stretch_marks[i].time_fs)
            segment = i;
        if (segment_gain[segment] < -0.5)
          segment_gain[segment] = gain;
        segment_idles[segment]++;
        if (!dropped)
          read_idles++;

        if (unsettled) begin
          unsettled_idles++;
        end else if (dropped) begin
          if (fill - real'(mark - 1) < dropped_least)
            dropped_least = fill - real'(mark - 1);
          if (fill < real'(mark - 1) - FILL_TOLERANCE)
            fail($sformatf("%s: idle before word %0d of burst %0d dropped at %0.2f words above the steady fill, mark %0d",
                           name, burst.idle_before[j], burst.id, fill, mark));
        end else begin
          if (fill - real'(mark - 1) > kept_most)
            kept_most = fill - real'(mark - 1);
          if (fill >= real'(mark) + FILL_TOLERANCE)
            fail($sformatf("%s: idle before word %0d of burst %0d kept at %0.2f words above the steady fill, mark %0d",
                           name, burst.idle_before[j], burst.id, fill, mark));
        end
        if (dropped) begin
          drops++;
          segment_drops[segment]++;
          fill -= 1.0;
        end
        last_mark = mark;
      end
      stalls += gaps - read_idles;
    end

    foreach (stretch_marks[i])
      $display("DROP %s: mark %0d, %0d idles, %0d dropped, gain %0.2f words from %0.2f", name, stretch_marks[i].mark,
               segment_idles[i], segment_drops[i], (i + 1 < stretch_marks.size() ? segment_gain[i + 1] : gain) -
               segment_gain[i], segment_gain[i]);
    $display("DROP %s: %0d drops (DROP_COUNT %0d), %0d stalls, gain %0.2f words, fill %0.2f above steady at the end, %0d idles unjudged",
             name, drops, count - stretch_count_base, stalls, gain, fill, unsettled_idles);
    $display("DROP %s: fill less M - 1 at the idles kept up to %0.2f words, at those dropped from %0.2f", name, kept_most,
             dropped_least);

    if (int'(count - stretch_count_base) != drops)
      fail($sformatf("%s: DROP_COUNT moved by %0d, %0d idles seen dropped", name, count - stretch_count_base, drops));
    if (stalls != 0)
      fail($sformatf("%s: %0d empty output cycles that no idle explains", name, stalls));
    if (real'(drops) > gain - real'(last_mark - 1) + 1.0 || real'(drops) < gain - real'(last_mark - 1) - 1.0)
      fail($sformatf("%s: %0d drops for a gain of %0.2f words at mark %0d, more than a word from gain less M - 1",
                     name, drops, gain, last_mark));

    // The start phase of the lagging lane sets where the threshold falls
    // within its word, so the step rule holds only inside one stretch.
    if (kept_most - dropped_least > STEP_TOLERANCE)
      fail($sformatf("%s: idles kept at %0.2f and dropped at %0.2f words above M - 1, so the threshold does not move one word a step",
                     name, kept_most, dropped_least));
  endtask

  // DROP_MARK at every legal value, refused values, reserved bits, CTRL
  task automatic check_mark_register();
    logic [31:0] refused [$] = '{0, 6, 7, 32'hFFFF_FFF8, 32'h0000_0016, 32'h8000_000F};
    for (int mark = 1; mark <= 5; mark++) begin
      u_harness.write_expect(ADDR_DROP_MARK, mark, 1'b0, "DROP_MARK");
      u_harness.read_expect(ADDR_DROP_MARK, mark, "DROP_MARK");
    end
    u_harness.write_expect(ADDR_DROP_MARK, 3, 1'b0, "DROP_MARK");
    foreach (refused[i]) begin
      u_harness.write_expect(ADDR_DROP_MARK, refused[i], 1'b1, "DROP_MARK out of range");
      u_harness.read_expect(ADDR_DROP_MARK, 3, "DROP_MARK after a refused write");
    end
    u_harness.write_expect(ADDR_DROP_MARK, 32'hFFFF_FFFD, 1'b0, "DROP_MARK with reserved bits");
    u_harness.read_expect(ADDR_DROP_MARK, 5, "DROP_MARK");
    u_harness.write_expect(ADDR_DROP_MARK, 32'h0000_0FFA, 1'b0, "DROP_MARK with reserved bits");
    u_harness.read_expect(ADDR_DROP_MARK, 2, "DROP_MARK");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, PREAMBLE_DEFAULT, "PREAMBLE_LEN after DROP_MARK writes");
    u_harness.write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL");
    u_harness.read_expect(ADDR_CTRL, 0, "CTRL");
    u_harness.read_expect(ADDR_DROP_MARK, 2, "DROP_MARK after a CTRL write");
    u_harness.write_expect(ADDR_CTRL, 1, 1'b0, "CTRL");
    u_harness.read_expect(ADDR_CTRL, 1, "CTRL");
    u_harness.read_expect(ADDR_DROP_MARK, 2, "DROP_MARK after a CTRL write");
  endtask

  // APB reset under traffic and a DROP_MARK read in its first cycle after
  task automatic apb_reset_expect(input int mark);
    logic [31:0] data;
    logic error;
    note($sformatf("APB reset asserted at mark %0d", mark));
    u_harness.u_apb.reset_then_access(6, 1'b0, ADDR_DROP_MARK, '0, data, error);
    if (error !== 1'b0 || data !== 32'(mark))
      fail($sformatf("DROP_MARK in the first cycle after the APB reset: pslverr %b, 0x%08h, expected %0d", error,
                     data, mark));
    u_harness.read_expect(ADDR_CTRL, 1, "CTRL after the APB reset");
    u_harness.read_expect(ADDR_PREAMBLE_LEN, PREAMBLE_DEFAULT, "PREAMBLE_LEN after the APB reset");
  endtask

  // R6 at every mark: the mark written under traffic, and each reset with a
  // mark other than 1 programmed
  task automatic run_drop_mark();
    int skews [LANES] = '{7, 2, 0, 5};
    bcr_burst cut;
    longint start;
    longint sent;
    int delivered_before;
    logic [31:0] data;
    logic error;
    u_harness.watchdog_cycles = core_cycle + 11000;
    u_harness.wait_drained();
    u_harness.wait_cycles(60);
    u_harness.read_expect(ADDR_DROP_MARK, 1, "DROP_MARK at reset");

    // every lane 2% faster than the core, one lane seven words behind
    for (int k = 0; k < LANES; k++) begin
      u_harness.set_lane_period(k, longint'(real'(core_period_fs) / LANE_RATE));
      lane_skew[k] = skews[k];
    end
    u_harness.write_expect(ADDR_LOSS_COUNT, 0, 1'b0, "LOSS_COUNT clear");

    // idles alone between pauses, each met by a lagging lane just run empty
    send_lone_idles(6);

    // the mark as never written, raised to 3 and 5 under traffic, an APB
    // reset, then lowered to 2
    stretch_begin(1, 1'b0);
    for (int i = 0; i < 5; i++)
      stretch_burst(300);
    wait_slot(300);
    set_mark(3);
    wait_slot(650);
    set_mark(5);
    wait_slot(850);
    apb_reset_expect(5);
    wait_slot(1050);
    set_mark(2);
    wait_slot(1250);
    apb_reset_expect(2);
    stretch_end("marks 1, 3, 5 and 2 under traffic");
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT after the mark changes", 0);

    check_mark_register();

    // core reset in mid-burst at mark 3; the mark is sent again after it
    set_mark(3);
    start = source_slots;
    cut = send_paced(400);
    u_harness.wait_lane_sent(0, start + 150);
    note("core reset asserted at mark 3");
    cut_open_bursts(PREFIX);
    u_harness.core_reset(40);
    u_harness.apb_read(ADDR_DROP_MARK, data, error);
    if (error !== 1'b0 || data !== 32'd3)
      fail($sformatf("DROP_MARK in the first cycle after the core reset: pslverr %b, 0x%08h, expected 3", error, data));
    u_harness.wait_searching();
    u_harness.wait_drained();
    u_harness.train();
    delivered_before = count_outcome(DELIVER);
    stretch_begin(3, 1'b0);
    stretch_burst(250);
    stretch_burst(250);
    stretch_end("mark 3 after a core reset");
    u_harness.check_counter(ADDR_BURST_COUNT, "BURST_COUNT after the core reset", count_outcome(DELIVER) - delivered_before);
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT after the core reset", 0);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT after the core reset", 0);

    // lane 2 reset in mid-burst at mark 4; the lanes realign and keep the mark
    set_mark(4);
    start = source_slots;
    cut = send_paced(300);
    u_harness.wait_lane_sent(2, start + 150);
    sent = lane_sent[2] - start;
    cut.outcome = TRUNCATE;
    cut.keep_min = int'(sent) - 40;
    cut.keep_max = int'(sent) + 4;
    note($sformatf("lane 2 reset at mark 4 after %0d words of burst %0d", sent, cut.id));
    lane_reset_cycles[2] = 8;
    wait (lane_rst_n2 === 1'b0);
    wait (lane_rst_n2 === 1'b1);
    u_harness.apb_read(ADDR_DROP_MARK, data, error);
    if (error !== 1'b0 || data !== 32'd4)
      fail($sformatf("DROP_MARK in the first cycle after the reset of lane 2: pslverr %b, 0x%08h, expected 4", error,
                     data));
    u_harness.wait_drained();
    u_harness.train();
    u_harness.wait_aligned();
    stretch_begin(4, 1'b0);
    stretch_burst(250);
    stretch_burst(250);
    stretch_end("mark 4 after a reset of lane 2");
    u_harness.check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT after the reset of lane 2", 1);
    u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT after the reset of lane 2", 0);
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
