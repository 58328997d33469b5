--- a/tb/README.rst
+++ b/tb/README.rst
@@ -242,6 +242,20 @@
 written counts the read-backs and fails on any (432 of 433 cases passed on
 that mutant, made by hand, and 433 on the patched RTL).
 
+Release 1.3 sends the configuration under a marked index (3) while
+``DROP_MARK`` holds a value other than 1, and the core loads it only where the
+index agrees with its own mark. ``tests/run_config_link.sh`` measures the
+window that this closes: the core cycles in which ``cfg_loaded`` is 1 with a
+``cfg_drop_mark`` other than the value that ``DROP_MARK`` returns when next
+read, counting a written mark from the cycle the core serves its command. It
+sweeps a 0.4 ns core reset pulse over 0 to 19.75 ns after the request at four
+core clock phases (the held command), a pulse on an idle link, and an APB
+reset 0 to 59.25 ns after the service of the mark's command while the core is
+unloaded, each at marks 1, 3 and 5 (1713 cases). Every count must be zero.
+``LINK_EXPECT=open`` asks instead for the window of release 1.2: held-command
+and APB-reset counts above zero at marks 3 and 5, all others zero. Run on the
+release 1.2 RTL with ``LINK_SOURCES``, the default run fails, as it must.
+
 What the runs cannot see
 ------------------------
 
--- a/tb/config_link_tb.sv
+++ b/tb/config_link_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [11:0] ADDR_PREAMBLE_LEN = 12'h008;
   localparam logic [11:0] ADDR_DROP_MARK = 12'h034;
   localparam logic [3:0] INDEX_CTRL = 4'h1;
+  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
   localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
   localparam int APB_PERIOD = 5000;
   localparam int RELEASE_DELAY = 100;
@@ -141,8 +142,17 @@
   int mark_requests = 0;
   int reload_requests = 0;
   int readback_requests = 0;
+  int plain_configs = 0;
+  int marked_configs = 0;
   logic request_prev = 1'b0;
 
+  // Release 1.3 sends the configuration under a marked index while DROP_MARK
+  // is not at its default. Both indices are taken as the CTRL command, so the
+  // bench runs alike on an RTL that sends the plain index only.
+  function automatic bit is_config(logic [3:0] index);
+    return index == INDEX_CTRL || index == INDEX_CTRL_MARKED;
+  endfunction
+
   always @(negedge apb_clk) begin
     request_t request;
     if (dut.link_req === 1'b1 && request_prev !== 1'b1) begin
@@ -152,11 +162,15 @@
       requests.push_back(request);
       if (dut.link_write && dut.link_index == INDEX_DROP_MARK)
         mark_requests++;
+      if (dut.link_write && dut.link_index == INDEX_CTRL)
+        plain_configs++;
+      if (dut.link_write && dut.link_index == INDEX_CTRL_MARKED)
+        marked_configs++;
 
       // split CTRL reads into reloads and read-backs of the core's mark
       // A reload is issued while reloaded is still low and it rises only on
       // the answer, so reloaded at this edge tells the two apart.
-      if (!dut.link_write && dut.link_index == INDEX_CTRL) begin
+      if (!dut.link_write && is_config(dut.link_index)) begin
         if (dut.reloaded)
           readback_requests++;
         else
@@ -168,20 +182,97 @@
     request_prev = dut.link_req;
   end
 
-  // watch the core copy while loaded
-  bit watch_loaded = 1'b0;
-  logic [DROP_MARK_BITS-1:0] watch_mark;
+  // count core cycles loaded with a mark other than DROP_MARK
+  // The core's mark is compared with the value that the next read of
+  // DROP_MARK returns. A written mark counts only from the service of its own command,
+  // and until then the value before the write is expected. While the APB
+  // reset is asserted or the reload has not ended, the register cannot be
+  // read, so those cycles are kept and judged against the value that it
+  // holds once it can be read.
+  typedef struct {
+    realtime                   time_ps;
+    logic                      loaded;
+    logic [DROP_MARK_BITS-1:0] mark;
+  } sample_t;
+
+  logic [DROP_MARK_BITS-1:0] mark_before_write;
+  logic [DROP_MARK_BITS-1:0] mark_written;
+  bit write_pending = 1'b0;
+  sample_t held_samples [$];
   int loaded_misses = 0;
   int loaded_rises_missed = 0;
   logic loaded_prev = 1'b0;
+  bit miss_prev = 1'b0;
 
-  always @(negedge core_clk) begin
-    if (watch_loaded && cfg_loaded === 1'b1 && cfg_drop_mark !== watch_mark) begin
+  function automatic void score(sample_t sample, logic [DROP_MARK_BITS-1:0] expected);
+    bit miss;
+    miss = sample.loaded === 1'b1 && sample.mark !== expected;
+    if (miss) begin
       loaded_misses++;
       if (loaded_prev !== 1'b1)
         loaded_rises_missed++;
+      if (!miss_prev)
+        $display("[%0.3f ns] core loaded with mark %0d while DROP_MARK reads %0d", sample.time_ps / 1000.0,
+                 sample.mark, expected);
+    end else if (miss_prev) begin
+      $display("[%0.3f ns] core mark agrees again, %0d core cycles loaded with another mark so far",
+               sample.time_ps / 1000.0, loaded_misses);
+    end
+    miss_prev = miss;
+    loaded_prev = sample.loaded;
+  endfunction
+
+  function automatic void score_held_samples();
+    while (held_samples.size() > 0)
+      score(held_samples.pop_front(), dut.drop_mark);
+  endfunction
+
+  always @(negedge core_clk) begin
+    sample_t sample;
+    bit readable;
+
+    sample.time_ps = $realtime;
+    sample.loaded = cfg_loaded;
+    sample.mark = cfg_drop_mark;
+    readable = apb_rst_n === 1'b1 && dut.reloaded === 1'b1;
+    if (apb_rst_n !== 1'b1)
+      write_pending = 1'b0;
+
+    if (readable)
+      score_held_samples();
+    if (write_pending)
+      score(sample, mark_before_write);
+    else if (readable)
+      score(sample, dut.drop_mark);
+    else
+      held_samples.push_back(sample);
+  end
+
+  // note the commands that the core serves
+  // link_ack rises exactly at a service, and the command it served is the
+  // one sampled at the core clock's falling edge before it.
+  logic                      served_write;
+  logic [3:0]                served_index;
+  logic [7:0]                served_data;
+  int mark_services = 0;
+  int config_services = 0;
+
+  always @(negedge core_clk) begin
+    served_write = dut.u_core_if.command_write;
+    served_index = dut.u_core_if.command_index;
+    served_data = dut.u_core_if.command_data;
+  end
+
+  always @(posedge dut.u_core_if.link_ack) begin
+    if (served_write === 1'b1 && served_index == INDEX_DROP_MARK) begin
+      mark_services++;
+      if (write_pending && served_data[DROP_MARK_BITS-1:0] == mark_written)
+        write_pending = 1'b0;
+      note($sformatf("core serves the mark command, mark %0d", served_data[DROP_MARK_BITS-1:0]));
+    end else if (served_write === 1'b1 && is_config(served_index)) begin
+      config_services++;
+      note($sformatf("core serves the configuration command, index 0x%h", served_index));
     end
-    loaded_prev = cfg_loaded;
   end
 
   // measure how long the core copy is unloaded and whether the APB side sees it
@@ -238,9 +329,19 @@
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     logic error;
+
+    // hold the new mark back until its command is served
+    if (address == ADDR_DROP_MARK) begin
+      mark_before_write = dut.drop_mark;
+      mark_written = data[DROP_MARK_BITS-1:0];
+      write_pending = 1'b1;
+    end
+
     apb_access(1'b1, address, data, unused, error);
-    if (error !== 1'b0)
+    if (error !== 1'b0) begin
       fail($sformatf("write 0x%08h to 0x%03h: pslverr", data, address));
+      write_pending = 1'b0;
+    end
   endtask
 
   task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
@@ -327,7 +428,7 @@
   endtask
 
   // describe a short pulse for the result line
-  string pulse_figure = "";
+  string case_figure = "";
 
   function automatic string describe_pulse();
     string seen = apb_saw_unloaded > 0 ? "seen" : "not seen";
@@ -358,11 +459,10 @@
     if (cfg_enable !== control[0])
       fail($sformatf("%s: CTRL reads %0d, the core uses %0d", name, control, cfg_enable));
 
-    commands = $sformatf(", mark commands %0d, reloads %0d, read-backs %0d", mark_requests, reload_requests,
-                         readback_requests);
-    $display("FIGURE DROP_MARK %0d, core %0d, loaded %b, PREAMBLE_LEN %0d/%0d%s%s%s", mark, cfg_drop_mark, cfg_loaded,
-             length, cfg_preamble_len, commands,
-             watch_loaded ? $sformatf(", loaded with another mark %0d core cycles", loaded_misses) : "", pulse_figure);
+    commands = $sformatf(", mark commands %0d, CTRL commands %0d plain and %0d marked, reloads %0d, read-backs %0d",
+                         mark_requests, plain_configs, marked_configs, reload_requests, readback_requests);
+    $display("FIGURE DROP_MARK %0d, core %0d, loaded %b, PREAMBLE_LEN %0d/%0d%s%s", mark, cfg_drop_mark, cfg_loaded,
+             length, cfg_preamble_len, commands, case_figure);
   endtask
 
   // a block whose mark is never written
@@ -404,8 +504,6 @@
     repeat (40)
       @(posedge core_clk);
 
-    watch_mark = 3'd3;
-    watch_loaded = 1'b1;
     first = requests.size();
     apb_write(ADDR_DROP_MARK, 3);
 
@@ -420,27 +518,24 @@
     if (requests.size() < first + 2)
       fail($sformatf("mark_in_reset: %0d commands after the reset, 2 expected", requests.size() - first));
     else if (!(requests[first].write && requests[first].index == INDEX_DROP_MARK && requests[first].data == 8'd3
-               && requests[first + 1].write && requests[first + 1].index == INDEX_CTRL))
+               && requests[first + 1].write && is_config(requests[first + 1].index)))
       fail($sformatf("mark_in_reset: commands 0x%h then 0x%h after the reset, the mark then CTRL expected",
                      requests[first].index, requests[first + 1].index));
 
     check_end("mark_in_reset", 3);
-    if (loaded_misses != 0)
-      fail($sformatf("mark_in_reset: loaded with a mark other than 3 for %0d core cycles", loaded_misses));
   endtask
 
   // a short core reset while the configuration command is held
-  task automatic run_pulse_held(input int offset);
+  task automatic run_pulse_held(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
     int first;
     int readbacks_before;
     realtime start;
     string held = "not seen";
 
     power_up();
-    load_mark(3'd5);
+    load_mark(drop_mark);
     first = requests.size();
     readbacks_before = readback_requests;
-    watch_mark = 3'd5;
 
     fork
       apb_write(ADDR_PREAMBLE_LEN, 48);
@@ -448,7 +543,6 @@
         @(posedge dut.link_req);
         start = $realtime;
         #(offset);
-        watch_loaded = 1'b1;
         unloaded_longest = 0;
         apb_saw_unloaded = 0;
         pulse_core_pin(SHORT_PULSE);
@@ -460,16 +554,19 @@
     join
 
     wait_quiet("pulse_held");
-    pulse_figure = {$sformatf(", request %s", held), describe_pulse()};
-    check_end("pulse_held", 5);
-    if (requests.size() <= first || !(requests[first].write && requests[first].index == INDEX_CTRL))
+    case_figure = {$sformatf(", request %s", held), describe_pulse()};
+    check_end("pulse_held", drop_mark);
+    if (requests.size() <= first || !(requests[first].write && is_config(requests[first].index)))
       fail("pulse_held: the PREAMBLE_LEN write sent no configuration command first");
-    if (readback_requests == readbacks_before)
+
+    // expect a read-back of the core's mark at marks other than 1
+    if (drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT) && readback_requests == readbacks_before)
       fail("pulse_held: no read-back of the core's mark after the configuration command");
   endtask
 
   // an APB reset between the mark's command and the configuration command
   task automatic run_apb_reset(input int offset);
+    int configs;
     realtime served;
 
     power_up();
@@ -481,7 +578,12 @@
         wait (cfg_drop_mark == 3'd1);
         wait (cfg_drop_mark == 3'd5);
         served = $realtime;
+        configs = config_services;
         #(offset);
+        if (config_services == configs)
+          case_figure = ", APB reset ahead of the configuration";
+        else
+          case_figure = ", APB reset after the configuration";
         note($sformatf("APB reset %0.3f ns after the mark's command is served, core copy loaded %b",
                        ($realtime - served) / 1000.0, cfg_loaded));
         reset_apb(3);
@@ -491,12 +593,51 @@
     check_end("apb_reset", -1);
   endtask
 
+  // an APB reset while the core holds the mark unloaded
+  // The mark is written during a long core reset, so its command is sent
+  // ahead of the configuration after the release at every mark, 1 included.
+  task automatic run_apb_reset_unloaded(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
+    int services;
+    int configs;
+    realtime served;
+
+    power_up();
+    load_mark(drop_mark);
+
+    core_reset_n = 1'b0;
+    repeat (40)
+      @(posedge core_clk);
+    apb_write(ADDR_DROP_MARK, 32'(drop_mark));
+    repeat (40)
+      @(posedge core_clk);
+    services = mark_services;
+
+    fork
+      release_core_reset();
+      begin
+        wait (mark_services > services);
+        served = $realtime;
+        configs = config_services;
+        #(offset);
+        if (config_services == configs)
+          case_figure = ", APB reset ahead of the configuration";
+        else
+          case_figure = ", APB reset after the configuration";
+        note($sformatf("APB reset %0.3f ns after the mark's command is served, core loaded %b%s",
+                       ($realtime - served) / 1000.0, cfg_loaded, case_figure));
+        reset_apb(3);
+      end
+    join
+
+    check_end("apb_reset_unloaded", -1);
+    if (dut.drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT) && dut.drop_mark != drop_mark)
+      fail($sformatf("apb_reset_unloaded: DROP_MARK reads %0d, 1 or %0d expected", dut.drop_mark, drop_mark));
+  endtask
+
   // a short core reset while the link is idle
-  task automatic run_pulse_idle(input int offset);
+  task automatic run_pulse_idle(input int offset, input logic [DROP_MARK_BITS-1:0] drop_mark);
     power_up();
-    load_mark(3'd5);
-    watch_mark = 3'd5;
-    watch_loaded = 1'b1;
+    load_mark(drop_mark);
 
     @(posedge apb_clk);
     #(offset);
@@ -505,43 +646,65 @@
     pulse_core_pin(SHORT_PULSE);
 
     wait_quiet("pulse_idle");
-    pulse_figure = describe_pulse();
-    check_end("pulse_idle", 5);
-    if (loaded_misses != 0)
-      fail($sformatf("pulse_idle: loaded with a mark other than 5 for %0d core cycles (%0d rises)", loaded_misses,
-                     loaded_rises_missed));
+    case_figure = describe_pulse();
+    check_end("pulse_idle", drop_mark);
   endtask
 
-  // +case=plain, mark_in_reset, pulse_held, apb_reset or pulse_idle, +offset_ps=N, +phase_ps=N, +period_ns=T
+  // +case=NAME, +mark=M, +offset_ps=N, +phase_ps=N, +period_ns=T, +expect=closed or open
+  // With +expect=open, the window that release 1.2 leaves open is allowed in
+  // pulse_held and the APB reset cases at a mark other than 1. Everywhere
+  // else every core cycle loaded with another mark fails the run.
   initial begin
     string name;
+    string expect_window;
     int offset;
     int phase;
+    int mark;
     real period_ns;
+    bit window_allowed;
 
     offset = 0;
     phase = 0;
+    mark = 5;
 
     if (!$value$plusargs("case=%s", name))
       name = "plain";
+    if (!$value$plusargs("expect=%s", expect_window))
+      expect_window = "closed";
     void'($value$plusargs("offset_ps=%d", offset));
+    void'($value$plusargs("mark=%d", mark));
     if ($value$plusargs("period_ns=%f", period_ns))
       core_period = period_ns * 1000.0;
     void'($value$plusargs("phase_ps=%d", phase));
     core_phase = phase;
     core_clock_set = 1'b1;
-    note($sformatf("case %s, offset %0d ps, core period %0.1f ps, core phase %0d ps, APB period %0d ps", name,
-                   offset, core_period, phase, APB_PERIOD));
+    note($sformatf("case %s, DROP_MARK %0d, offset %0d ps, core period %0.1f ps, core phase %0d ps, APB period %0d ps",
+                   name, mark, offset, core_period, phase, APB_PERIOD));
+
+    if (mark < DROP_MARK_MIN || mark > DROP_MARK_MAX)
+      fail($sformatf("DROP_MARK %0d is not a legal mark", mark));
+    if (expect_window != "closed" && expect_window != "open")
+      fail($sformatf("+expect=%s, closed or open expected", expect_window));
 
     case (name)
-      "plain":         run_plain();
-      "mark_in_reset": run_mark_in_reset();
-      "pulse_held":    run_pulse_held(offset);
-      "apb_reset":     run_apb_reset(offset);
-      "pulse_idle":    run_pulse_idle(offset);
-      default:         fail($sformatf("unknown case %s", name));
+      "plain":              run_plain();
+      "mark_in_reset":      run_mark_in_reset();
+      "pulse_held":         run_pulse_held(offset, DROP_MARK_BITS'(mark));
+      "apb_reset":          run_apb_reset(offset);
+      "apb_reset_unloaded": run_apb_reset_unloaded(offset, DROP_MARK_BITS'(mark));
+      "pulse_idle":         run_pulse_idle(offset, DROP_MARK_BITS'(mark));
+      default:              fail($sformatf("unknown case %s", name));
     endcase
 
+    // judge the cycles loaded with another mark
+    score_held_samples();
+    $display("FIGURE %s, loaded with another mark %0d core cycles (%0d rises of cfg_loaded)", name, loaded_misses,
+             loaded_rises_missed);
+    window_allowed = expect_window == "open" && mark != DROP_MARK_DEFAULT
+                     && (name == "pulse_held" || name == "apb_reset" || name == "apb_reset_unloaded");
+    if (loaded_misses != 0 && !window_allowed)
+      fail($sformatf("%s: loaded with a mark other than DROP_MARK for %0d core cycles", name, loaded_misses));
+
     if (error_count == 0)
       $display("BENCH PASS");
     else
--- a/tests/run_config_link.sh
+++ b/tests/run_config_link.sh
@@ -11,10 +11,20 @@
 # Build with four jobs at most, to leave room for other runs on the machine
 nproc() { echo 4; }
 
+# LINK_EXPECT=closed, the default, fails on any core cycle loaded with a
+# mark other than DROP_MARK. LINK_EXPECT=open expects the window that
+# release 1.2 leaves, so the held-command and APB reset families must count
+# cycles at marks 3 and 5, and every other family and mark must count none.
+expect=${LINK_EXPECT:-closed}
+if [ "$expect" != closed ] && [ "$expect" != open ]; then
+  echo "FAIL: LINK_EXPECT is $expect, closed or open expected"
+  exit 1
+fi
+
 # Take the RTL and cell models from LINK_SOURCES when set, to run the bench
 # against another copy of the sources.
 sources=$(cd "${LINK_SOURCES:-$root}" && pwd)
-echo "config_link: RTL from $sources/rtl"
+echo "config_link: RTL from $sources/rtl, window expected $expect"
 {
   for name in rtl/bcr_pkg.sv rtl/bcr_sync.sv rtl/bcr_reset_sync.sv rtl/apb_core_if.sv rtl/apb_regs.sv \
               tb/cells/INVx1_ASAP7_75t_R.sv tb/cells/AO22x1_ASAP7_75t_R.sv; do
@@ -24,45 +34,104 @@
 } > "$out/files.f"
 verilator_build config_link_tb "$out/files.f" "$out/verilator"
 
-# run one case at a pulse or reset offset and a core clock phase
+# totals per family and mark
+declare -A cycles cases covered
+marks="1 3 5"
+
+# run one case of a family at a mark, a pulse or reset offset and a core
+# clock phase, and add its cycles loaded with another mark to the family's
 run_case() {
-  local name=$1
-  local offset=$2
-  local phase=${3:-0}
-  run_verilator "$name $offset ps, phase $phase" "$out/verilator/config_link_tb" \
-    "$out/logs/${name}_${offset}_$phase.log" "+case=$name" "+offset_ps=$offset" "+phase_ps=$phase" "$period"
+  local family=$1
+  local name=$2
+  local mark=$3
+  local offset=$4
+  local phase=${5:-0}
+  local log="$out/logs/${name}_${mark}_${offset}_$phase.log"
+  local count
+  run_verilator "$name mark $mark, $offset ps, phase $phase" "$out/verilator/config_link_tb" "$log" \
+    "+case=$name" "+mark=$mark" "+offset_ps=$offset" "+phase_ps=$phase" "+expect=$expect" "$period"
+  count=$(sed -n 's/^FIGURE .*loaded with another mark \([0-9]*\) core cycles.*/\1/p' "$log" | tail -1)
+  cycles[$family $mark]=$(( ${cycles[$family $mark]:-0} + ${count:-0} ))
+  cases[$family $mark]=$(( ${cases[$family $mark]:-0} + 1 ))
+  if grep -q "^FIGURE .*\(request held\|APB reset ahead\)" "$log"; then
+    covered[$family $mark]=$(( ${covered[$family $mark]:-0} + 1 ))
+  fi
 }
 
 echo "config_link: DROP_MARK never written, no mark command and no CTRL read but the reload, through writes and resets of both domains"
-run_case plain 0
+run_case plain plain 1 0
 
 echo "config_link: DROP_MARK = 3 written during a long core reset, sent after it, mark before CTRL"
-run_case mark_in_reset 0
+run_case mark_in_reset mark_in_reset 3 0
 
 # The clock periods are close to a ratio of 45 to 8, so the core edges keep
 # nearly the same place against the APB edges through a run. The sweep of the
 # held command is repeated at four core clock phases to move the reset
 # against both clocks.
-echo "config_link: 0.4 ns core reset pulse while the configuration command is held, 0 to 19.75 ns after the request, mark read back"
-for phase in 0 222 444 666; do
-  for offset in $(seq 0 250 19750); do
-    run_case pulse_held "$offset" "$phase"
+for mark in $marks; do
+  echo "config_link: DROP_MARK = $mark, 0.4 ns core reset pulse while the configuration command is held, 0 to 19.75 ns after the request"
+  for phase in 0 222 444 666; do
+    for offset in $(seq 0 250 19750); do
+      run_case held pulse_held "$mark" "$offset" "$phase"
+    done
   done
 done
 
-echo "config_link: APB reset 0 to 60 ns after the mark's command is served, following a core reset"
+echo "config_link: DROP_MARK = 5, APB reset 0 to 60 ns after the mark's command is served, following a core reset"
 for offset in $(seq 0 2000 60000); do
-  run_case apb_reset "$offset"
+  run_case apb_reset apb_reset 5 "$offset"
+done
+
+# The configuration command is served 40 ns after the mark's command, so
+# about two thirds of these APB resets land ahead of it.
+for mark in $marks; do
+  echo "config_link: DROP_MARK = $mark written during a long core reset, APB reset 0 to 59.25 ns after the mark's command is served"
+  for phase in 0 444; do
+    for offset in $(seq 0 750 59250); do
+      run_case apb_reset apb_reset_unloaded "$mark" "$offset" "$phase"
+    done
+  done
 done
 
-echo "config_link: 0.4 ns core reset pulse on an idle link, 0 to 9.875 ns after an APB edge"
-for offset in $(seq 0 125 9875); do
-  run_case pulse_idle "$offset"
+for mark in $marks; do
+  echo "config_link: DROP_MARK = $mark, 0.4 ns core reset pulse on an idle link, 0 to 9.875 ns after an APB edge"
+  for offset in $(seq 0 125 9875); do
+    run_case idle pulse_idle "$mark" "$offset"
+  done
+done
+
+# report the totals and judge them against the expected window
+echo "config_link: core cycles loaded with a mark other than DROP_MARK"
+for family in plain mark_in_reset held apb_reset idle; do
+  for mark in $marks; do
+    key="$family $mark"
+    [ -n "${cases[$key]:-}" ] || continue
+    case $family in
+      held) extra=", ${covered[$key]:-0} with the request held at the core reset" ;;
+      apb_reset) extra=", ${covered[$key]:-0} with the APB reset ahead of the configuration" ;;
+      *) extra="" ;;
+    esac
+    echo "config_link: $family mark $mark: ${cycles[$key]} cycles loaded with another mark in ${cases[$key]} cases$extra"
+
+    window=no
+    if [ "$expect" = open ] && [ "$mark" != 1 ] && { [ "$family" = held ] || [ "$family" = apb_reset ]; }; then
+      window=yes
+    fi
+    if [ "$window" = no ] && [ "${cycles[$key]}" -ne 0 ]; then
+      echo "FAIL: config_link: $family mark $mark loaded with another mark, none expected"
+      status=1
+    elif [ "$window" = yes ] && [ "${cycles[$key]}" -eq 0 ]; then
+      echo "FAIL: config_link: $family mark $mark never loaded with another mark, the window of release 1.2 expected"
+      status=1
+    fi
+  done
 done
 
 echo "config_link: $((passed + failed)) cases"
 if [ "$status" -eq 0 ]; then
   echo "PASS: config_link"
+elif [ "$failed" -eq 0 ]; then
+  echo "FAIL: config_link, every case passed but the totals do not match LINK_EXPECT=$expect"
 else
   echo "FAIL: config_link, $failed of $((passed + failed)) cases"
 fi
