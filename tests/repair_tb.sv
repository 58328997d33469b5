// Pianola-BCR repair testbench

module repair_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;

  localparam logic [5:0] STATUS_SEARCHING = 6'h3E;
  localparam logic [5:0] STATUS_WAITING = 6'h1E;
  localparam int RESET_ROUNDS = 10;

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

  // core copy of ENABLE and lane readiness at the aligner, read only
  wire core_enable = dut.cfg_enable;
  wire [LANES-1:0] core_lanes_ready = dut.sts_lanes_ready;
  wire [6:0] core_preamble = dut.cfg_preamble_len;

  string case_name = "";
  int preamble = PREAMBLE_DEFAULT;

  // FEC words at the port
  int fec_words = 0;
  int fec_firsts = 0;

  always @(negedge core_clk)
    if (core_rst_n === 1'b1 && fec_valid === 1'b1) begin
      fec_words++;
      if (fec_first === 1'b1)
        fec_firsts++;
    end

  // preamble sums that partition 0 presents
  int lane_estimates = 0;

  always @(negedge core_clk)
    if (core_rst_n === 1'b1 && dut.u_lane0.fe_valid === 1'b1)
      lane_estimates++;

  // background traffic and the fate given to each new burst
  bit traffic_on = 1'b0;
  string traffic_kind = "";
  outcome_e new_outcome = PREFIX;
  longint first_due_fs [int];

  // +case=enable_search, overflow_repark, idle_spacing, preamble_idles,
  // estimate_target or apb_reset_ready; the other plusargs pick a variant
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "";
    u_harness.setup(case_name);
    case (case_name)
      "enable_search":  run_enable_search();
      "overflow_repark": run_overflow_repark();
      "idle_spacing":   run_idle_spacing();
      "preamble_idles": run_preamble_idles();
      "estimate_target": run_estimate_target();
      "apb_reset_ready": run_apb_reset_ready();
      default:          fail($sformatf("unknown case '%s'", case_name));
    endcase
    conclude();
  end

  // verdict of the case, then the harness's own
  function automatic void conclude();
    traffic_on = 1'b0;
    if (error_count == 0)
      $display("CASE %s PASS", case_name);
    else
      $display("CASE %s FAIL: %0d errors", case_name, error_count);
    u_harness.finish();
  endfunction

  // one line of the case's results, for the run summary
  function automatic void result(string text);
    $display("REPAIR %s: %s", case_name, text);
  endfunction

  // APB access
  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] data);
    logic error;
    u_harness.apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s read: pslverr", name));
  endtask

  task automatic expect_status(input logic [5:0] expected, input string step);
    logic [31:0] status;
    read_register(ADDR_STATUS, "STATUS", status);
    note($sformatf("STATUS 0x%02h %s", status, step));
    if (status[5:0] !== expected)
      fail($sformatf("STATUS 0x%02h %s, expected 0x%02h", status, step, expected));
  endtask

  // poll STATUS until the lanes are aligned; returns 0 after the limit
  task automatic await_aligned(input int limit_cycles, input string step, output bit aligned);
    logic [31:0] status;
    longint limit = core_cycle + limit_cycles;
    do
      read_register(ADDR_STATUS, "STATUS", status);
    while (status[0] !== 1'b1 && core_cycle < limit);
    aligned = status[0] === 1'b1;
    if (aligned)
      note($sformatf("STATUS 0x%02h: aligned %s", status[5:0], step));
    else
      fail($sformatf("STATUS 0x%02h: not aligned within %0d cycles %s", status[5:0], limit_cycles, step));
  endtask

  // Queue a burst and note when its first word is due at the earliest lane.
  function automatic void queue_burst(bcr_burst burst, int idle_min = 0, int idle_max = 0);
    longint due = source_next_fs > $time ? source_next_fs : $time;
    int earliest = lane_skew[0];
    for (int k = 1; k < LANES; k++)
      if (lane_skew[k] < earliest)
        earliest = lane_skew[k];
    first_due_fs[burst.id] = due + earliest * source_period_fs;
    if (burst.outcome == DELIVER)
      burst.outcome = new_outcome;
    send_burst(burst, idle_min, idle_max);
  endfunction

  // Every burst that starts at the lane pins after this time is owed to the FEC.
  function automatic void owe_from(longint time_fs);
    int owed = 0;
    foreach (bursts[i])
      if (bursts[i].outcome == PREFIX && first_due_fs[bursts[i].id] >= time_fs) begin
        bursts[i].outcome = DELIVER;
        owed++;
      end
    new_outcome = DELIVER;
    note($sformatf("bursts from here on are owed to the FEC (%0d already queued)", owed));
  endfunction

  // keep the lanes fed with the case's pattern until traffic_on falls
  task automatic run_traffic();
    while (traffic_on) begin
      if (tx_word[0].size() > 240) begin
        u_harness.wait_cycles(4);
        continue;
      end
      case (traffic_kind)
        // bursts longer than P + 16, each followed by one idle, a candidate
        "spaced": begin
          queue_burst(random_burst(preamble, random_range(preamble + SHORT_MARGIN + 1, 200), 0.2));
          send_idle();
        end
        // Mostly back to back, else 1 to 6 idle words or a quiet stretch of
        // 20 to 40 slots between bursts. The stretch starts with an idle word
        // and is otherwise gaps, or with +quiet=idle idle words alone, so that
        // every slot carries a word and unread FIFOs never stop overflowing.
        "mixed": begin
          int pick = random_range(0, 9);
          if (pick >= 6 && pick < 8) begin
            repeat (random_range(1, 6))
              send_idle();
          end else if (pick >= 8 && $test$plusargs("quiet=idle")) begin
            repeat (random_range(20, 40))
              send_idle();
          end else if (pick >= 8) begin
            send_idle();
            send_pause(random_range(19, 39));
          end
          queue_burst(random_burst(preamble, random_range(32, 232), 0.2));
        end
        // an idle after every 31st data word and none elsewhere
        "every31": begin
          queue_burst(random_burst(preamble, 31 * random_range(3, 8), 0.2), 31, 31);
          send_idle();
        end
        default: begin
          fail($sformatf("unknown traffic '%s'", traffic_kind));
          traffic_on = 1'b0;
        end
      endcase
    end
  endtask

  task automatic start_traffic(input string kind);
    traffic_kind = kind;
    traffic_on = 1'b1;
    fork
      run_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    u_harness.wait_drained();
  endtask

  // Settle the bursts: close the open one, fail those owed and never seen,
  // and return how many were delivered whole.
  function automatic int settle_bursts();
    int whole = 0;
    u_harness.u_monitor.close_current();
    foreach (bursts[i]) begin
      if ((bursts[i].outcome == DELIVER || bursts[i].outcome == TRUNCATE) && !bursts[i].closed) begin
        fail($sformatf("burst %0d (%0d data words): owed to the FEC, never delivered", bursts[i].id,
                       bursts[i].data_words()));
        bursts[i].closed = 1'b1;
      end
      if (bursts[i].outcome == DELIVER && bursts[i].seen == bursts[i].expected.size())
        whole++;
    end
    return whole;
  endfunction

  // BURST_COUNT against the bursts that the FEC saw start
  task automatic check_burst_count();
    logic [31:0] count;
    read_register(ADDR_BURST_COUNT, "BURST_COUNT", count);
    if (count != 32'(fec_firsts))
      fail($sformatf("BURST_COUNT %0d, but %0d bursts started at the FEC", count, fec_firsts));
  endtask

  function automatic int count_owed();
    int owed = 0;
    foreach (bursts[i])
      if (bursts[i].outcome == DELIVER)
        owed++;
    return owed;
  endfunction

  // ENABLE cleared while the aligner searches. With +variant=ready_late the
  // lanes leave reset while CTRL = 0 is on its way to the core copy, so the
  // search starts with the old ENABLE and must stop when the new one lands.
  task automatic run_enable_search();
    string variant = "search";
    bit window_seen = 1'b0;
    logic [31:0] data;
    logic [31:0] overflows;
    logic [31:0] losses;
    logic [31:0] burst_count;
    void'($value$plusargs("variant=%s", variant));
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    u_harness.watchdog_cycles = 12000;
    note($sformatf("variant %s", variant));

    // hold the lanes in reset past the start
    fork
      u_harness.start(1'b1);
      begin
        wait (clocks_configured);
        for (int k = 0; k < LANES; k++)
          lane_reset_cycles[k] = 1 << 30;
      end
    join
    u_harness.release_core_reset();
    u_harness.wait_cycles(300);
    u_harness.set_preamble(preamble);

    if (variant == "search") begin
      // release the lanes while they send gaps, then clear ENABLE in the search
      for (int k = 0; k < LANES; k++)
        lane_reset_cycles[k] = 0;
      u_harness.wait_cycles(300);
      expect_status(STATUS_SEARCHING, "300 cycles after the lane resets, gaps only");
      u_harness.write_expect(ADDR_CTRL, 0, 1'b0, "CTRL");
      u_harness.read_expect(ADDR_CTRL, 0, "CTRL");
      u_harness.wait_cycles(300);
      read_register(ADDR_STATUS, "STATUS", data);
      note($sformatf("STATUS 0x%02h 300 cycles after CTRL = 0, gaps only", data[5:0]));
    end else if (variant == "ready_late") begin
      // release the lanes as the write starts, and watch which reaches the core first
      fork
        u_harness.write_expect(ADDR_CTRL, 0, 1'b0, "CTRL");
        begin
          wait (apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr === ADDR_CTRL);
          for (int k = 0; k < LANES; k++)
            lane_reset_cycles[k] = 0;
          note("lane resets released with the CTRL = 0 write");
        end
        begin
          while (core_enable !== 1'b0) begin
            @(posedge core_clk);
            if (core_lanes_ready === 4'hF && core_enable === 1'b1)
              window_seen = 1'b1;
          end
          if (window_seen)
            note("ENABLE clear in the core copy, with every lane ready at the aligner before it");
          else
            note("ENABLE clear in the core copy before every lane was ready at the aligner");
        end
      join
      if (!window_seen)
        fail("the lanes became ready only after CTRL = 0 reached the core copy, so the variant missed its window");
      u_harness.read_expect(ADDR_CTRL, 0, "CTRL");
      u_harness.wait_cycles(300);
      read_register(ADDR_STATUS, "STATUS", data);
      note($sformatf("STATUS 0x%02h 300 cycles after CTRL = 0, gaps only", data[5:0]));
    end else begin
      fail($sformatf("unknown variant '%s'", variant));
      return;
    end

    // bursts with candidate idles between them, none owed to the FEC
    new_outcome = UNALIGNED;
    start_traffic("spaced");
    u_harness.wait_cycles(4000);
    stop_traffic();
    u_harness.wait_cycles(BUF_DELAY + 100);

    read_register(ADDR_STATUS, "STATUS", data);
    read_register(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT", overflows);
    read_register(ADDR_LOSS_COUNT, "LOSS_COUNT", losses);
    read_register(ADDR_BURST_COUNT, "BURST_COUNT", burst_count);
    result($sformatf("after %0d bursts: STATUS 0x%02h, %0d FEC words in %0d bursts, OVERFLOW_COUNT %0d, LOSS_COUNT %0d, BURST_COUNT %0d",
                     bursts.size(), data[5:0], fec_words, fec_firsts, overflows, losses, burst_count));
    if (data[5:0] !== STATUS_WAITING)
      fail($sformatf("STATUS 0x%02h with ENABLE clear under traffic, expected 0x%02h (not aligned, not searching)",
                     data[5:0], STATUS_WAITING));
    if (fec_words != 0)
      fail($sformatf("%0d FEC words with ENABLE clear, expected none", fec_words));
    if (overflows == 0)
      fail("OVERFLOW_COUNT 0 with ENABLE clear under traffic, expected the unread FIFOs to overflow");
    void'(settle_bursts());
  endtask

  // the burst at a lane's pins, and how many of its data words the lane has sent
  function automatic int burst_at_lane(int lane, output int sent);
    longint next_slot = lane_sent[lane];
    sent = 0;
    for (int i = bursts.size() - 1; i >= 0; i--)
      if (bursts[i].slots.size() > 0 && bursts[i].slots[0] < next_slot) begin
        foreach (bursts[i].slots[j])
          if (bursts[i].slots[j] < next_slot)
            sent++;
        return i;
      end
    return -1;
  endfunction

  function automatic int words_sent(bcr_burst burst, int lane);
    int sent = 0;
    foreach (burst.slots[j])
      if (burst.slots[j] < lane_sent[lane])
        sent++;
    return sent;
  endfunction

  // Reset a lane in mid-burst, before any payload word of that burst has
  // reached the FEC, with 30 to 40 of its data words still to come after the
  // reset and an idle word behind it. The lane's own count of data words then
  // restarts close to 32 words ahead of that idle, so the idle may be a park
  // candidate on every lane while the FIFOs fill. The burst is truncated, and
  // the bursts behind it are owed nothing until the lanes align again.
  task automatic reset_lane_in_burst(input int lane, output bit done);
    int index;
    int sent;
    int least;
    int most;
    int cycles = random_range(2, 8);
    int remaining = cycles + random_range(30, 40);
    bcr_burst cut;
    longint give_up = core_cycle + 8000;
    done = 1'b0;
    forever begin
      index = burst_at_lane(lane, sent);
      if (index >= 0 && bursts[index].outcome == DELIVER && bursts[index].seen == 0 && sent >= 72 &&
          sent <= 120 && bursts[index].data_words() - sent == remaining && index + 1 < bursts.size() &&
          bursts[index + 1].slots[0] > bursts[index].slots[bursts[index].slots.size() - 1] + 1)
        break;
      if (core_cycle > give_up) begin
        fail($sformatf("no owed burst with %0d data words left after word 72 to 120 reached lane %0d within 8000 cycles",
                       remaining, lane));
        return;
      end
      @(posedge core_clk);
    end

    cut = bursts[index];
    least = sent;
    most = sent;
    for (int k = 0; k < LANES; k++) begin
      int other = words_sent(cut, k);
      least = other < least ? other : least;
      most = other > most ? other : most;
    end
    cut.outcome = TRUNCATE;
    cut.keep_min = least - 40;
    cut.keep_max = most + 4;
    for (int i = index + 1; i < bursts.size(); i++)
      if (bursts[i].outcome == DELIVER)
        bursts[i].outcome = PREFIX;
    new_outcome = PREFIX;

    note($sformatf("lane %0d reset for %0d cycles after %0d of the %0d data words of burst %0d", lane, cycles, sent,
                   cut.data_words(), cut.id));
    lane_reset_cycles[lane] = cycles;
    while (lane_reset_cycles[lane] > 0)
      @(posedge core_clk);
    u_harness.wait_cycles(4);
    done = 1'b1;
  endtask

  // Lanes at the core's rate, one about six words ahead of the others (or
  // behind). Each round clears ENABLE on the aligned link, resets one lane,
  // lets every FIFO overflow unread, sets ENABLE and waits for alignment.
  task automatic run_overflow_repark();
    string offset = "";
    int odd_lane;
    int whole;
    int resets = 0;
    logic [31:0] status;
    logic [31:0] losses;
    logic [31:0] overflows;
    logic [31:0] aborts;
    bit aligned;
    preamble = 16;
    odd_lane = random_range(0, LANES - 1);
    if (!$value$plusargs("offset=%s", offset))
      offset = random_range(0, 1) == 1 ? "ahead" : "behind";
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = (k == odd_lane) == (offset == "ahead") ? 0 : 6;
    u_harness.watchdog_cycles = 100000;
    if (offset == "ahead")
      note($sformatf("lane %0d six words ahead of the others, P = %0d", odd_lane, preamble));
    else
      note($sformatf("lane %0d six words behind the others, P = %0d", odd_lane, preamble));

    u_harness.start();
    u_harness.set_preamble(preamble);
    u_harness.wait_searching();
    new_outcome = PREFIX;
    u_harness.train();
    start_traffic("mixed");
    await_aligned(6000, "at the start", aligned);
    if (!aligned)
      return;
    owe_from($time);
    u_harness.wait_cycles(random_range(300, 800));

    for (int round = 1; round <= RESET_ROUNDS; round++) begin
      int lane = random_range(0, LANES - 1);
      int unread = random_range(40, 600);
      bit done;
      note($sformatf("round %0d: CTRL = 0, lane %0d reset, %0d cycles unread", round, lane, unread));

      // clear ENABLE; the aligned link keeps reading
      u_harness.write_expect(ADDR_CTRL, 0, 1'b0, "CTRL");
      u_harness.wait_cycles(40);
      read_register(ADDR_STATUS, "STATUS", status);
      if (status[0] !== 1'b1)
        fail($sformatf("round %0d: STATUS 0x%02h after CTRL = 0 on an aligned link, expected it to stay aligned",
                       round, status[5:0]));

      // lose alignment, come back unread and let the FIFOs overflow
      reset_lane_in_burst(lane, done);
      if (!done)
        break;
      resets++;
      u_harness.wait_cycles(unread);
      read_register(ADDR_STATUS, "STATUS", status);
      note($sformatf("round %0d: STATUS 0x%02h with ENABLE clear", round, status[5:0]));
      if (status[0] !== 1'b0)
        fail($sformatf("round %0d: STATUS 0x%02h with ENABLE clear after the lane reset, expected not aligned",
                       round, status[5:0]));

      // search again; every burst from the aligned read on is owed
      u_harness.write_expect(ADDR_CTRL, 1, 1'b0, "CTRL");
      await_aligned(6000, $sformatf("after CTRL = 1 in round %0d", round), aligned);
      if (!aligned)
        break;
      owe_from($time);
      u_harness.wait_cycles(random_range(300, 800));
    end

    stop_traffic();
    u_harness.wait_delivered(3000);
    whole = settle_bursts();
    read_register(ADDR_LOSS_COUNT, "LOSS_COUNT", losses);
    read_register(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT", overflows);
    read_register(ADDR_ABORT_COUNT, "ABORT_COUNT", aborts);
    check_burst_count();
    result($sformatf("%0d lane resets, LOSS_COUNT %0d, OVERFLOW_COUNT %0d, ABORT_COUNT %0d, bursts %0d sent, %0d owed, %0d whole, %0d started at the FEC, %0d errors",
                     resets, losses, overflows, aborts, bursts.size(), count_owed(), whole, fec_firsts, error_count));
    if (losses != resets)
      fail($sformatf("LOSS_COUNT %0d after %0d lane resets", losses, resets));
  endtask

  // P = 32, an idle after every 31st data word and nowhere else, bursts back
  // to back. The lanes must align and deliver every burst from then on.
  task automatic run_idle_spacing();
    int whole;
    int owed;
    int traffic_cycles = 3000;
    logic [31:0] status;
    logic [31:0] losses;
    longint limit;
    preamble = 32;
    u_harness.lanes_within_ppm(100.0);
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 7);
    u_harness.watchdog_cycles = 20000;

    u_harness.start();
    u_harness.set_preamble(preamble);
    u_harness.wait_searching();
    new_outcome = PREFIX;
    start_traffic("every31");

    // poll for alignment, for at most 6,000 cycles of traffic
    limit = core_cycle + 6000;
    do begin
      read_register(ADDR_STATUS, "STATUS", status);
    end while (status[0] !== 1'b1 && core_cycle < limit);
    if (status[0] !== 1'b1) begin
      stop_traffic();
      result($sformatf("STATUS 0x%02h after 6000 cycles of traffic, %0d bursts sent, %0d FEC words",
                       status[5:0], bursts.size(), fec_words));
      fail($sformatf("STATUS 0x%02h: the lanes never aligned on idles that follow 31 data words", status[5:0]));
      return;
    end
    note($sformatf("STATUS 0x%02h: aligned after %0d bursts", status[5:0], bursts.size()));
    owe_from($time);
    void'($value$plusargs("traffic_cycles=%d", traffic_cycles));
    u_harness.wait_cycles(traffic_cycles);

    stop_traffic();
    u_harness.wait_delivered(3000);
    whole = settle_bursts();
    owed = count_owed();
    read_register(ADDR_LOSS_COUNT, "LOSS_COUNT", losses);
    check_burst_count();
    result($sformatf("aligned, %0d bursts sent, %0d owed, %0d delivered whole, %0d FEC words, LOSS_COUNT %0d",
                     bursts.size(), owed, whole, fec_words, losses));
    if (owed < 5)
      fail($sformatf("only %0d bursts owed after alignment, too few to judge", owed));
    if (losses != 0)
      fail($sformatf("LOSS_COUNT %0d, expected 0", losses));
  endtask

  // Send one burst whose preamble carries runs of idle words, placed before
  // the given data words.
  function automatic void send_with_runs(bcr_burst burst, int run_at [$], int run_length [$]);
    lane_word_t slot [LANES];
    longint due = source_next_fs > $time ? source_next_fs : $time;
    first_due_fs[burst.id] = due;
    bursts.push_back(burst);
    for (int t = 0; t < burst.data_words(); t++) begin
      foreach (run_at[r])
        if (run_at[r] == t)
          for (int i = 0; i < run_length[r]; i++) begin
            send_idle();
            burst.idle_before.push_back(t);
          end
      for (int k = 0; k < LANES; k++)
        slot[k] = burst.words[LANES*t + k];
      burst.slots.push_back(source_slots);
      push_slot(slot);
    end
  endfunction

  // P = 64, lanes 50 ppm fast, the link aligned and quiet. One burst whose
  // preamble holds runs of six idles, so that 36 to 54 idle slots come before
  // its 80th data word. +idle_slots=N places runs late in the preamble,
  // N slots in all.
  task automatic run_preamble_idles();
    int runs;
    int idle_slots = 0;
    int run_at [$];
    int run_length [$];
    int length;
    string places = "";
    logic [31:0] burst_count;
    logic [31:0] aborts;
    logic [31:0] losses;
    bcr_burst burst;
    preamble = 64;
    for (int k = 0; k < LANES; k++) begin
      u_harness.set_lane_period(k, longint'($ceil(real'(core_period_fs) / (1.0 + 50.0e-6))));
      lane_skew[k] = random_range(0, 7);
    end
    u_harness.watchdog_cycles = 6000;

    // place the runs
    if ($value$plusargs("idle_slots=%d", idle_slots)) begin
      runs = (idle_slots + 5) / 6;
      for (int r = 0; r < runs; r++) begin
        run_at.push_back(preamble - runs + r);
        run_length.push_back(r < runs - 1 ? 6 : idle_slots - 6 * (runs - 1));
      end
    end else begin
      runs = random_range(6, 9);
      if ($value$plusargs("runs=%d", runs) && (runs < 1 || runs > 9))
        fail($sformatf("+runs=%0d out of range", runs));
      for (int r = 1; r <= runs; r++) begin
        run_at.push_back(r * preamble / (runs + 1));
        run_length.push_back(6);
      end
    end
    idle_slots = 0;
    foreach (run_at[r]) begin
      idle_slots += run_length[r];
      places = {places, $sformatf(" %0d", run_at[r])};
    end
    length = random_range(111, 140);
    void'($value$plusargs("length=%d", length));

    u_harness.start();
    u_harness.set_preamble(preamble);
    u_harness.wait_searching();
    u_harness.train();
    u_harness.wait_aligned();
    u_harness.wait_drained();
    u_harness.wait_cycles(200);

    burst = random_burst(preamble, length, 0.2);
    note($sformatf("burst %0d: %0d data words, %0d runs of idles, %0d idle slots before data words%s",
                   burst.id, length, run_at.size(), idle_slots, places));
    send_with_runs(burst, run_at, run_length);
    send_idle();
    send_pause(40);
    u_harness.wait_delivered(2000);

    void'(settle_bursts());
    read_register(ADDR_BURST_COUNT, "BURST_COUNT", burst_count);
    read_register(ADDR_ABORT_COUNT, "ABORT_COUNT", aborts);
    read_register(ADDR_LOSS_COUNT, "LOSS_COUNT", losses);
    result($sformatf("%0d data words, %0d idle slots before data word 80: %0d of %0d payload words, BURST_COUNT %0d, ABORT_COUNT %0d, LOSS_COUNT %0d",
                     length, idle_slots, burst.seen, burst.expected.size(), burst_count, aborts, losses));
    if (burst_count != 1)
      fail($sformatf("BURST_COUNT %0d, expected 1", burst_count));
    if (aborts != 0)
      fail($sformatf("ABORT_COUNT %0d, expected 0", aborts));
    if (losses != 0)
      fail($sformatf("LOSS_COUNT %0d, expected 0", losses));
  endtask

  // Burst A, long enough to keep, then burst B, shorter than its preamble
  // and ended by idles, then data words without burst_start. The loose
  // words belong to no burst, so they never complete B's preamble, and A
  // keeps its own estimate. +between=aborted sends burst C between A and B,
  // whose preamble completes but which is aborted as short, so DELTA must
  // end at C's estimate.
  task automatic run_estimate_target();
    string between = "none";
    int length_a;
    int length_b;
    int length_c = 0;
    int idles;
    int loose;
    int last_slot;
    int expected_delta;
    int loose_delta;
    string owner;
    lane_word_t slot [LANES];
    lane_word_t joined [$];
    bcr_burst burst_a;
    bcr_burst burst_b;
    bcr_burst burst_c;
    logic [31:0] delta;
    logic [31:0] aborts;
    longint first_slot;
    int estimates_before;

    // pick the shape
    preamble = random_range(16, 22);
    void'($value$plusargs("preamble=%d", preamble));
    length_a = random_range(preamble + SHORT_MARGIN, 75 - preamble);
    length_b = random_range(1, preamble - 1);
    idles = random_range(END_GAP_SLOTS, END_GAP_SLOTS + 4);
    void'($value$plusargs("length_a=%d", length_a));
    void'($value$plusargs("length_b=%d", length_b));
    void'($value$plusargs("idles=%d", idles));
    loose = random_range(preamble - length_b, preamble - length_b + 6);
    void'($value$plusargs("loose=%d", loose));
    void'($value$plusargs("between=%s", between));
    if (between == "aborted")
      length_c = random_range(preamble, preamble + SHORT_MARGIN - 1);
    else if (between != "none")
      fail($sformatf("unknown +between=%s", between));
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 3);
    u_harness.watchdog_cycles = 6000;

    // align the lanes, then let them go quiet
    u_harness.start();
    u_harness.set_preamble(preamble);
    u_harness.wait_searching();
    u_harness.train();
    u_harness.wait_aligned();
    u_harness.wait_drained();
    u_harness.wait_cycles(200);

    // A, then C and its idles, then B and its idles
    first_slot = source_slots;
    estimates_before = lane_estimates;
    burst_a = random_burst(preamble, length_a, 0.2);
    send_burst(burst_a);
    if (length_c > 0) begin
      burst_c = random_burst(preamble, length_c, 0.2);
      send_burst(burst_c);
      repeat (idles)
        send_idle();
    end
    burst_b = random_burst(preamble, length_b, 0.2);
    send_burst(burst_b);
    repeat (idles)
      send_idle();

    // Keep the loose words, so that the estimate they would give with B's
    // words as one preamble can be named if DELTA differs.
    joined = burst_b.words;
    for (int i = 0; i < loose; i++) begin
      for (int k = 0; k < LANES; k++) begin
        slot[k] = filler_word();
        joined.push_back(slot[k]);
      end
      push_slot(slot);
      source_since_idle++;
    end
    last_slot = int'(source_slots - first_slot) - 1;
    repeat (2 * END_GAP_SLOTS)
      send_idle();
    loose_delta = estimate_delta(preamble, joined);

    if (length_c > 0)
      note($sformatf("P = %0d: A %0d data words (burst %0d), C %0d (burst %0d), %0d idles, B %0d (burst %0d), %0d idles, %0d loose data words in slots %0d to %0d",
                     preamble, length_a, burst_a.id, length_c, burst_c.id, idles, length_b, burst_b.id, idles, loose,
                     last_slot - loose + 1, last_slot));
    else
      note($sformatf("P = %0d: A %0d data words (burst %0d), B %0d (burst %0d), %0d idles, %0d loose data words in slots %0d to %0d",
                     preamble, length_a, burst_a.id, length_b, burst_b.id, idles, loose, last_slot - loose + 1,
                     last_slot));
    if (burst_a.outcome != DELIVER || burst_b.outcome != ABORT || (length_c > 0 && burst_c.outcome != ABORT))
      fail("the model does not keep A and abort the short bursts, so the shape is wrong");

    u_harness.wait_delivered(2000);
    void'(settle_bursts());
    u_harness.check_counters();
    read_register(ADDR_ABORT_COUNT, "ABORT_COUNT", aborts);
    read_register(ADDR_DELTA, "DELTA", delta);

    // DELTA against the last burst whose preamble completed
    owner = length_c > 0 ? "C" : "A";
    expected_delta = length_c > 0 ? burst_c.estimate() : burst_a.estimate();
    result($sformatf("P = %0d, A %0d, C %0d, B %0d data words, %0d loose: A %0d of %0d payload words, %0d unlike the model, %0d FEC words in %0d bursts, ABORT_COUNT %0d, DELTA 0x%04h, %s's estimate 0x%04h",
                     preamble, length_a, length_c, length_b, loose, burst_a.seen, burst_a.expected.size(),
                     u_harness.u_monitor.mismatches, fec_words, fec_firsts, aborts, delta[15:0], owner, expected_delta));
    if (delta[15:0] !== 16'(expected_delta)) begin
      if (delta[15:0] === 16'(loose_delta))
        fail($sformatf("DELTA 0x%04h, %s's estimate 0x%04h: DELTA is the estimate of B's words and the loose words as one preamble",
                       delta[15:0], owner, expected_delta));
      else
        fail($sformatf("DELTA 0x%04h, %s's estimate 0x%04h (B with the loose words would give 0x%04h)", delta[15:0],
                       owner, expected_delta, loose_delta));
    end

    // Partition 0 must present a sum for each whole preamble alone, since
    // the top would also drop a sum of the loose words
    if (lane_estimates - estimates_before != (length_c > 0 ? 2 : 1))
      fail($sformatf("partition 0 presented %0d preamble sums, expected %0d: the loose words completed B's preamble",
                     lane_estimates - estimates_before, length_c > 0 ? 2 : 1));

    // A must have reached the FEC whole, and nothing else
    if (burst_a.seen == 0)
      fail($sformatf("burst A (burst %0d): no payload word reached the FEC", burst_a.id));
    if (fec_firsts != 1 || fec_words != burst_a.expected.size())
      fail($sformatf("%0d FEC words in %0d bursts, expected A's %0d in one", fec_words, fec_firsts,
                     burst_a.expected.size()));
    if (aborts != (length_c > 0 ? 2 : 1))
      fail($sformatf("ABORT_COUNT %0d, expected %0d", aborts, length_c > 0 ? 2 : 1));
  endtask

  // APB edge k after the setup edge n
  function automatic string edge_name(int k);
    return k == 0 ? "n" : $sformatf("n+%0d", k);
  endfunction

  // A write of PREAMBLE_LEN whose access phase meets an APB reset. With
  // +fall=access apb_rst_n falls between edges n and n+1 (n is the edge of
  // the setup phase), with +fall=ready between n+1 and n+2. The bench
  // drives the APB pins itself and holds the transfer until pready, which
  // must stay low at every edge of the reset. The held write must then land.
  task automatic run_apb_reset_ready();
    string fall = "";
    int fall_after;
    int reset_cycles;
    int held;
    int written;
    int percent;
    int edge_index = 0;
    int completed_at = -1;
    int edges_in_reset = 0;
    bit in_reset;
    bit completed_in_reset = 1'b0;
    logic completed_error = 1'b0;
    string when;
    longint fall_fs;
    longint rise_fs;
    longint limit;
    logic [31:0] data;

    // pick the reset and the values
    if (!$value$plusargs("fall=%s", fall))
      fall = random_range(0, 1) == 1 ? "ready" : "access";
    if (fall != "access" && fall != "ready") begin
      fail($sformatf("unknown +fall=%s", fall));
      return;
    end
    fall_after = fall == "ready" ? 1 : 0;
    reset_cycles = random_range(4, 10);
    held = random_range(PREAMBLE_MIN, PREAMBLE_MAX);
    written = random_range(PREAMBLE_MIN, PREAMBLE_MAX - 1);
    if (written >= held)
      written++;
    percent = random_range(5, 40) + 50 * random_range(0, 1);
    void'($value$plusargs("percent=%d", percent));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("held=%d", held));
    void'($value$plusargs("written=%d", written));
    if (written == held)
      fail($sformatf("+written=%0d equals +held, so a lost write would not show", written));
    u_harness.watchdog_cycles = 8000;

    // PREAMBLE_LEN holds its value in both copies
    u_harness.start();
    u_harness.set_preamble(held);
    u_harness.read_expect(ADDR_PREAMBLE_LEN, held, "PREAMBLE_LEN before the reset");
    limit = core_cycle + 400;
    while (core_preamble != 7'(held) && core_cycle < limit)
      @(posedge core_clk);
    if (core_preamble != 7'(held)) begin
      fail($sformatf("core copy of P is %0d, the write of %0d never reached it", core_preamble, held));
      return;
    end

    // Let the link go quiet first. A write that meets a command still in
    // flight waits unsent, so the reset would catch it for another reason.
    repeat (20)
      @(posedge apb_clk);
    note($sformatf("PREAMBLE_LEN %0d in both copies; write %0d, apb_rst_n falls between edges %s and %s at %0d%% of the cycle, low for %0d APB cycles",
                   held, written, edge_name(fall_after), edge_name(fall_after + 1), percent, reset_cycles));

    // take the bus from the harness's master
    while (u_harness.u_apb.busy)
      @(negedge apb_clk);
    u_harness.u_apb.busy = 1'b1;

    // setup phase, sampled at edge n
    @(negedge apb_clk);
    u_harness.u_apb.apb_psel = 1'b1;
    u_harness.u_apb.apb_penable = 1'b0;
    u_harness.u_apb.apb_pwrite = 1'b1;
    u_harness.u_apb.apb_paddr = ADDR_PREAMBLE_LEN;
    u_harness.u_apb.apb_pwdata = 32'(written);
    @(posedge apb_clk);
    fall_fs = $time + fall_after * apb_period_fs + apb_period_fs * percent / 100;
    rise_fs = fall_fs + reset_cycles * apb_period_fs;

    // drop apb_rst_n between two edges, clear of the falling edge where the pins change
    fork
      begin
        #(fall_fs - $time);
        u_harness.u_apb.apb_rst_n = 1'b0;
        note("apb_rst_n low");
        #(rise_fs - $time);
        u_harness.u_apb.apb_rst_n = 1'b1;
        note("apb_rst_n high");
      end
    join_none

    // access phase from edge n+1, held until pready
    @(negedge apb_clk);
    u_harness.u_apb.apb_penable = 1'b1;
    while (completed_at < 0) begin
      @(posedge apb_clk);
      edge_index++;
      in_reset = $time > fall_fs && $time < rise_fs;
      if (in_reset)
        edges_in_reset++;
      if (apb_pready === 1'b1) begin
        completed_at = edge_index;
        completed_in_reset = in_reset;
        completed_error = apb_pslverr;
        if (in_reset)
          fail($sformatf("apb_pready high at edge n+%0d during reset (apb_rst_n low from between edges %s and %s), pslverr %b",
                         edge_index, edge_name(fall_after), edge_name(fall_after + 1), apb_pslverr));
        else if (edge_index == 1)
          fail("the write completed at edge n+1 without a wait state, before the reset");
        else
          note($sformatf("write completed at edge n+%0d, %0d APB cycles after apb_rst_n rose, pslverr %b", edge_index,
                         edge_index - fall_after - reset_cycles, apb_pslverr));
      end else if (edge_index > fall_after + reset_cycles + 200) begin
        fail("the held write never completed, no pready within 200 APB cycles after apb_rst_n rose");
        break;
      end
    end
    @(negedge apb_clk);
    u_harness.u_apb.apb_psel = 1'b0;
    u_harness.u_apb.apb_penable = 1'b0;

    // the rest of the reset, with the bus idle
    while ($time < rise_fs) begin
      @(posedge apb_clk);
      edge_index++;
      if ($time > fall_fs && $time < rise_fs) begin
        edges_in_reset++;
        if (apb_pready === 1'b1)
          fail($sformatf("apb_pready high at edge n+%0d during reset with no transfer", edge_index));
      end
    end
    u_harness.u_apb.busy = 1'b0;
    if (edges_in_reset != reset_cycles)
      fail($sformatf("only %0d APB edges seen during a reset of %0d cycles", edges_in_reset, reset_cycles));
    if (completed_at > 0 && !completed_in_reset && completed_error !== 1'b0)
      fail($sformatf("the held write completed at edge n+%0d with pslverr %b", completed_at, completed_error));

    // the write that completed holds in both copies
    u_harness.read_expect(ADDR_CTRL, 1, "CTRL after the APB reset");
    read_register(ADDR_PREAMBLE_LEN, "PREAMBLE_LEN", data);
    limit = core_cycle + 400;
    while (core_preamble != 7'(written) && core_cycle < limit)
      @(posedge core_clk);
    when = completed_in_reset ? "in reset" : "after reset";
    result($sformatf("write of %0d over %0d, reset from between edges %s and %s for %0d cycles: %0d edges in reset, completed at edge n+%0d %s, PREAMBLE_LEN %0d, core copy %0d",
                     written, held, edge_name(fall_after), edge_name(fall_after + 1), reset_cycles, edges_in_reset,
                     completed_at, when, data, core_preamble));
    if (completed_at > 0 && data != 32'(written))
      fail($sformatf("PREAMBLE_LEN reads %0d after the reset, expected %0d from the write that completed at edge n+%0d",
                     data, written, completed_at));
    if (completed_at > 0 && core_preamble != 7'(written))
      fail($sformatf("core copy of P is %0d after the reset, expected %0d", core_preamble, written));
  endtask

endmodule
