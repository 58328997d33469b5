--- a/rtl/apb_core_if.sv
+++ b/rtl/apb_core_if.sv
@@ -42,6 +42,9 @@
 
   // number the registers by word address
   localparam logic [3:0] INDEX_CTRL = 4'h1;
+  // The configuration under the marked index, sent while DROP_MARK holds a
+  // value other than its default. It differs from INDEX_CTRL in bit 1 only.
+  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
   localparam logic [3:0] INDEX_STATUS = 4'h4;
   localparam logic [3:0] INDEX_BURST = 4'h5;
   localparam logic [3:0] INDEX_ABORT = 4'h6;
@@ -166,13 +169,26 @@
   logic [31:0] read_data;
   logic [31:0] write_reply;
 
-  assign write_reply = command_index == INDEX_CTRL ? {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, 8'd0} : '0;
+  // A configuration command comes under the plain or the marked index, and
+  // is answered alike under both. It loads the core only where its index
+  // agrees with the core's mark: plain while the mark is the default,
+  // marked while it is not. A command that disagrees is answered with the
+  // core's mark and leaves the core as it was, so the APB side sends the
+  // mark again, and then the configuration.
+  logic        command_config;
+  logic        mark_other;
+  logic        index_agrees;
+
+  assign command_config = (command_index & ~(INDEX_CTRL ^ INDEX_CTRL_MARKED)) == INDEX_CTRL;
+  assign mark_other = cfg_drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
+  assign index_agrees = command_index[1] == mark_other;
+  assign write_reply = command_config ? {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, 8'd0} : '0;
 
   always_comb begin
     refused = ~cfg_loaded;
     read_data = '0;
     case (command_index)
-      INDEX_CTRL: begin
+      INDEX_CTRL, INDEX_CTRL_MARKED: begin
         refused = 1'b0;
         read_data = {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, cfg_preamble_len, cfg_enable};
       end
@@ -209,7 +225,7 @@
       link_ack <= 1'b1;
       link_err <= refused;
       link_rdata <= command_write ? write_reply : read_data;
-      if (command_write && command_index == INDEX_CTRL) begin
+      if (command_write && command_config && index_agrees) begin
         cfg_enable <= command_data[0];
         cfg_preamble_len <= command_data[7:1];
         cfg_loaded <= 1'b1;
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -44,6 +44,7 @@
   // number the registers by word address
   localparam logic [3:0] INDEX_ID = 4'h0;
   localparam logic [3:0] INDEX_CTRL = 4'h1;
+  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
   localparam logic [3:0] INDEX_PREAMBLE_LEN = 4'h2;
   localparam logic [3:0] INDEX_STATUS = 4'h4;
   localparam logic [3:0] INDEX_BURST = 4'h5;
@@ -201,8 +202,17 @@
   // An abort or an APB reset leaves a late answer possible: the link is used
   // again only after four cycles without an acknowledge.
   assign link_free = link_state == LINK_IDLE && drain_count == 2'd3;
-  assign link_reload = ~link_write & (link_index == INDEX_CTRL);
-  assign link_config = link_write & (link_index == INDEX_CTRL);
+  // The configuration goes under the plain index while DROP_MARK holds its
+  // default, and under the marked index while not, so that the core loads
+  // it only with the mark of the register. Replies and aborts take both
+  // indices as a configuration command.
+  logic        link_config_index;
+  logic        mark_other;
+
+  assign mark_other = drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
+  assign link_config_index = (link_index & ~(INDEX_CTRL ^ INDEX_CTRL_MARKED)) == INDEX_CTRL;
+  assign link_reload = ~link_write & link_config_index;
+  assign link_config = link_write & link_config_index;
   assign link_mark = link_write & (link_index == INDEX_DROP_MARK);
 
   always_ff @(posedge apb_clk) begin
@@ -272,7 +282,7 @@
                 link_data <= 8'(drop_mark);
                 mark_pending <= 1'b0;
               end else begin
-                link_index <= INDEX_CTRL;
+                link_index <= mark_other ? INDEX_CTRL_MARKED : INDEX_CTRL;
                 link_data <= {preamble_len, ctrl_enable};
                 config_dirty <= 1'b0;
               end
