// Testbench harness around bcr_top

module bcr_tb_harness
  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;
(
  output logic                                 core_clk,
  output logic                                 core_rst_n,
  output logic                                 lane_clk0,
  output logic                                 lane_clk1,
  output logic                                 lane_clk2,
  output logic                                 lane_clk3,
  output logic                                 lane_rst_n0,
  output logic                                 lane_rst_n1,
  output logic                                 lane_rst_n2,
  output logic                                 lane_rst_n3,
  output logic [WORD_BITS-1:0]                 lane_word0,
  output logic [WORD_BITS-1:0]                 lane_word1,
  output logic [WORD_BITS-1:0]                 lane_word2,
  output logic [WORD_BITS-1:0]                 lane_word3,
  output logic                                 apb_clk,
  output logic                                 apb_rst_n,
  output logic                                 apb_psel,
  output logic                                 apb_penable,
  output logic                                 apb_pwrite,
  output logic [11:0]                          apb_paddr,
  output logic [31:0]                          apb_pwdata,
  input  logic [31:0]                          apb_prdata,
  input  logic                                 apb_pready,
  input  logic                                 apb_pslverr,
  input  logic                                 fec_valid,
  input  logic                                 fec_first,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xi,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xq,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yi,
  input  logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yq,
  input  logic [LANES*S*2-1:0]                 fec_xbits,
  input  logic [LANES*S*2-1:0]                 fec_ybits,
  output logic                                 scan_en,
  output logic                                 test_mode,
  output logic [TOP_SCAN_CHAINS-1:0]           scan_in,
  input  logic [TOP_SCAN_CHAINS-1:0]           scan_out
);

  timeunit 1fs;
  timeprecision 1fs;

  longint watchdog_cycles = 20000;
  bit finished = 1'b0;

  // test mode for the whole run: resets straight from the pins
  bit test_mode_run = 1'b0;

  // lanes, APB and FEC
  bcr_lane_driver u_lane0 (.lane(0), .lane_clk(lane_clk0), .lane_rst_n(lane_rst_n0), .lane_word(lane_word0));
  bcr_lane_driver u_lane1 (.lane(1), .lane_clk(lane_clk1), .lane_rst_n(lane_rst_n1), .lane_word(lane_word1));
  bcr_lane_driver u_lane2 (.lane(2), .lane_clk(lane_clk2), .lane_rst_n(lane_rst_n2), .lane_word(lane_word2));
  bcr_lane_driver u_lane3 (.lane(3), .lane_clk(lane_clk3), .lane_rst_n(lane_rst_n3), .lane_word(lane_word3));

  bcr_apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  bcr_fec_monitor u_monitor (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fec_valid  (fec_valid),
    .fec_first  (fec_first),
    .fec_xi     (fec_xi),
    .fec_xq     (fec_xq),
    .fec_yi     (fec_yi),
    .fec_yq     (fec_yq),
    .fec_xbits  (fec_xbits),
    .fec_ybits  (fec_ybits)
  );

  // test inputs held in functional mode
  initial begin
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_clk = 1'b0;
    core_rst_n = 1'b0;
  end

  // core clock, starting after the resets have been low for a while
  initial begin
    wait (clocks_configured);
    #(2 * core_period_fs);
    forever begin
      core_clk = 1'b1;
      #(core_period_fs / 2);
      core_clk = 1'b0;
      #(core_period_fs - core_period_fs / 2);
    end
  end

  // cycle count and watchdog
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle == watchdog_cycles && !finished) begin
      fail($sformatf("watchdog: the run did not end within %0d core cycles", watchdog_cycles));
      finish();
    end
  end

  // run settings: the core period from +period_ns, a seed from +seed or the test name
  task automatic setup(input string name);
    real period_ns;
    longint unsigned seed;
    test_name = name;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_fs = longint'(period_ns * 1.0e6);
    if (!$value$plusargs("seed=%d", seed))
      seed = name_seed(name);
    seed_random(seed);
    for (int k = 0; k < LANES; k++) begin
      lane_period_fs[k] = core_period_fs;
      lane_phase_fs[k] = longint'(random_range(0, 999)) * core_period_fs / 1000;
      lane_skew[k] = 0;
    end
    source_period_fs = core_period_fs;
    $display("test %s: core period %0d fs, seed %0d", name, core_period_fs, seed);
  endtask

  // each lane at its own offset within +-ppm of the core clock
  task automatic lanes_within_ppm(input real ppm);
    for (int k = 0; k < LANES; k++) begin
      real offset = random_between(-ppm, ppm);
      set_lane_period(k, longint'($ceil(real'(core_period_fs) / (1.0 + offset * 1.0e-6))));
    end
  endtask

  // the source keeps pace with the slowest lane
  task automatic set_lane_period(input int lane, input longint period_fs);
    lane_period_fs[lane] = period_fs;
    source_period_fs = 0;
    for (int k = 0; k < LANES; k++)
      if (lane_period_fs[k] > source_period_fs)
        source_period_fs = lane_period_fs[k];
  endtask

  task automatic show_lanes();
    for (int k = 0; k < LANES; k++)
      $display("lane %0d: period %0d fs (%0.1f ppm), phase %0d fs, skew %0d words", k, lane_period_fs[k],
               (real'(core_period_fs) / real'(lane_period_fs[k]) - 1.0) * 1.0e6, lane_phase_fs[k], lane_skew[k]);
  endtask

  // clocks on, every domain through its reset, ID read; the core reset
  // may be left asserted for the test to release
  task automatic start(input bit hold_core_reset = 1'b0);
    show_lanes();
    for (int k = 0; k < LANES; k++)
      lane_reset_cycles[k] = 12;
    clocks_configured = 1'b1;
    fork
      u_apb.release_reset(4);
      begin
        // take test mode after the initial values, with every reset still low
        @(negedge core_clk);
        test_mode = test_mode_run;
        repeat (11)
          @(negedge core_clk);
        core_rst_n = hold_core_reset ? 1'b0 : 1'b1;
      end
    join
    if (test_mode_run)
      note("test mode: every reset comes straight from its pin");
    wait_cycles(8);
    read_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    u_apb.access(1'b0, address, '0, data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    u_apb.access(1'b1, address, data, unused, error);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("%s read: pslverr", name));
    else if (data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic error_expected,
                              input string name);
    logic error;
    apb_write(address, data, error);
    if (error !== error_expected)
      fail($sformatf("%s write 0x%08h: pslverr %b, expected %b", name, data, error, error_expected));
  endtask

  task automatic set_preamble(input int value);
    write_expect(ADDR_PREAMBLE_LEN, value, 1'b0, "PREAMBLE_LEN");
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error !== 1'b0)
      fail("STATUS read: pslverr");
  endtask

  // poll STATUS until every lane is ready and the aligner searches; a
  // refused read is allowed, since the core may still be in reset
  task automatic wait_searching(input int limit_cycles = 4000);
    logic [31:0] status;
    logic error;
    int refused = 0;
    longint limit = core_cycle + limit_cycles;
    forever begin
      apb_read(ADDR_STATUS, status, error);
      if (error === 1'b1)
        refused++;
      else if (status[5:1] === 5'b11111)
        break;
      if (core_cycle > limit) begin
        fail($sformatf("STATUS 0x%08h: no search within %0d cycles", status, limit_cycles));
        return;
      end
    end
    note($sformatf("STATUS 0x%02h: lanes ready, searching (%0d reads refused before)", status, refused));
  endtask

  // poll STATUS until every lane is ready again
  task automatic wait_lanes_ready(input int limit_cycles = 2000);
    logic [31:0] status;
    logic error;
    longint limit = core_cycle + limit_cycles;
    do begin
      apb_read(ADDR_STATUS, status, error);
      if (core_cycle > limit) begin
        fail($sformatf("STATUS 0x%08h: lanes not ready within %0d cycles", status, limit_cycles));
        return;
      end
    end while (error !== 1'b0 || status[4:1] !== 4'b1111);
    note($sformatf("STATUS 0x%02h: lanes ready", status));
  endtask

  // poll STATUS until the lanes are aligned
  task automatic wait_aligned(input int limit_cycles = 2000);
    logic [31:0] status;
    logic error;
    longint limit = core_cycle + limit_cycles;
    do begin
      apb_read(ADDR_STATUS, status, error);
      if (core_cycle > limit) begin
        fail($sformatf("STATUS 0x%08h: not aligned within %0d cycles", status, limit_cycles));
        return;
      end
    end while (error !== 1'b0 || status[0] !== 1'b1);
    note($sformatf("STATUS 0x%02h: aligned", status));
  endtask

  // filler data words and an idle that is a park candidate on every lane
  task automatic train();
    send_filler(PARK_MIN_RUN + 8);
    send_idle();
  endtask

  // core reset for some cycles, asserted and released at a falling edge
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_lane_sent(input int lane, input longint count);
    while (lane_sent[lane] < count)
      @(posedge core_clk);
  endtask

  task automatic wait_drained();
    while (!lanes_drained())
      @(posedge core_clk);
  endtask

  // wait until every burst owed has reached the FEC, then some more for stray output
  task automatic wait_delivered(input int limit_cycles = 3000);
    longint limit = core_cycle + limit_cycles;
    wait_drained();
    while (pending_bursts() > 0 && core_cycle < limit)
      @(posedge core_clk);
    if (pending_bursts() > 0)
      foreach (bursts[i])
        if (!bursts[i].complete())
          fail($sformatf("burst %0d: %0d of %0d payload words after %0d cycles", bursts[i].id, bursts[i].seen,
                         bursts[i].expected.size(), limit_cycles));
    wait_cycles(BUF_DELAY + 64);
  endtask

  task automatic check_counter(input logic [11:0] address, input string name, input longint expected);
    read_expect(address, 32'(expected), name);
  endtask

  // counters that every run can state
  task automatic check_counters(input int losses = 0, input bit check_overflow = 1'b1);
    check_counter(ADDR_BURST_COUNT, "BURST_COUNT", count_outcome(DELIVER) + count_outcome(TRUNCATE));
    check_counter(ADDR_ABORT_COUNT, "ABORT_COUNT", count_outcome(ABORT));
    check_counter(ADDR_LOSS_COUNT, "LOSS_COUNT", losses);
    if (check_overflow)
      check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT", 0);
  endtask

  // payload symbols per core cycle over each burst's output window, less its idle words
  task automatic report_throughput();
    longint symbols = 0;
    longint cycles = 0;
    foreach (bursts[i])
      if (bursts[i].outcome == DELIVER && bursts[i].seen > 0) begin
        symbols += longint'(bursts[i].seen) * LANES * S;
        cycles += bursts[i].last_cycle - bursts[i].first_cycle + 1 - bursts[i].payload_idles;
        note($sformatf("burst %0d: %0d payload words in %0d cycles, %0d idle words sent inside, %0d empty cycles%s",
                       bursts[i].id, bursts[i].seen, bursts[i].last_cycle - bursts[i].first_cycle + 1,
                       bursts[i].payload_idles, bursts[i].output_gaps,
                       bursts[i].output_gaps > 0 ? {" before words", bursts[i].gap_places} : ""));
      end
    $display("FIGURE symbols_per_word %0d", S);
    if (cycles > 0)
      $display("FIGURE symbols_per_cycle %0.4f", real'(symbols) / real'(cycles));
    else
      fail("no payload output to measure");
  endtask

  // verdict
  function automatic void finish();
    if (finished)
      return;
    finished = 1'b1;
    u_monitor.finish();
    $display("FIGURE cycles %0d", core_cycle);
    $display("test %s: %0d bursts sent, %0d delivered, %0d aborted, %0d errors", test_name, bursts.size(),
             count_outcome(DELIVER) + count_outcome(TRUNCATE), count_outcome(ABORT), error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("test %s: %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

endmodule
