// Pianola-BCR frequency estimate deadline testbench

module deadline_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;

  localparam int DEADLINE_CYCLES = 40;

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

  // The estimate reaches the partitions when it is written into the burst
  // queue, at the edge after the combiner's strobe.
  wire estimate_strobe = dut.u_est_combine.estimate_strobe;
  wire [PHASE_BITS-1:0] estimate_delta_value = dut.u_est_combine.delta;

  int measured = 0;
  real worst = 0.0;
  int next_burst = 0;

  // match each estimate with the next burst long enough to have one
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && estimate_strobe === 1'b1) begin
      longint arrival;
      arrival = $time + core_period_fs - core_period_fs / 2;
      while (next_burst < bursts.size() && bursts[next_burst].data_words() < bursts[next_burst].preamble_len)
        next_burst++;
      if (next_burst >= bursts.size())
        fail("an estimate with no burst to match");
      else
        check_arrival(bursts[next_burst], arrival);
      next_burst++;
    end
  end

  function automatic void check_arrival(bcr_burst burst, longint arrival);
    longint earliest = -1;
    longint latest = -1;
    int earliest_lane = 0;
    real cycles;
    for (int k = 0; k < LANES; k++)
      if (mark_time.exists(LANES * burst.id + k) && (earliest < 0 || mark_time[LANES * burst.id + k] < earliest)) begin
        earliest = mark_time[LANES * burst.id + k];
        earliest_lane = k;
      end
    for (int k = 0; k < LANES; k++)
      if (mark_time.exists(LANES * burst.id + k) && mark_time[LANES * burst.id + k] > latest)
        latest = mark_time[LANES * burst.id + k];
    if (earliest < 0) begin
      fail($sformatf("burst %0d: estimate before its last preamble word was sent", burst.id));
      return;
    end
    cycles = real'(arrival - earliest) / real'(core_period_fs);
    measured++;
    if (cycles > worst)
      worst = cycles;
    note($sformatf("burst %0d (P = %0d): estimate %0.2f cycles after the last preamble word at lane %0d's pins, %0.2f after the latest lane's",
                   burst.id, burst.preamble_len, cycles, earliest_lane,
                   real'(arrival - latest) / real'(core_period_fs)));
    if (cycles > real'(DEADLINE_CYCLES))
      fail($sformatf("burst %0d: estimate after %0.2f cycles, deadline %0d", burst.id, cycles, DEADLINE_CYCLES));
    if (estimate_delta_value !== PHASE_BITS'(burst.estimate()))
      fail($sformatf("burst %0d: estimate 0x%04h, model 0x%04h", burst.id, estimate_delta_value, burst.estimate()));
  endfunction

  // +first=0: lane 0 seven words ahead of lane 3; +first=3: the reverse.
  // +full=1: lanes 2% faster than the core with idle words every 10 to 20
  // words, so that the FIFOs stand at the drop mark and the words wait longest.
  // +mark writes DROP_MARK.
  initial begin
    int first;
    int full;
    int mark = 1;
    bit mark_written;
    logic [31:0] drops;
    logic error;
    int lane0_first [LANES] = '{0, 3, 5, 7};
    int lane3_first [LANES] = '{7, 5, 2, 0};
    int preambles [3] = '{16, 32, 64};
    if (!$value$plusargs("first=%d", first))
      first = 0;
    if (!$value$plusargs("full=%d", full))
      full = 0;
    mark_written = $value$plusargs("mark=%d", mark);
    u_harness.setup($sformatf("deadline_first%0d%s", first, full ? "_full" : ""));
    u_harness.lanes_within_ppm(100.0);
    if (full)
      for (int k = 0; k < LANES; k++)
        u_harness.set_lane_period(k, longint'(real'(core_period_fs) / random_between(1.015, 1.025)));
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = first == 0 ? lane0_first[k] : lane3_first[k];
    u_harness.watchdog_cycles = 10000;
    u_harness.start();
    if (mark_written)
      u_harness.write_expect(ADDR_DROP_MARK, mark, 1'b0, "DROP_MARK");
    u_harness.wait_searching();
    u_harness.train();

    foreach (preambles[i]) begin
      u_harness.wait_drained();
      u_harness.wait_cycles(BUF_DELAY + 40);
      u_harness.set_preamble(preambles[i]);
      u_harness.wait_cycles(100);

      // The lanes gain a word in about 70, and a drop comes once they
      // have gained M, so M - 1 words are gained in data outside any burst.
      if (full && mark > 1)
        for (int word = 0; word < 70 * (mark - 1); word += 15) begin
          send_filler(14);
          send_idle();
        end
      for (int j = 0; j < 3; j++)
        send_burst(random_burst(preambles[i], preambles[i] + SHORT_MARGIN + random_range(0, 40), 0.23),
                   full ? 10 : 0, full ? 20 : 0);
    end

    u_harness.wait_delivered();
    if (measured != count_outcome(DELIVER))
      fail($sformatf("%0d estimates seen for %0d bursts", measured, count_outcome(DELIVER)));
    u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
    note($sformatf("DROP_COUNT %0d at mark %0d", drops, mark));
    note($sformatf("latest estimate: %0.2f cycles after the earliest lane, deadline %0d, mark %0d", worst,
                   DEADLINE_CYCLES, mark));
    u_harness.finish();
  end

endmodule
