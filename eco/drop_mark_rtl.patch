diff --git a/rtl/apb_core_if.sv b/rtl/apb_core_if.sv
index 46743fa..d77b9c4 100644
--- a/rtl/apb_core_if.sv
+++ b/rtl/apb_core_if.sv
@@ -23,6 +23,7 @@ module apb_core_if
   // core copy of the configuration
   output logic                  cfg_enable,
   output logic [6:0]            cfg_preamble_len,
+  output logic [DROP_MARK_BITS-1:0] cfg_drop_mark,
   output logic                  cfg_loaded,
 
   // events
@@ -48,6 +49,7 @@ module apb_core_if
   localparam logic [3:0] INDEX_DROP = 4'h8;
   localparam logic [3:0] INDEX_OVERFLOW = 4'h9;
   localparam logic [3:0] INDEX_DELTA = 4'hA;
+  localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
   localparam int COUNTERS = 5;
   localparam int COMMAND_BITS = 14;
 
@@ -158,8 +160,13 @@ module apb_core_if
   end
 
   // serve one command per request
+  // A configuration command is answered with the core's mark, so that the
+  // APB side can send the mark again where a core reset cleared it.
   logic        refused;
   logic [31:0] read_data;
+  logic [31:0] write_reply;
+
+  assign write_reply = command_index == INDEX_CTRL ? {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, 8'd0} : '0;
 
   always_comb begin
     refused = ~cfg_loaded;
@@ -167,7 +174,7 @@ module apb_core_if
     case (command_index)
       INDEX_CTRL: begin
         refused = 1'b0;
-        read_data = {24'd0, cfg_preamble_len, cfg_enable};
+        read_data = {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, cfg_preamble_len, cfg_enable};
       end
       INDEX_STATUS: read_data = status_q;
       INDEX_BURST: read_data = count[0];
@@ -196,16 +203,20 @@ module apb_core_if
       link_rdata <= '0;
       cfg_enable <= 1'b1;
       cfg_preamble_len <= 7'(PREAMBLE_DEFAULT);
+      cfg_drop_mark <= DROP_MARK_BITS'(DROP_MARK_DEFAULT);
       cfg_loaded <= 1'b0;
     end else if (serve) begin
       link_ack <= 1'b1;
       link_err <= refused;
-      link_rdata <= command_write ? '0 : read_data;
+      link_rdata <= command_write ? write_reply : read_data;
       if (command_write && command_index == INDEX_CTRL) begin
         cfg_enable <= command_data[0];
         cfg_preamble_len <= command_data[7:1];
         cfg_loaded <= 1'b1;
       end
+      if (command_write && command_index == INDEX_DROP_MARK) begin
+        cfg_drop_mark <= command_data[DROP_MARK_BITS-1:0];
+      end
     end else if (!command_req) begin
       link_ack <= 1'b0;
     end
diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index a42119b..519ca6a 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -24,6 +24,7 @@ module apb_regs
   // core copy of the configuration
   output logic                  cfg_enable,
   output logic [6:0]            cfg_preamble_len,
+  output logic [DROP_MARK_BITS-1:0] cfg_drop_mark,
   output logic                  cfg_loaded,
 
   // events, one cycle each
@@ -48,6 +49,7 @@ module apb_regs
   localparam logic [3:0] INDEX_BURST = 4'h5;
   localparam logic [3:0] INDEX_OVERFLOW = 4'h9;
   localparam logic [3:0] INDEX_DELTA = 4'hA;
+  localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
   localparam logic [31:0] ID_VALUE = {24'h424352, 8'(S)};
   localparam int RESPONSE_BITS = 34;
 
@@ -74,6 +76,7 @@ module apb_regs
     .link_rdata(link_rdata),
     .cfg_enable(cfg_enable),
     .cfg_preamble_len(cfg_preamble_len),
+    .cfg_drop_mark(cfg_drop_mark),
     .cfg_loaded(cfg_loaded),
     .evt_burst(evt_burst),
     .evt_abort(evt_abort),
@@ -130,11 +133,14 @@ module apb_regs
   logic       mapped;
   logic       core_access;
   logic       length_valid;
+  logic       mark_valid;
   logic       refused;
 
   assign access = apb_psel & apb_penable & ~apb_pready;
   assign index = apb_paddr[5:2];
   assign length_valid = apb_pwdata[6:0] >= 7'(PREAMBLE_MIN) && apb_pwdata[6:0] <= 7'(PREAMBLE_MAX);
+  assign mark_valid = apb_pwdata[DROP_MARK_BITS-1:0] >= DROP_MARK_BITS'(DROP_MARK_MIN)
+                   && apb_pwdata[DROP_MARK_BITS-1:0] <= DROP_MARK_BITS'(DROP_MARK_MAX);
 
   always_comb begin
     mapped = apb_paddr[11:6] == '0 && apb_paddr[1:0] == 2'd0;
@@ -142,6 +148,7 @@ module apb_regs
     case (index)
       INDEX_ID, INDEX_CTRL: ;
       INDEX_PREAMBLE_LEN: mapped = mapped & (~apb_pwrite | length_valid);
+      INDEX_DROP_MARK: mapped = mapped & (~apb_pwrite | mark_valid);
       INDEX_STATUS, INDEX_DELTA: core_access = ~apb_pwrite;
       default: begin
         mapped = mapped & (index >= INDEX_BURST) & (index <= INDEX_OVERFLOW);
@@ -157,6 +164,24 @@ module apb_regs
   logic       config_dirty;
   logic       reloaded;
 
+  // The drop mark goes to the core by a command of its own, ahead of the
+  // configuration, and only when written, when a core reset has lost a
+  // value other than the default, or when the core shows another mark. A
+  // core reset too short for the APB side to see can serve a held
+  // configuration command again with the core's mark back at its default,
+  // so after each configuration command the core's mark is read back while
+  // the register holds another value. A block whose mark is never written
+  // then loads its configuration exactly as release 1.0 does.
+  logic [DROP_MARK_BITS-1:0] drop_mark;
+  logic       mark_pending;
+  logic       mark_check;
+  logic       core_loaded_seen;
+  logic       mark_lost;
+  logic       mark_due;
+
+  assign mark_lost = core_loaded_seen & ~core_loaded & (drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT));
+  assign mark_due = mark_pending | mark_lost;
+
   // track the link
   typedef enum logic [1:0] {
     LINK_IDLE,
@@ -169,6 +194,7 @@ module apb_regs
   logic        link_free;
   logic        link_reload;
   logic        link_config;
+  logic        link_mark;
   logic        bus_waiting;
   logic        bus_issued;
 
@@ -177,6 +203,7 @@ module apb_regs
   assign link_free = link_state == LINK_IDLE && drain_count == 2'd3;
   assign link_reload = ~link_write & (link_index == INDEX_CTRL);
   assign link_config = link_write & (link_index == INDEX_CTRL);
+  assign link_mark = link_write & (link_index == INDEX_DROP_MARK);
 
   always_ff @(posedge apb_clk) begin
     if (!apb_rst_n) begin
@@ -188,6 +215,10 @@ module apb_regs
       preamble_len <= 7'(PREAMBLE_DEFAULT);
       config_dirty <= 1'b0;
       reloaded <= 1'b0;
+      drop_mark <= DROP_MARK_BITS'(DROP_MARK_DEFAULT);
+      mark_pending <= 1'b0;
+      mark_check <= 1'b0;
+      core_loaded_seen <= 1'b0;
       link_state <= LINK_IDLE;
       drain_count <= '0;
       link_req <= 1'b0;
@@ -198,6 +229,10 @@ module apb_regs
       bus_issued <= 1'b0;
     end else begin
       response_prev <= response_sync;
+      core_loaded_seen <= core_loaded;
+      if (mark_lost) begin
+        mark_pending <= 1'b1;
+      end
       apb_pready <= 1'b0;
       apb_pslverr <= 1'b0;
 
@@ -228,13 +263,25 @@ module apb_regs
               end else begin
                 reloaded <= 1'b1;
               end
-            end else if ((config_dirty || !core_loaded) && core_up) begin
+            end else if ((config_dirty || mark_due || !core_loaded) && core_up) begin
               link_req <= 1'b1;
               link_write <= 1'b1;
+              link_state <= LINK_WAIT;
+              if (mark_due) begin
+                link_index <= INDEX_DROP_MARK;
+                link_data <= 8'(drop_mark);
+                mark_pending <= 1'b0;
+              end else begin
+                link_index <= INDEX_CTRL;
+                link_data <= {preamble_len, ctrl_enable};
+                config_dirty <= 1'b0;
+              end
+            end else if (mark_check && core_ready) begin
+              link_req <= 1'b1;
+              link_write <= 1'b0;
               link_index <= INDEX_CTRL;
-              link_data <= {preamble_len, ctrl_enable};
+              link_data <= '0;
               link_state <= LINK_WAIT;
-              config_dirty <= 1'b0;
             end else if (bus_waiting && !bus_issued) begin
               link_req <= 1'b1;
               link_write <= apb_pwrite;
@@ -250,26 +297,41 @@ module apb_regs
           if (response_ready) begin
             link_req <= 1'b0;
             link_state <= LINK_CLOSE;
-            if (link_reload) begin
+            if (link_reload && mark_check) begin
+              mark_check <= 1'b0;
+              if (rdata_sync[8+:DROP_MARK_BITS] != drop_mark) begin
+                mark_pending <= 1'b1;
+              end
+            end else if (link_reload) begin
               ctrl_enable <= rdata_sync[0];
               preamble_len <= rdata_sync[7:1];
+              drop_mark <= rdata_sync[8+:DROP_MARK_BITS];
               reloaded <= 1'b1;
-            end else if (!link_config) begin
+            end else if (link_config) begin
+              mark_check <= drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
+              if (rdata_sync[8+:DROP_MARK_BITS] != drop_mark) begin
+                mark_pending <= 1'b1;
+              end
+            end else if (!link_mark) begin
               bus_waiting <= 1'b0;
               bus_issued <= 1'b0;
               apb_pready <= 1'b1;
               apb_pslverr <= err_sync;
               apb_prdata <= link_write ? '0 : rdata_sync;
             end
-          end else if (!core_up || (!core_loaded && !link_config)) begin
+          end else if (!core_up || (!core_loaded && !link_config && !link_mark)) begin
             // abort when the core goes into reset
             link_req <= 1'b0;
             link_state <= LINK_IDLE;
             drain_count <= '0;
             if (link_reload) begin
-              reloaded <= 1'b1;
+              if (!mark_check) begin
+                reloaded <= 1'b1;
+              end
             end else if (link_config) begin
               config_dirty <= 1'b1;
+            end else if (link_mark) begin
+              mark_pending <= 1'b1;
             end else begin
               bus_waiting <= 1'b0;
               bus_issued <= 1'b0;
@@ -320,6 +382,14 @@ module apb_regs
                 apb_prdata <= {25'd0, preamble_len};
               end
             end
+            INDEX_DROP_MARK: begin
+              if (apb_pwrite) begin
+                drop_mark <= apb_pwdata[DROP_MARK_BITS-1:0];
+                mark_pending <= 1'b1;
+              end else begin
+                apb_prdata <= {(32-DROP_MARK_BITS)'(0), drop_mark};
+              end
+            end
             default: ;
           endcase
         end
diff --git a/rtl/bcr_pkg.sv b/rtl/bcr_pkg.sv
index 3312914..ca7bab2 100644
--- a/rtl/bcr_pkg.sv
+++ b/rtl/bcr_pkg.sv
@@ -23,10 +23,15 @@ package bcr_pkg;
   localparam int FIFO_ENTRY_BITS = PAYLOAD_BITS + 3;
   localparam int PARK_MIN_RUN = 32;
   localparam int PARK_TIMEOUT = 16;
-  // An idle is dropped once every lane shows DROP_HIGH_MARK words above
-  // the steady fill of the lagging lane, which is the read in flight plus
-  // one entry (the synchronizer hides the rest), so one gained word drops.
-  localparam int DROP_HIGH_MARK = 1;
+  // An idle is dropped once every lane shows DROP_MARK words above the
+  // steady fill of the lagging lane, which is the read in flight plus one
+  // entry (the synchronizer hides the rest). The mark is a register: at 1,
+  // the release 1.0 value, one gained word drops. Its range is derived in
+  // the specification (Deskew).
+  localparam int DROP_MARK_BITS = 3;
+  localparam int DROP_MARK_MIN = 1;
+  localparam int DROP_MARK_MAX = 5;
+  localparam int DROP_MARK_DEFAULT = 1;
 
   // framing
   localparam int PREAMBLE_MIN = 16;
diff --git a/rtl/bcr_top.sv b/rtl/bcr_top.sv
index 14ce95b..9fcf596 100644
--- a/rtl/bcr_top.sv
+++ b/rtl/bcr_top.sv
@@ -102,6 +102,7 @@ module bcr_top
   // configuration, events and status
   logic                  cfg_enable;
   logic [6:0]            cfg_preamble_len;
+  logic [DROP_MARK_BITS-1:0] cfg_drop_mark;
   logic                  cfg_loaded;
   logic                  evt_burst;
   logic                  evt_abort;
@@ -462,6 +463,7 @@ module bcr_top
     .core_rst_n(top_core_rst_n),
     .cfg_enable(cfg_enable),
     .cfg_preamble_len(cfg_preamble_len),
+    .cfg_drop_mark(cfg_drop_mark),
     .cfg_loaded(cfg_loaded),
     .evt_burst(evt_burst),
     .evt_abort(evt_abort),
@@ -481,6 +483,7 @@ module bcr_top
     .cfg_enable(cfg_enable),
     .cfg_loaded(cfg_loaded),
     .cfg_preamble_len(cfg_preamble_len),
+    .cfg_drop_mark(cfg_drop_mark),
     .evt_burst(evt_burst),
     .evt_abort(evt_abort),
     .evt_loss(evt_loss),
diff --git a/rtl/burst_aligner.sv b/rtl/burst_aligner.sv
index a7dd2ae..ac131f1 100644
--- a/rtl/burst_aligner.sv
+++ b/rtl/burst_aligner.sv
@@ -9,6 +9,7 @@ module burst_aligner
   // configuration and status
   input  logic                               cfg_enable,
   input  logic                               cfg_loaded,
+  input  logic [DROP_MARK_BITS-1:0]          cfg_drop_mark,
   output logic                               evt_loss,
   output logic                               evt_drop,
   output logic [2:0]                         evt_overflow,
@@ -64,10 +65,30 @@ module burst_aligner
 
   assign in_flight = aln_drop ? 2'd2 : {1'b0, aln_read | aln_release};
 
+  // Keep the least levels for a drop in registers, one for no read in
+  // flight and one for a read or release in flight, so that the drop
+  // decision compares each level with a register and not with a sum. They
+  // follow the core copy of the mark one cycle later. No drop is chosen
+  // while a drop is in flight, so its level is not needed.
+  localparam int DROP_LEVEL_BITS = DROP_MARK_BITS + 1;
+  logic [DROP_LEVEL_BITS-1:0]  drop_level_idle;
+  logic [DROP_LEVEL_BITS-1:0]  drop_level_busy;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      drop_level_idle <= DROP_LEVEL_BITS'(DROP_MARK_DEFAULT + 1);
+      drop_level_busy <= DROP_LEVEL_BITS'(DROP_MARK_DEFAULT + 2);
+    end else begin
+      drop_level_idle <= DROP_LEVEL_BITS'(cfg_drop_mark) + DROP_LEVEL_BITS'(1);
+      drop_level_busy <= DROP_LEVEL_BITS'(cfg_drop_mark) + DROP_LEVEL_BITS'(2);
+    end
+  end
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       lane_can_read[lane] = aln_level[lane] > 6'(in_flight);
-      lane_can_drop[lane] = aln_level[lane] >= 6'(in_flight) + 6'(DROP_HIGH_MARK + 1);
+      lane_can_drop[lane] = (aln_read | aln_release) ? aln_level[lane] >= 6'(drop_level_busy)
+                                                     : aln_level[lane] >= 6'(drop_level_idle);
       lane_head_idle[lane] = (aln_read | aln_release) ? aln_next_idle[lane] : aln_head_idle[lane];
     end
   end
diff --git a/rtl/burst_ctrl.sv b/rtl/burst_ctrl.sv
index 58344b2..dcc119d 100644
--- a/rtl/burst_ctrl.sv
+++ b/rtl/burst_ctrl.sv
@@ -10,6 +10,7 @@ module burst_ctrl
   input  logic                               cfg_enable,
   input  logic                               cfg_loaded,
   input  logic [6:0]                         cfg_preamble_len,
+  input  logic [DROP_MARK_BITS-1:0]          cfg_drop_mark,
   output logic                               evt_burst,
   output logic                               evt_abort,
   output logic                               evt_loss,
@@ -76,6 +77,7 @@ module burst_ctrl
     .core_rst_n      (core_rst_n),
     .cfg_enable      (cfg_enable),
     .cfg_loaded      (cfg_loaded),
+    .cfg_drop_mark   (cfg_drop_mark),
     .evt_loss        (evt_loss),
     .evt_drop        (evt_drop),
     .evt_overflow    (evt_overflow),
