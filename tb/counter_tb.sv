// Pianola-BCR event counter testbench

module counter_tb;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;
  import bcr_tb_pkg::*;

  localparam logic [31:0] SATURATED = 32'hFFFF_FFFF;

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

  // counter under test
  string counter_name;
  logic [11:0] counter_address;
  int counter_index;

  // idle drops seen at the aligner
  wire aligner_drop = dut.u_burst_ctrl.u_aligner.aln_drop;
  longint drops_seen = 0;

  always @(negedge core_clk)
    if (aligner_drop === 1'b1)
      drops_seen++;

  // load one count register
  // A counter is split into a lower half, an upper half and the carry
  // pending between them. The halves are written at a falling edge with the
  // carry cleared, while no event is on its way, so the next rising edge
  // counts on from the loaded value.
  `define COUNTER_LOAD(index) \
    begin \
      dut.u_apb_regs.u_core_if.g_counter[index].low = value[15:0]; \
      dut.u_apb_regs.u_core_if.g_counter[index].high = value[31:16]; \
      dut.u_apb_regs.u_core_if.g_counter[index].pending = 1'b0; \
    end

  task automatic preload(input logic [31:0] value);
    @(negedge core_clk);
    case (counter_index)
      0: `COUNTER_LOAD(0)
      1: `COUNTER_LOAD(1)
      2: `COUNTER_LOAD(2)
      3: `COUNTER_LOAD(3)
      default: `COUNTER_LOAD(4)
    endcase
    u_harness.read_expect(counter_address, value, $sformatf("%s just after a preload of 0x%08h", counter_name,
                                                            value));
  endtask

  `undef COUNTER_LOAD

  function automatic logic [31:0] saturate(longint value);
    return value > longint'(SATURATED) ? SATURATED : 32'(value);
  endfunction

  // read twice, so that a read that clears shows
  task automatic expect_count(input logic [31:0] expected, input string step);
    logic [31:0] data;
    logic error;
    for (int i = 0; i < 2; i++) begin
      u_harness.apb_read(counter_address, data, error);
      if (error !== 1'b0)
        fail($sformatf("%s %s: pslverr", counter_name, step));
      else if (data !== expected)
        fail($sformatf("%s %s, read %0d: 0x%08h, expected 0x%08h", counter_name, step, i + 1, data, expected));
    end
    note($sformatf("%s %s: 0x%08h", counter_name, step, data));
  endtask

  // events at the ports
  // Every event kind needs its own traffic. The lanes run 1.5 to 2.5%
  // faster than the core throughout, so that common idle words are dropped.
  task automatic overflow_words(input int slots, output longint events);
    send_filler(slots);
    u_harness.wait_drained();
    u_harness.wait_cycles(50);
    events = LANES * slots;
  endtask

  task automatic delivered_bursts(input int count, output longint events);
    for (int i = 0; i < count; i++)
      send_burst(random_burst(16, 16 + SHORT_MARGIN + random_range(0, 8), 0.2), 10, 20);
    u_harness.wait_delivered();
    events = count;
  endtask

  task automatic aborted_bursts(input int count, output longint events);
    for (int i = 0; i < count; i++)
      send_burst(random_burst(16, 3, 0.2));
    u_harness.wait_delivered();
    events = count;
  endtask

  // an idle word on lane 0 alone, read against data on the others
  task automatic lost_alignments(input int count, output longint events);
    lane_word_t slot [LANES];
    for (int i = 0; i < count; i++) begin
      send_filler(4);
      slot[0] = idle_word();
      for (int k = 1; k < LANES; k++)
        slot[k] = filler_word();
      push_slot(slot);
      u_harness.wait_drained();
      u_harness.wait_cycles(20);
      u_harness.train();
      u_harness.wait_drained();
      u_harness.wait_aligned();
    end
    u_harness.wait_cycles(20);
    events = count;
  endtask

  // keep the source busy until enough idles have been dropped
  task automatic dropped_idles(input int count, output longint events);
    longint first = drops_seen;
    longint limit = core_cycle + 400 * count + 1000;
    while (drops_seen - first < count && core_cycle < limit) begin
      if (tx_word[0].size() < 16) begin
        send_filler(random_range(10, 20));
        send_idle();
      end
      @(posedge core_clk);
    end
    u_harness.wait_drained();
    u_harness.wait_cycles(60);
    events = drops_seen - first;
    if (events < count)
      fail($sformatf("%0d idle drops within the limit, %0d wanted", events, count));
  endtask

  task automatic cause_events(input int count, output longint events);
    case (counter_address)
      ADDR_BURST_COUNT:    delivered_bursts(count, events);
      ADDR_ABORT_COUNT:    aborted_bursts(count, events);
      ADDR_LOSS_COUNT:     lost_alignments(count, events);
      ADDR_DROP_COUNT:     dropped_idles(count, events);
      default:             overflow_words(count, events);
    endcase
  endtask

  // the carry into the upper half, every bit of the full test, saturation and clear
  task automatic run_counter();
    logic [31:0] starts [$];
    logic [31:0] expected;
    longint events;

    starts.push_back(32'h0000_FFFE);
    for (int bit_index = 0; bit_index < 16; bit_index++)
      starts.push_back({16'hFFFF ^ (16'd1 << bit_index), 16'hFFFE});

    foreach (starts[i]) begin
      preload(starts[i]);
      cause_events(2, events);
      expected = saturate(longint'(starts[i]) + events);
      if (expected[31:16] == starts[i][31:16])
        fail($sformatf("%s: %0d events from 0x%08h do not reach the upper half", counter_name, events, starts[i]));
      expect_count(expected, $sformatf("after %0d events from 0x%08h", events, starts[i]));
    end

    preload(32'hFFFF_FFFD);
    cause_events(3, events);
    expect_count(SATURATED, $sformatf("after %0d events from 0xfffffffd", events));
    cause_events(2, events);
    expect_count(SATURATED, $sformatf("after %0d more events", events));

    u_harness.write_expect(counter_address, random32(), 1'b0, $sformatf("%s clear", counter_name));
    expect_count(0, "after clear");
    cause_events(1, events);
    expect_count(saturate(events), $sformatf("after %0d events from clear", events));
  endtask

  // counters other than the one under test that the traffic must leave at zero
  task automatic check_others();
    logic [11:0] quiet [$];
    case (counter_address)
      ADDR_BURST_COUNT:    quiet = '{ADDR_ABORT_COUNT, ADDR_LOSS_COUNT, ADDR_OVERFLOW_COUNT};
      ADDR_ABORT_COUNT:    quiet = '{ADDR_BURST_COUNT, ADDR_LOSS_COUNT, ADDR_OVERFLOW_COUNT};
      ADDR_LOSS_COUNT:     quiet = '{ADDR_BURST_COUNT, ADDR_ABORT_COUNT, ADDR_OVERFLOW_COUNT};
      ADDR_DROP_COUNT:     quiet = '{ADDR_BURST_COUNT, ADDR_ABORT_COUNT, ADDR_LOSS_COUNT, ADDR_OVERFLOW_COUNT};
      default:             quiet = '{ADDR_BURST_COUNT, ADDR_ABORT_COUNT, ADDR_LOSS_COUNT, ADDR_DROP_COUNT};
    endcase
    foreach (quiet[i])
      u_harness.read_expect(quiet[i], 0, $sformatf("counter 0x%03h", quiet[i]));
  endtask

  // +counter=burst, abort, loss, drop or overflow
  initial begin
    string choice;
    if (!$value$plusargs("counter=%s", choice))
      choice = "burst";
    case (choice)
      "burst":    begin counter_name = "BURST_COUNT";    counter_address = ADDR_BURST_COUNT;    end
      "abort":    begin counter_name = "ABORT_COUNT";    counter_address = ADDR_ABORT_COUNT;    end
      "loss":     begin counter_name = "LOSS_COUNT";     counter_address = ADDR_LOSS_COUNT;     end
      "drop":     begin counter_name = "DROP_COUNT";     counter_address = ADDR_DROP_COUNT;     end
      "overflow": begin counter_name = "OVERFLOW_COUNT"; counter_address = ADDR_OVERFLOW_COUNT; end
      default:    fail($sformatf("unknown counter %s", choice));
    endcase
    counter_index = (int'(counter_address) - int'(ADDR_BURST_COUNT)) / 4;

    u_harness.setup($sformatf("counter_%s", choice));
    for (int k = 0; k < LANES; k++) begin
      u_harness.set_lane_period(k, longint'(real'(core_period_fs) / random_between(1.015, 1.025)));
      lane_skew[k] = random_range(0, 3);
    end
    u_harness.watchdog_cycles = 60000;

    // With ENABLE low nothing reads the FIFOs, so once they are full every
    // word sent is lost and counted.
    if (choice == "overflow") begin
      u_harness.start(1'b1);
      u_harness.write_expect(ADDR_CTRL, 0, 1'b0, "CTRL during core reset");
      u_harness.release_core_reset();
      u_harness.wait_cycles(200);
      send_filler(FIFO_DEPTH + 4);
      u_harness.wait_drained();
      u_harness.wait_cycles(50);
      u_harness.check_counter(ADDR_OVERFLOW_COUNT, "OVERFLOW_COUNT once the FIFOs are full", LANES * 4);
    end else begin
      u_harness.start();
      u_harness.set_preamble(16);
      u_harness.wait_searching();
      u_harness.train();
      u_harness.wait_drained();
      u_harness.wait_aligned();
    end

    if (error_count == 0)
      run_counter();
    u_harness.wait_cycles(100);
    check_others();
    u_harness.finish();
  end

endmodule
