// Pianola-BCR soak testbench

module soak_tb;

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

  // +test=soak: each lane at its own offset within +-100 ppm, with pauses
  // between bursts. +test=drift: every lane at +100 ppm with bursts back to
  // back, the only way to gain words and so have idles dropped.
  initial begin
    string name;
    longint cycles;
    if (!$value$plusargs("test=%s", name))
      name = "soak";
    u_harness.setup(name);
    if (name == "soak") begin
      if (!$value$plusargs("cycles=%d", cycles))
        cycles = 40000;
      u_harness.lanes_within_ppm(100.0);
      run_traffic(cycles, 1'b0);
    end else if (name == "drift") begin
      if (!$value$plusargs("cycles=%d", cycles))
        cycles = 130000;
      for (int k = 0; k < LANES; k++)
        u_harness.set_lane_period(k, longint'($ceil(real'(core_period_fs) / (1.0 + 100.0e-6))));
      run_traffic(cycles, 1'b1);
    end else
      fail($sformatf("unknown test %s", name));
    u_harness.finish();
  end

  // bursts of random length, offset and gap until the cycle budget is spent;
  // every word checked, then no word lost and no loss of alignment
  task automatic run_traffic(input longint cycles, input bit drops_expected);
    int pause_max = drops_expected ? 0 : 40;
    logic [31:0] drops;
    logic [31:0] last_drops = 0;
    longint next_poll = 0;
    logic error;
    for (int k = 0; k < LANES; k++)
      lane_skew[k] = random_range(0, 7);
    u_harness.watchdog_cycles = cycles + 20000;
    u_harness.start();
    u_harness.wait_searching();
    u_harness.train();

    while (core_cycle < cycles) begin
      int length = random_range(PREAMBLE_DEFAULT + SHORT_MARGIN, 1500);
      send_burst(random_burst(PREAMBLE_DEFAULT, length, 0.2), 200, 1900);
      send_pause(random_range(0, pause_max));

      // keep the lanes fed a few hundred words ahead, and note each drop
      while (tx_word[0].size() > 400) begin
        u_harness.wait_cycles(50);
        if (core_cycle >= next_poll) begin
          u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
          if (drops != last_drops)
            note($sformatf("DROP_COUNT %0d", drops));
          last_drops = drops;
          next_poll = core_cycle + 2000;
        end
      end
      if (drops_expected && lanes_drained())
        fail("the source ran dry, so the lanes sent gaps and gained no words");
      if (bursts.size() % 10 == 0)
        note($sformatf("%0d bursts sent", bursts.size()));
    end

    u_harness.wait_delivered(5000);
    u_harness.check_counters();
    u_harness.apb_read(ADDR_DROP_COUNT, drops, error);
    note($sformatf("DROP_COUNT %0d over %0d cycles", drops, core_cycle));
    if (drops_expected && drops < 5)
      fail($sformatf("only %0d idle words dropped, so alignment across drops went unchecked", drops));
  endtask

endmodule
