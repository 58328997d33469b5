// Configuration link testbench

module config_link_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import bcr_pkg::*;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PREAMBLE_LEN = 12'h008;
  localparam logic [11:0] ADDR_DROP_MARK = 12'h034;
  localparam logic [3:0] INDEX_CTRL = 4'h1;
  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
  localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
  localparam int APB_PERIOD = 5000;
  localparam int RELEASE_DELAY = 100;
  localparam int SHORT_PULSE = 400;
  localparam int QUIET_CYCLES = 40;
  localparam int TIMEOUT_CYCLES = 2000;

  logic                      apb_clk;
  logic                      apb_rst_n;
  logic                      apb_psel;
  logic                      apb_penable;
  logic                      apb_pwrite;
  logic [11:0]               apb_paddr;
  logic [31:0]               apb_pwdata;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      core_clk;
  logic                      core_rst_n;
  logic                      cfg_enable;
  logic [6:0]                cfg_preamble_len;
  logic [DROP_MARK_BITS-1:0] cfg_drop_mark;
  logic                      cfg_loaded;

  apb_regs dut (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_enable(cfg_enable),
    .cfg_preamble_len(cfg_preamble_len),
    .cfg_drop_mark(cfg_drop_mark),
    .cfg_loaded(cfg_loaded),
    .evt_burst(1'b0),
    .evt_abort(1'b0),
    .evt_loss(1'b0),
    .evt_drop(1'b0),
    .evt_overflow(3'd0),
    .sts_aligned(1'b0),
    .sts_lanes_ready('0),
    .sts_searching(1'b0),
    .sts_delta('0)
  );

  // clocks
  // The core edges are placed from their index, so the 0.8889 ns period
  // keeps its mean exactly at a 1 ps resolution.
  realtime core_period = 888.9;
  realtime core_phase = 0;
  bit core_clock_set = 1'b0;

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    longint edges;
    edges = 0;
    core_clk = 1'b0;
    wait (core_clock_set);
    forever begin
      edges++;
      #(core_phase + edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // core reset
  // A long reset is driven straight onto core_rst_n with a synchronous
  // release. A short pulse goes in at the pin of a reset synchronizer and
  // through the three stages that the top places behind it, so it reaches
  // apb_regs as the top would pass it.
  logic core_reset_n;
  logic core_pin_n;
  logic core_sync_rst_n;
  logic core_stage_rst_n;
  logic top_stage_rst_n;
  logic top_core_rst_n;

  bcr_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_pin_n),
    .test_mode(1'b0),
    .rst_n_out(core_sync_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_stage_rst_n <= core_sync_rst_n;
    top_stage_rst_n <= core_stage_rst_n;
    top_core_rst_n <= top_stage_rst_n;
  end

  assign core_rst_n = core_reset_n & top_core_rst_n;

  // errors
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR [%0.3f ns] %s", $realtime / 1000.0, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime / 1000.0, message);
  endfunction

  function automatic string direction(logic write);
    return write ? "write" : "read";
  endfunction

  // log the link's requests
  typedef struct {
    logic        write;
    logic [3:0]  index;
    logic [7:0]  data;
  } request_t;

  request_t requests [$];
  int mark_requests = 0;
  int reload_requests = 0;
  int readback_requests = 0;
  int plain_configs = 0;
  int marked_configs = 0;
  logic request_prev = 1'b0;

  // Release 1.3 sends the configuration under a marked index while DROP_MARK
  // is not at its default. Both indices are taken as the CTRL command, so the
  // bench runs alike on an RTL that sends the plain index only.
  function automatic bit is_config(logic [3:0] index);
    return index == INDEX_CTRL || index == INDEX_CTRL_MARKED;
  endfunction

  always @(negedge apb_clk) begin
    request_t request;
    if (dut.link_req === 1'b1 && request_prev !== 1'b1) begin
      request.write = dut.link_write;
      request.index = dut.link_index;
      request.data = dut.link_data;
      requests.push_back(request);
      if (dut.link_write && dut.link_index == INDEX_DROP_MARK)
        mark_requests++;
      if (dut.link_write && dut.link_index == INDEX_CTRL)
        plain_configs++;
      if (dut.link_write && dut.link_index == INDEX_CTRL_MARKED)
        marked_configs++;

      // split CTRL reads into reloads and read-backs of the core's mark
      // A reload is issued while reloaded is still low and it rises only on
      // the answer, so reloaded at this edge tells the two apart.
      if (!dut.link_write && is_config(dut.link_index)) begin
        if (dut.reloaded)
          readback_requests++;
        else
          reload_requests++;
      end
      note($sformatf("link request %s index 0x%h data 0x%02h", direction(dut.link_write),
                     dut.link_index, dut.link_data));
    end
    request_prev = dut.link_req;
  end

  // count core cycles loaded with a mark other than DROP_MARK
  // The core's mark is compared with the value that the next read of
  // DROP_MARK returns. A written mark counts only from the service of its own command,
  // and until then the value before the write is expected. While the APB
  // reset is asserted or the reload has not ended, the register cannot be
  // read, so those cycles are kept and judged against the value that it
  // holds once it can be read.
  typedef struct {
    realtime                   time_ps;
    logic                      loaded;
    logic [DROP_MARK_BITS-1:0] mark;
  } sample_t;

  logic [DROP_MARK_BITS-1:0] mark_before_write;
  logic [DROP_MARK_BITS-1:0] mark_written;
  bit write_pending = 1'b0;
  sample_t held_samples [$];
  int loaded_misses = 0;
  int loaded_rises_missed = 0;
  logic loaded_prev = 1'b0;
  bit miss_prev = 1'b0;

  function automatic void score(sample_t sample, logic [DROP_MARK_BITS-1:0] expected);
    bit miss;
    miss = sample.loaded === 1'b1 && sample.mark !== expected;
    if (miss) begin
      loaded_misses++;
      if (loaded_prev !== 1'b1)
        loaded_rises_missed++;
      if (!miss_prev)
        $display("[%0.3f ns] core loaded with mark %0d while DROP_MARK reads %0d", sample.time_ps / 1000.0,
                 sample.mark, expected);
    end else if (miss_prev) begin
      $display("[%0.3f ns] core mark agrees again, %0d core cycles loaded with another mark so far",
               sample.time_ps / 1000.0, loaded_misses);
    end
    miss_prev = miss;
    loaded_prev = sample.loaded;
  endfunction

  function automatic void score_held_samples();
    while (held_samples.size() > 0)
      score(held_samples.pop_front(), dut.drop_mark);
  endfunction

  always @(negedge core_clk) begin
    sample_t sample;
    bit readable;

    sample.time_ps = $realtime;
    sample.loaded = cfg_loaded;
    sample.mark = cfg_drop_mark;
    readable = apb_rst_n === 1'b1 && dut.reloaded === 1'b1;
    if (apb_rst_n !== 1'b1)
      write_pending = 1'b0;

    if (readable)
      score_held_samples();
    if (write_pending)
      score(sample, mark_before_write);
    else if (readable)
      score(sample, dut.drop_mark);
    else
      held_samples.push_back(sample);
  end

  // note the commands that the core serves
  // link_ack rises exactly at a service, and the command it served is the
  // one sampled at the core clock's falling edge before it.
  logic                      served_write;
  logic [3:0]                served_index;
  logic [7:0]                served_data;
  int mark_services = 0;
  int config_services = 0;

  always @(negedge core_clk) begin
    served_write = dut.u_core_if.command_write;
    served_index = dut.u_core_if.command_index;
    served_data = dut.u_core_if.command_data;
  end

  always @(posedge dut.u_core_if.link_ack) begin
    if (served_write === 1'b1 && served_index == INDEX_DROP_MARK) begin
      mark_services++;
      if (write_pending && served_data[DROP_MARK_BITS-1:0] == mark_written)
        write_pending = 1'b0;
      note($sformatf("core serves the mark command, mark %0d", served_data[DROP_MARK_BITS-1:0]));
    end else if (served_write === 1'b1 && is_config(served_index)) begin
      config_services++;
      note($sformatf("core serves the configuration command, index 0x%h", served_index));
    end
  end

  // measure how long the core copy is unloaded and whether the APB side sees it
  realtime unloaded_since = 0;
  realtime unloaded_longest = 0;
  int apb_saw_unloaded = 0;

  always @(cfg_loaded) begin
    if (cfg_loaded === 1'b0)
      unloaded_since = $realtime;
    else if (cfg_loaded === 1'b1 && unloaded_since > 0 && $realtime - unloaded_since > unloaded_longest)
      unloaded_longest = $realtime - unloaded_since;
  end

  always @(negedge dut.core_loaded)
    if (apb_rst_n === 1'b1)
      apb_saw_unloaded++;

  // APB master
  // Signals change at the falling edge and are sampled at the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;

    @(negedge apb_clk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s 0x%03h: no pready after %0d cycles", direction(write), address, waits));
        break;
      end
    end
    if (waits == 0)
      fail($sformatf("APB %s 0x%03h completed without a wait state", direction(write), address));
    rdata = apb_prdata;
    error = apb_pslverr;

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;

    // hold the new mark back until its command is served
    if (address == ADDR_DROP_MARK) begin
      mark_before_write = dut.drop_mark;
      mark_written = data[DROP_MARK_BITS-1:0];
      write_pending = 1'b1;
    end

    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write 0x%08h to 0x%03h: pslverr", data, address));
      write_pending = 1'b0;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: pslverr", address));
  endtask

  // resets
  task automatic pulse_core_pin(input int width);
    core_pin_n = 1'b0;
    #(width);
    core_pin_n = 1'b1;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(RELEASE_DELAY);
    core_reset_n = 1'b1;
  endtask

  task automatic reset_core(input int cycles);
    core_reset_n = 1'b0;
    repeat (cycles)
      @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic reset_apb(input int cycles);
    apb_rst_n = 1'b0;
    repeat (cycles)
      @(posedge apb_clk);
    #(RELEASE_DELAY);
    apb_rst_n = 1'b1;
  endtask

  // wait for the link to go quiet
  // Quiet means no request, no acknowledge and a drained link for
  // QUIET_CYCLES APB cycles in a row, with the APB copy reloaded.
  task automatic wait_quiet(input string step);
    int quiet = 0;
    int cycles = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
      if (apb_rst_n && core_rst_n && dut.reloaded && dut.link_free && !dut.link_req && !dut.u_core_if.link_ack)
        quiet++;
      else
        quiet = 0;
      if (cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: the link is not quiet after %0d APB cycles", step, cycles));
        break;
      end
    end
  endtask

  // bring both domains up with the default configuration
  task automatic power_up();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_rst_n = 1'b0;
    core_reset_n = 1'b0;
    core_pin_n = 1'b1;

    #(20000);
    release_core_reset();
    @(posedge apb_clk);
    #(RELEASE_DELAY);
    apb_rst_n = 1'b1;
    wait_quiet("power-up");
    if (cfg_loaded !== 1'b1)
      fail("power-up: the core copy is not loaded");
  endtask

  task automatic load_mark(input logic [DROP_MARK_BITS-1:0] mark);
    apb_write(ADDR_DROP_MARK, 32'(mark));
    wait_quiet("DROP_MARK write");
    if (cfg_drop_mark !== mark || cfg_loaded !== 1'b1)
      fail($sformatf("DROP_MARK %0d written, core copy %0d, loaded %b", mark, cfg_drop_mark, cfg_loaded));
  endtask

  // describe a short pulse for the result line
  string case_figure = "";

  function automatic string describe_pulse();
    string seen = apb_saw_unloaded > 0 ? "seen" : "not seen";
    return $sformatf(", cfg_loaded low %0.3f ns, %s on the APB side", unloaded_longest / 1000.0, seen);
  endfunction

  // compare both copies once the link is quiet
  // Pass -1 as the expected mark where either value is a correct outcome.
  task automatic check_end(input string name, input int expected_mark);
    logic [31:0] mark;
    logic [31:0] length;
    logic [31:0] control;
    string commands;

    wait_quiet(name);
    apb_read(ADDR_DROP_MARK, mark);
    apb_read(ADDR_PREAMBLE_LEN, length);
    apb_read(ADDR_CTRL, control);

    if (cfg_loaded !== 1'b1)
      fail($sformatf("%s: core copy not loaded", name));
    if (cfg_drop_mark !== mark[DROP_MARK_BITS-1:0])
      fail($sformatf("%s: DROP_MARK reads %0d, the core uses %0d", name, mark, cfg_drop_mark));
    if (expected_mark >= 0 && mark != 32'(expected_mark))
      fail($sformatf("%s: DROP_MARK reads %0d, expected %0d", name, mark, expected_mark));
    if (cfg_preamble_len !== length[6:0])
      fail($sformatf("%s: PREAMBLE_LEN reads %0d, the core uses %0d", name, length, cfg_preamble_len));
    if (cfg_enable !== control[0])
      fail($sformatf("%s: CTRL reads %0d, the core uses %0d", name, control, cfg_enable));

    commands = $sformatf(", mark commands %0d, CTRL commands %0d plain and %0d marked, reloads %0d, read-backs %0d",
                         mark_requests, plain_configs, marked_configs, reload_requests, readback_requests);
    $display("FIGURE DROP_MARK %0d, core %0d, loaded %b, PREAMBLE_LEN %0d/%0d%s%s", mark, cfg_drop_mark, cfg_loaded,
             length, cfg_preamble_len, commands, case_figure);
  endtask

  // a block whose mark is never written
  task automatic run_plain();
    power_up();
    apb_write(ADDR_PREAMBLE_LEN, 48);
    wait_quiet("PREAMBLE_LEN write");
    apb_write(ADDR_CTRL, 0);
    wait_quiet("CTRL write");
    apb_write(ADDR_CTRL, 1);
    wait_quiet("CTRL write");

    reset_core(12);
    wait_quiet("core reset");
    pulse_core_pin(SHORT_PULSE);
    wait_quiet("short core reset");

    // assert the APB reset between clock edges
    #(1234);
    reset_apb(3);
    wait_quiet("APB reset");

    check_end("plain", DROP_MARK_DEFAULT);
    if (mark_requests != 0)
      fail($sformatf("plain: %0d mark commands sent, none expected", mark_requests));
    if (readback_requests != 0)
      fail($sformatf("plain: %0d CTRL read-backs after the reload, none expected", readback_requests));
    if (reload_requests != 1)
      fail($sformatf("plain: %0d CTRL reloads, 1 expected after the APB reset", reload_requests));
  endtask

  // a mark written during a long core reset
  task automatic run_mark_in_reset();
    int first;
    int sent_in_reset;

    power_up();
    core_reset_n = 1'b0;
    repeat (40)
      @(posedge core_clk);

    first = requests.size();
    apb_write(ADDR_DROP_MARK, 3);

    repeat (160)
      @(posedge core_clk);
    sent_in_reset = requests.size() - first;
    if (sent_in_reset != 0)
      fail($sformatf("mark_in_reset: %0d commands sent during the core reset", sent_in_reset));
    release_core_reset();
    wait_quiet("mark_in_reset");

    if (requests.size() < first + 2)
      fail($sformatf("mark_in_reset: %0d commands after the reset, 2 expected", requests.size() - first));
    else if (!(requests[first].write && requests[first].index == INDEX_DROP_MARK && requests[first].data == 8'd3
               && requests[first + 1].write && is_config(requests[first + 1].index)))
      fail($sformatf("mark_in_reset: commands 0x%h then 0x%h after the reset, the mark then CTRL expected",
                     requests[first].index, requests[first + 1].index));

    check_end("mark_in_reset", 3);
  endtask

  // a short core reset while the configuration command is held
  task automatic run_pulse_held(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
    int first;
    int readbacks_before;
    realtime start;
    string held = "not seen";

    power_up();
    load_mark(drop_mark);
    first = requests.size();
    readbacks_before = readback_requests;

    fork
      apb_write(ADDR_PREAMBLE_LEN, 48);
      begin
        @(posedge dut.link_req);
        start = $realtime;
        #(offset);
        unloaded_longest = 0;
        apb_saw_unloaded = 0;
        pulse_core_pin(SHORT_PULSE);
        @(negedge core_rst_n);
        held = dut.link_req ? "held" : "released";
        note($sformatf("core reset reaches apb_regs %0.3f ns after the request, request %s",
                       ($realtime - start) / 1000.0, held));
      end
    join

    wait_quiet("pulse_held");
    case_figure = {$sformatf(", request %s", held), describe_pulse()};
    check_end("pulse_held", drop_mark);
    if (requests.size() <= first || !(requests[first].write && is_config(requests[first].index)))
      fail("pulse_held: the PREAMBLE_LEN write sent no configuration command first");

    // expect a read-back of the core's mark at marks other than 1
    if (drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT) && readback_requests == readbacks_before)
      fail("pulse_held: no read-back of the core's mark after the configuration command");
  endtask

  // an APB reset between the mark's command and the configuration command
  task automatic run_apb_reset(input int offset);
    int configs;
    realtime served;

    power_up();
    load_mark(3'd5);

    fork
      reset_core(10);
      begin
        wait (cfg_drop_mark == 3'd1);
        wait (cfg_drop_mark == 3'd5);
        served = $realtime;
        configs = config_services;
        #(offset);
        if (config_services == configs)
          case_figure = ", APB reset ahead of the configuration";
        else
          case_figure = ", APB reset after the configuration";
        note($sformatf("APB reset %0.3f ns after the mark's command is served, core copy loaded %b",
                       ($realtime - served) / 1000.0, cfg_loaded));
        reset_apb(3);
      end
    join

    check_end("apb_reset", -1);
  endtask

  // an APB reset while the core holds the mark unloaded
  // The mark is written during a long core reset, so its command is sent
  // ahead of the configuration after the release at every mark, 1 included.
  task automatic run_apb_reset_unloaded(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
    int services;
    int configs;
    realtime served;

    power_up();
    load_mark(drop_mark);

    core_reset_n = 1'b0;
    repeat (40)
      @(posedge core_clk);
    apb_write(ADDR_DROP_MARK, 32'(drop_mark));
    repeat (40)
      @(posedge core_clk);
    services = mark_services;

    fork
      release_core_reset();
      begin
        wait (mark_services > services);
        served = $realtime;
        configs = config_services;
        #(offset);
        if (config_services == configs)
          case_figure = ", APB reset ahead of the configuration";
        else
          case_figure = ", APB reset after the configuration";
        note($sformatf("APB reset %0.3f ns after the mark's command is served, core loaded %b%s",
                       ($realtime - served) / 1000.0, cfg_loaded, case_figure));
        reset_apb(3);
      end
    join

    check_end("apb_reset_unloaded", -1);
    if (dut.drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT) && dut.drop_mark != drop_mark)
      fail($sformatf("apb_reset_unloaded: DROP_MARK reads %0d, 1 or %0d expected", dut.drop_mark, drop_mark));
  endtask

  // a short core reset while the link is idle
  task automatic run_pulse_idle(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
    power_up();
    load_mark(drop_mark);

    @(posedge apb_clk);
    #(offset);
    unloaded_longest = 0;
    apb_saw_unloaded = 0;
    pulse_core_pin(SHORT_PULSE);

    wait_quiet("pulse_idle");
    case_figure = describe_pulse();
    check_end("pulse_idle", drop_mark);
  endtask

  // +case=NAME, +mark=M, +offset_ps=N, +phase_ps=N, +period_ns=T, +expect=closed or open
  // With +expect=open, the window that release 1.2 leaves open is allowed in
  // pulse_held and the APB reset cases at a mark other than 1. Everywhere
  // else every core cycle loaded with another mark fails the run.
  initial begin
    string name;
    string expect_window;
    int offset;
    int phase;
    int mark;
    real period_ns;
    bit window_allowed;

    offset = 0;
    phase = 0;
    mark = 5;

    if (!$value$plusargs("case=%s", name))
      name = "plain";
    if (!$value$plusargs("expect=%s", expect_window))
      expect_window = "closed";
    void'($value$plusargs("offset_ps=%d", offset));
    void'($value$plusargs("mark=%d", mark));
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = period_ns * 1000.0;
    void'($value$plusargs("phase_ps=%d", phase));
    core_phase = phase;
    core_clock_set = 1'b1;
    note($sformatf("case %s, DROP_MARK %0d, offset %0d ps, core period %0.1f ps, core phase %0d ps, APB period %0d ps",
                   name, mark, offset, core_period, phase, APB_PERIOD));

    if (mark < DROP_MARK_MIN || mark > DROP_MARK_MAX)
      fail($sformatf("DROP_MARK %0d is not a legal mark", mark));
    if (expect_window != "closed" && expect_window != "open")
      fail($sformatf("+expect=%s, closed or open expected", expect_window));

    case (name)
      "plain":              run_plain();
      "mark_in_reset":      run_mark_in_reset();
      "pulse_held":         run_pulse_held(offset, DROP_MARK_BITS'(mark));
      "apb_reset":          run_apb_reset(offset);
      "apb_reset_unloaded": run_apb_reset_unloaded(offset, DROP_MARK_BITS'(mark));
      "pulse_idle":         run_pulse_idle(offset, DROP_MARK_BITS'(mark));
      default:              fail($sformatf("unknown case %s", name));
    endcase

    // judge the cycles loaded with another mark
    score_held_samples();
    $display("FIGURE %s, loaded with another mark %0d core cycles (%0d rises of cfg_loaded)", name, loaded_misses,
             loaded_rises_missed);
    window_allowed = expect_window == "open" && mark != DROP_MARK_DEFAULT
                     && (name == "pulse_held" || name == "apb_reset" || name == "apb_reset_unloaded");
    if (loaded_misses != 0 && !window_allowed)
      fail($sformatf("%s: loaded with a mark other than DROP_MARK for %0d core cycles", name, loaded_misses));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #(200_000_000);
    fail("time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
