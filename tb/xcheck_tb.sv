// Pianola-BCR four-state check after reset

module xcheck_tb;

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

  localparam int SETTLE_CYCLES = 8;

  int core_settled = 0;
  int apb_settled = 0;
  int unknown_reports = 0;

  function automatic void report_unknown(string name, logic [TOP_SCAN_CHAINS-1:0] value);
    unknown_reports++;
    if (unknown_reports <= 10)
      fail($sformatf("%s is %b after reset", name, value));
  endfunction

  // control outputs on the core and lane side, once every reset has acted
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && lane_rst_n0 === 1'b1 && lane_rst_n1 === 1'b1 && lane_rst_n2 === 1'b1 &&
        lane_rst_n3 === 1'b1) begin
      if (core_settled < SETTLE_CYCLES)
        core_settled++;
    end else
      core_settled = 0;
    if (core_settled >= SETTLE_CYCLES) begin
      if ($isunknown(fec_valid))
        report_unknown("fec_valid", fec_valid);
      if ($isunknown(fec_first))
        report_unknown("fec_first", fec_first);
      if ($isunknown(scan_out))
        report_unknown("scan_out", scan_out);
    end
  end

  // APB outputs
  always @(negedge apb_clk) begin
    if (apb_rst_n === 1'b1) begin
      if (apb_settled < SETTLE_CYCLES)
        apb_settled++;
    end else
      apb_settled = 0;
    if (apb_settled >= SETTLE_CYCLES) begin
      if ($isunknown(apb_pready))
        report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr))
        report_unknown("apb_pslverr", apb_pslverr);
    end
  end

  // reset, registers, a short burst and a core reset
  initial begin
    logic [31:0] data;
    logic error;
    u_harness.setup("xcheck");
    u_harness.lanes_within_ppm(100.0);
    u_harness.watchdog_cycles = 5000;
    u_harness.start();
    u_harness.read_expect(ADDR_PREAMBLE_LEN, PREAMBLE_DEFAULT, "PREAMBLE_LEN");
    u_harness.apb_read(12'hFFC, data, error);
    u_harness.wait_searching();
    u_harness.train();
    send_burst(random_burst(PREAMBLE_DEFAULT, 70, 0.2));
    u_harness.wait_delivered();
    u_harness.check_counters();

    u_harness.core_reset(20);
    u_harness.wait_searching();
    u_harness.wait_cycles(50);
    if (core_settled < SETTLE_CYCLES || apb_settled < SETTLE_CYCLES)
      fail("the outputs were never checked");
    note($sformatf("%0d unknown control outputs seen", unknown_reports));
    u_harness.finish();
  end

endmodule
