// Pianola-BCR soak testbench

module soak_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;

  localparam int TAIL_IDLES = 8;

  // words of the fill bound that do not depend on the mark: the skew, the
  // synchronizer's reserve, the read pointer's return crossing and the read in flight
  localparam int FILL_RESERVE = 7 + 3 + 3 + 2;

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

  // aligner probes, read only
  wire aligned = dut.u_burst_ctrl.u_aligner.sts_aligned;
  wire aligner_can_read = dut.u_burst_ctrl.u_aligner.can_read;
  wire aligner_loss = dut.u_burst_ctrl.u_aligner.slot_loss;
  wire aligner_drop = dut.u_burst_ctrl.u_aligner.aln_drop;
  wire [LANES-1:0] lane_can_read = dut.u_burst_ctrl.u_aligner.lane_can_read;

  // drop mark, as written with +mark or the reset value
  int mark = 1;
  bit mark_written = 1'b0;

  // run record
  bit watching = 1'b0;
  bit feeding = 1'b0;
  longint aligned_fs = -1;
  longint lost_cycle = -1;
  longint fed_end_fs = -1;
  int stalls = 0;
  string stall_places = "";
  longint drop_cycles [$];
  int fill_max [LANES] = '{default: 0};
  bit source_dry = 1'b0;

  // alignment, stalls and drops
  always @(negedge core_clk) begin
    if (watching && aligned === 1'b1 && aligned_fs < 0) begin
      aligned_fs = $time;
      note("aligned");
    end
    if (aligned_fs >= 0 && aligned !== 1'b1 && lost_cycle < 0) begin
      lost_cycle = core_cycle;
      fail("alignment lost");
    end
    if (feeding && aligned === 1'b1 && aligner_loss !== 1'b1 && aligner_can_read !== 1'b1) begin
      stalls++;
      if (stalls <= 20)
        stall_places = {stall_places, $sformatf(" %0d (lane %s)", core_cycle, empty_lanes())};
    end
    if (aligner_drop === 1'b1)
      drop_cycles.push_back(core_cycle);
  end

  function automatic string empty_lanes();
    string text = "";
    for (int k = 0; k < LANES; k++)
      if (lane_can_read[k] !== 1'b1)
        text = {text, text.len() > 0 ? "," : "", $sformatf("%0d", k)};
    return text;
  endfunction

  // Take the fill that the write side's full test compares, its own pointer
  // less the synchronized read pointer, so the figure errs on the full side.
  function automatic void note_fill(int lane, logic [FIFO_PTR_BITS-1:0] write_ptr,
                                    logic [FIFO_PTR_BITS-1:0] read_gray);
    logic [FIFO_PTR_BITS-1:0] read_ptr;
    int fill;
    if (!watching)
      return;
    for (int i = 0; i < FIFO_PTR_BITS; i++)
      read_ptr[i] = ^(read_gray >> i);
    fill = int'(FIFO_PTR_BITS'(write_ptr - read_ptr));
    if (fill > fill_max[lane])
      fill_max[lane] = fill;
  endfunction

  always @(negedge lane_clk0)
    note_fill(0, dut.u_lane0.u_lane_rx.write_ptr, dut.u_lane0.u_lane_rx.read_gray_sync);
  always @(negedge lane_clk1)
    note_fill(1, dut.u_lane1.u_lane_rx.write_ptr, dut.u_lane1.u_lane_rx.read_gray_sync);
  always @(negedge lane_clk2)
    note_fill(2, dut.u_lane2.u_lane_rx.write_ptr, dut.u_lane2.u_lane_rx.read_gray_sync);
  always @(negedge lane_clk3)
    note_fill(3, dut.u_lane3.u_lane_rx.write_ptr, dut.u_lane3.u_lane_rx.read_gray_sync);

  // +test=soak_fast: every lane between +60 and +100 ppm, bursts back to back.
  // +test=soak_mixed: every lane within +-100 ppm, both signs present.
  // +test=drift: every lane at +100 ppm for 130,000 cycles.
  // +test=depth: lanes 1.5 to 2.5% fast, one lane seven words ahead and then
  // seven words behind, for the highest fill.
  // +mark writes DROP_MARK. +ppm_low, +ppm_high, +cycles, +fill_limit and
  // +gain_bias override the run's offset range, length, fill bound and
  // expected gain.
  initial begin
    string name;
    longint unsigned seed;
    longint cycles = 40000;
    real ppm_low = -100.0;
    real ppm_high = 100.0;
    if (!$value$plusargs("test=%s", name))
      name = "soak_fast";
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(name);
    u_harness.setup(name);
    if (name == "soak_fast") begin
      ppm_low = 60.0;
    end else if (name == "drift") begin
      cycles = 130000;
      ppm_low = 100.0;
    end
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("ppm_low=%f", ppm_low));
    void'($value$plusargs("ppm_high=%f", ppm_high));
    mark_written = $value$plusargs("mark=%d", mark);

    if (name == "soak_fast" || name == "soak_mixed" || name == "drift") begin
      set_offsets(ppm_low, ppm_high);
      set_skews();
      $display("SOAK test=%s seed=%0d mark=%0d offsets_ppm=%s phases_ps=%s skews=%s", name, seed, mark,
               offset_list(), phase_list(), skew_list());
      run_traffic(cycles);
      judge(name, seed);
    end else if (name == "depth") begin
      run_depth(seed);
    end else begin
      fail($sformatf("unknown test %s", name));
    end
    u_harness.finish();
  end

  // draw the offsets, again until both signs appear if the range spans zero
  task automatic set_offsets(input real low, input real high);
    real offsets [LANES];
    bit both_signs;
    do begin
      bit above = 1'b0;
      bit below = 1'b0;
      foreach (offsets[k]) begin
        offsets[k] = random_between(low, high);
        above |= offsets[k] > 0.0;
        below |= offsets[k] < 0.0;
      end
      both_signs = above && below;
    end while (low < 0.0 && high > 0.0 && !both_signs);
    foreach (offsets[k])
      u_harness.set_lane_period(k, longint'($ceil(real'(core_period_fs) / (1.0 + offsets[k] * 1.0e-6))));
  endtask

  // one lane 7 words behind another, the other two anywhere between
  task automatic set_skews();
    int late = random_range(0, LANES - 1);
    int early = (late + random_range(1, LANES - 1)) % LANES;
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 7);
    lane_skew[late] = 7;
    lane_skew[early] = 0;
  endtask

  function automatic real offset_ppm(int lane);
    return (real'(core_period_fs) / real'(lane_period_fs[lane]) - 1.0) * 1.0e6;
  endfunction

  // words a lane writes beyond the core's reads over the aligned span
  function automatic real gain_words(int lane);
    real span = real'(fed_end_fs - aligned_fs);
    return span / real'(lane_period_fs[lane]) - span / real'(core_period_fs);
  endfunction

  function automatic int slowest_lane();
    int slowest = 0;
    for (int k = 1; k < LANES; k++)
      if (lane_period_fs[k] > lane_period_fs[slowest])
        slowest = k;
    return slowest;
  endfunction

  function automatic string offset_list();
    string text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, k > 0 ? "," : "", offset_ppm(k) >= 0.0 ? "+" : "", $sformatf("%0.1f", offset_ppm(k))};
    return text;
  endfunction

  function automatic string phase_list();
    string text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, k > 0 ? "," : "", $sformatf("%0.1f", real'(lane_phase_fs[k]) / 1000.0)};
    return text;
  endfunction

  function automatic string skew_list();
    string text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, k > 0 ? "," : "", $sformatf("%0d", lane_skew[k])};
    return text;
  endfunction

  function automatic string gain_list();
    string text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, k > 0 ? "," : "", $sformatf("%0.2f", gain_words(k))};
    return text;
  endfunction

  function automatic string fill_list();
    string text = "";
    for (int k = 0; k < LANES; k++)
      text = {text, k > 0 ? "," : "", $sformatf("%0d", fill_max[k])};
    return text;
  endfunction

  // A read would draw write data from the stimulus generator, so the mark is
  // written without one, and every mark sees the same bursts.
  task automatic write_mark();
    if (mark_written)
      u_harness.write_expect(ADDR_DROP_MARK, mark, 1'b0, "DROP_MARK");
  endtask

  // fail if the source fell behind the lanes, which then sent gaps
  function automatic void check_fed();
    if (source_next_fs < $time && !source_dry) begin
      source_dry = 1'b1;
      fail("the source ran dry, so the lanes sent gaps and gained no words");
    end
  endfunction

  // bursts back to back with idle words inside, every word checked
  task automatic run_traffic(input longint cycles);
    u_harness.watchdog_cycles = cycles + 20000;
    u_harness.start();
    write_mark();
    u_harness.wait_searching();
    watching = 1'b1;
    feeding = 1'b1;
    u_harness.train();

    while (core_cycle < cycles) begin
      int length = random_range(PREAMBLE_DEFAULT + SHORT_MARGIN, 1500);
      check_fed();
      send_burst(random_burst(PREAMBLE_DEFAULT, length, 0.2), 200, 1900);
      while (tx_word[0].size() > 400)
        u_harness.wait_cycles(50);
      if (bursts.size() % 10 == 0)
        note($sformatf("%0d bursts sent", bursts.size()));
    end

    // End the traffic with idle words, so that a word gained after the last
    // idle inside the bursts is dropped too and every gain is counted.
    check_fed();
    for (int i = 0; i < TAIL_IDLES; i++)
      send_idle();
    u_harness.wait_drained();
    fed_end_fs = $time;
    feeding = 1'b0;
    note($sformatf("lanes fed until here, %0d bursts sent", bursts.size()));

    u_harness.wait_delivered(5000);
    u_harness.check_counters();
  endtask

  // bursts back to back for some cycles, with an idle every 10 to 20 words
  task automatic send_fast_traffic(input longint cycles);
    longint stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      if (tx_word[0].size() > 0)
        check_fed();
      send_burst(random_burst(PREAMBLE_DEFAULT, random_range(100, 400), 0.2), 10, 20);
      while (tx_word[0].size() > 200)
        u_harness.wait_cycles(20);
    end
  endtask

  // Lanes 1.5 to 2.5% fast hold the FIFOs at the mark. One lane runs seven
  // words ahead of the others, then, once the FIFOs have drained, seven
  // words behind them. Skews may change while every FIFO is empty, since the
  // aligner then waits for the next word on every lane.
  task automatic run_depth(input longint unsigned seed);
    int lane = random_range(0, LANES - 1);
    int bound = FILL_RESERVE + mark;
    logic [31:0] drops;
    logic error;
    void'($value$plusargs("fill_limit=%d", bound));
    for (int k = 0; k < LANES; k++) begin
      u_harness.set_lane_period(k, longint'(real'(core_period_fs) / random_between(1.015, 1.025)));
      lane_skew[k] = k == lane ? 0 : 7;
    end
    $display("SOAK test=depth seed=%0d mark=%0d offsets_ppm=%s phases_ps=%s skews=%s", seed, mark, offset_list(),
             phase_list(), skew_list());
    u_harness.watchdog_cycles = 12000;
    u_harness.start();
    write_mark();
    u_harness.wait_searching();
    watching = 1'b1;
    feeding = 1'b1;
    u_harness.train();
    send_fast_traffic(3500);
    u_harness.wait_drained();
    feeding = 1'b0;
    u_harness.wait_cycles(60);
    $display("SOAK test=depth seed=%0d mark=%0d lane %0d seven words ahead: fill_max=%s", seed, mark, lane, fill_list());

    for (int k = 0; k < LANES; k++)
      lane_skew[k] = k == lane ? 7 : 0;
    note($sformatf("lane %0d now seven words behind, skews %s", lane, skew_list()));
    feeding = 1'b1;
    send_fast_traffic(3500);
    for (int i = 0; i < TAIL_IDLES; i++)
      send_idle();
    u_harness.wait_drained();
    feeding = 1'b0;
    u_harness.wait_delivered();
    u_harness.check_counters();

    u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
    if (error !== 1'b0)
      fail("DROP_COUNT read: pslverr");
    $display("SOAK test=depth seed=%0d mark=%0d drops=%0d stalls=%0d fill_max=%s bound=%0d depth=%0d words_checked=%0d",
             seed, mark, drops, stalls, fill_list(), bound, FIFO_DEPTH, u_harness.u_monitor.words_seen);
    if (drop_cycles.size() != int'(drops))
      fail($sformatf("%0d drops seen at the aligner, DROP_COUNT %0d", drop_cycles.size(), drops));
    if (aligned_fs < 0)
      fail("the lanes never aligned");
    for (int k = 0; k < LANES; k++) begin
      if (fill_max[k] >= FIFO_DEPTH)
        fail($sformatf("lane %0d: FIFO fill reached %0d of %0d", k, fill_max[k], FIFO_DEPTH));
      if (fill_max[k] > bound)
        fail($sformatf("lane %0d: FIFO fill reached %0d, above the bound of %0d at mark %0d", k, fill_max[k], bound,
                       mark));
    end
  endtask

  // counters, gain against drops and stalls, highest fills
  task automatic judge(input string name, input longint unsigned seed);
    logic [31:0] drops;
    logic [31:0] losses;
    logic error;
    int gain_bias = 0;
    int fill_limit = FIFO_DEPTH;
    real gain;
    real fill_end;
    void'($value$plusargs("gain_bias=%d", gain_bias));
    void'($value$plusargs("fill_limit=%d", fill_limit));

    u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
    if (error !== 1'b0)
      fail("DROP_COUNT read: pslverr");
    u_harness.apb_read(ADDR_LOSS_COUNT, losses, error);
    if (error !== 1'b0)
      fail("LOSS_COUNT read: pslverr");
    if (aligned_fs < 0) begin
      fail("the lanes never aligned");
      return;
    end
    gain = gain_words(slowest_lane()) + real'(gain_bias);

    $display("SOAK test=%s seed=%0d mark=%0d aligned_cycles=%0d drops=%0d losses=%0d stalls=%0d gain_words=%0.2f lane_gain_words=%s",
             name, seed, mark, (fed_end_fs - aligned_fs) / core_period_fs, drops, losses, stalls, gain, gain_list());
    $display("SOAK test=%s seed=%0d mark=%0d fill_max=%s depth=%0d words_checked=%0d", name, seed, mark, fill_list(),
             FIFO_DEPTH, u_harness.u_monitor.words_seen);
    if (drop_cycles.size() > 0) begin
      string text = "";
      foreach (drop_cycles[i])
        text = {text, $sformatf(" %0d", drop_cycles[i])};
      note($sformatf("idle drops at cycles%s", text));
    end
    if (stalls > 20)
      note($sformatf("stalls at cycles%s and %0d more", stall_places, stalls - 20));
    else if (stalls > 0)
      note($sformatf("stalls at cycles%s", stall_places));

    // counts seen by the probe and by the APB counter
    if (drop_cycles.size() != int'(drops))
      fail($sformatf("%0d drops seen at the aligner, DROP_COUNT %0d", drop_cycles.size(), drops));

    // fills against the depth
    for (int k = 0; k < LANES; k++)
      if (fill_max[k] >= fill_limit)
        fail($sformatf("lane %0d: FIFO fill reached %0d of %0d", k, fill_max[k], fill_limit));

    // Net each drop against a stall. The words the lagging lane holds above
    // its steady fill at the end, f, are the gain less the net drops, and
    // the mark leaves them between 0 and M - 1, within a word.
    fill_end = gain - (real'(drops) - real'(stalls));
    $display("SOAK test=%s seed=%0d mark=%0d drops_less_stalls=%0d gain_less_f=%0.2f f=%0.2f", name, seed, mark,
             int'(drops) - stalls, gain - fill_end, fill_end);
    if (fill_end < -1.0 || fill_end > real'(mark))
      fail($sformatf("%0d drops less %0d stalls for a gain of %0.2f words leave f = %0.2f, outside 0 to %0d within a word",
                     drops, stalls, gain, fill_end, mark - 1));

    // At a mark of two or more only a real gain lifts the lagging lane to
    // the mark, so a gain a word short of it allows no drop. At mark 1 a lane
    // faster than its data runs one word ahead before each gap, and may drop
    // an idle that a stall then nets.
    if (mark >= 2 && gain < real'(mark - 1) && drops != 0)
      fail($sformatf("%0d drops for a gain of %0.2f words, which never lifts the fill to mark %0d", drops, gain, mark));

    // A lane that sends a gap stalls the read, which leaves every other lane
    // a word fuller, so the next common idle is dropped; such a drop is
    // netted by its stall above. The least drop counts hold at mark 1 only,
    // because a higher mark takes M - 1 words of the gain first.
    if (name == "soak_fast" || name == "drift") begin
      int least = name == "drift" ? 10 : 2;
      if (mark == 1 && int'(drops) < least)
        fail($sformatf("%0d idle drops, at least %0d expected, so alignment across drops went unchecked",
                       drops, least));
    end else begin
      if (stalls < 1)
        fail("no stall, so the slow lanes were never seen to run empty");
    end
  endtask

endmodule
