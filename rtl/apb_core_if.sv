// APB registers, core side

module apb_core_if
  import bcr_pkg::*;
(
  input  logic                  core_clk,
  // The core reset clears the command synchronizer asynchronously and every
  // other flop synchronously.
  // verilator lint_off SYNCASYNCNET
  input  logic                  core_rst_n,
  // verilator lint_on SYNCASYNCNET

  // link from the APB side
  input  logic                  link_req,
  input  logic                  link_write,
  input  logic [3:0]            link_index,
  input  logic [7:0]            link_data,
  output logic                  link_up,
  output logic                  link_ack,
  output logic                  link_err,
  output logic [31:0]           link_rdata,

  // core copy of the configuration
  output logic                  cfg_enable,
  output logic [6:0]            cfg_preamble_len,
  output logic [DROP_MARK_BITS-1:0] cfg_drop_mark,
  output logic                  cfg_loaded,

  // events
  input  logic                  evt_burst,
  input  logic                  evt_abort,
  input  logic                  evt_loss,
  input  logic                  evt_drop,
  input  logic [2:0]            evt_overflow,

  // status
  input  logic                  sts_aligned,
  input  logic [LANES-1:0]      sts_lanes_ready,
  input  logic                  sts_searching,
  input  logic [PHASE_BITS-1:0] sts_delta,

  // test
  input  logic                  scan_en
);

  // number the registers by word address
  localparam logic [3:0] INDEX_CTRL = 4'h1;
  // The configuration under the marked index, sent while DROP_MARK holds a
  // value other than its default. It differs from INDEX_CTRL in bit 1 only.
  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
  localparam logic [3:0] INDEX_STATUS = 4'h4;
  localparam logic [3:0] INDEX_BURST = 4'h5;
  localparam logic [3:0] INDEX_ABORT = 4'h6;
  localparam logic [3:0] INDEX_LOSS = 4'h7;
  localparam logic [3:0] INDEX_DROP = 4'h8;
  localparam logic [3:0] INDEX_OVERFLOW = 4'h9;
  localparam logic [3:0] INDEX_DELTA = 4'hA;
  localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
  localparam int COUNTERS = 5;
  localparam int COMMAND_BITS = 14;

  // synchronize the command
  // The command bits are synchronized as a bus and used only after two equal
  // samples in a row, so a command cut short by an APB reset is never served
  // from a mix of old and new bits.
  logic [COMMAND_BITS-1:0] command_sync;
  logic [COMMAND_BITS-1:0] command_prev;
  logic                    command_req;
  logic                    command_write;
  logic [3:0]              command_index;
  logic [7:0]              command_data;
  logic                    serve;

  bcr_sync #(
    .WIDTH(COMMAND_BITS)
  ) u_command_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({link_req, link_write, link_index, link_data}),
    .q(command_sync)
  );

  assign {command_req, command_write, command_index, command_data} = command_sync;
  assign serve = command_req & ~link_ack & (command_sync == command_prev);

  // register events and status
  logic [COUNTERS-2:0] event_q;
  logic [2:0]          overflow_q;
  logic [31:0]         status_q;
  logic [31:0]         delta_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_prev <= '0;
      event_q <= '0;
      overflow_q <= '0;
      status_q <= '0;
      delta_q <= '0;
    end else begin
      command_prev <= command_sync;
      event_q <= {evt_drop, evt_loss, evt_abort, evt_burst};
      overflow_q <= evt_overflow;
      status_q <= {26'd0, sts_searching, sts_lanes_ready, sts_aligned};
      delta_q <= {{(32-PHASE_BITS){1'b0}}, sts_delta};
    end
  end

  // count events, BURST to OVERFLOW in address order
  logic [31:0]         count [COUNTERS];
  logic [2:0]          increment [COUNTERS];
  logic [COUNTERS-1:0] clear;

  assign increment[0] = {2'd0, event_q[0]};
  assign increment[1] = {2'd0, event_q[1]};
  assign increment[2] = {2'd0, event_q[2]};
  assign increment[3] = {2'd0, event_q[3]};
  assign increment[4] = overflow_q;

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      clear[i] = serve & command_write & cfg_loaded & (command_index == INDEX_BURST + 4'(i));
    end
  end

  // Split each count into halves with a carry between them
  // The carry out of the lower half is registered and added to the upper
  // half one cycle later, so the upper half never waits for an event. The
  // count is the two halves plus that pending carry, and reads add it in.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [15:0] low;
    logic [15:0] high;
    logic        pending;
    logic [3:0]  tail;
    logic        carry;
    logic [15:0] high_next;
    logic        high_full;
    logic        saturate;
    logic        low_clk;
    logic        high_clk;

    assign tail = {1'b0, low[2:0]} + {1'b0, increment[i]};
    assign carry = (&low[15:3]) & tail[3];
    assign high_next = high + 16'(pending);
    assign high_full = (&high[15:1]) & (high[0] ^ pending);
    assign saturate = high_full & carry;

    // Clock each half only when it moves
    // The lower half moves with an event or a clear, the upper half with a
    // carry, a clear or the saturation.
    bcr_clock_gate u_low_gate (
      .clk     (core_clk),
      .enable  (~core_rst_n | clear[i] | (increment[i] != '0)),
      .scan_en (scan_en),
      .gclk    (low_clk)
    );

    bcr_clock_gate u_high_gate (
      .clk     (core_clk),
      .enable  (~core_rst_n | clear[i] | pending | saturate),
      .scan_en (scan_en),
      .gclk    (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!core_rst_n) begin
        low <= '0;
      end else if (clear[i]) begin
        low <= 16'(increment[i]);
      end else if (saturate) begin
        low <= '1;
      end else begin
        low <= {low[15:3] + 13'(tail[3]), tail[2:0]};
      end
    end

    always_ff @(posedge high_clk) begin
      if (!core_rst_n) begin
        high <= '0;
      end else if (clear[i]) begin
        high <= '0;
      end else if (saturate) begin
        high <= '1;
      end else begin
        high <= high_next;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        pending <= 1'b0;
      end else if (clear[i] | saturate) begin
        pending <= 1'b0;
      end else begin
        pending <= carry;
      end
    end

    assign count[i] = {high_next, low};
  end

  // serve one command per request
  // A configuration command is answered with the core's mark, so that the
  // APB side can send the mark again where a core reset cleared it.
  logic        refused;
  logic [31:0] read_data;
  logic [31:0] write_reply;

  // A configuration command comes under the plain or the marked index, and
  // is answered alike under both. It loads the core only where its index
  // agrees with the core's mark: plain while the mark is the default,
  // marked while it is not. A command that disagrees is answered with the
  // core's mark and leaves the core as it was, so the APB side sends the
  // mark again, and then the configuration.
  logic        command_config;
  logic        mark_other;
  logic        index_agrees;

  assign command_config = (command_index & ~(INDEX_CTRL ^ INDEX_CTRL_MARKED)) == INDEX_CTRL;
  assign mark_other = cfg_drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
  assign index_agrees = command_index[1] == mark_other;
  assign write_reply = command_config ? {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, 8'd0} : '0;

  always_comb begin
    refused = ~cfg_loaded;
    read_data = '0;
    case (command_index)
      INDEX_CTRL, INDEX_CTRL_MARKED: begin
        refused = 1'b0;
        read_data = {(24-DROP_MARK_BITS)'(0), cfg_drop_mark, cfg_preamble_len, cfg_enable};
      end
      INDEX_STATUS: read_data = status_q;
      INDEX_BURST: read_data = count[0];
      INDEX_ABORT: read_data = count[1];
      INDEX_LOSS: read_data = count[2];
      INDEX_DROP: read_data = count[3];
      INDEX_OVERFLOW: read_data = count[4];
      INDEX_DELTA: read_data = delta_q;
      default: refused = 1'b0;
    endcase
  end

  // report the core running
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // answer each command and load the configuration
  logic        config_load;
  logic        reply_clk;
  logic        config_clk;

  assign config_load = serve & command_write & command_config & index_agrees;

  bcr_clock_gate u_reply_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | serve),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  bcr_clock_gate u_config_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | config_load),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_ack <= 1'b0;
      cfg_drop_mark <= DROP_MARK_BITS'(DROP_MARK_DEFAULT);
    end else if (serve) begin
      link_ack <= 1'b1;
      if (command_write && command_index == INDEX_DROP_MARK) begin
        cfg_drop_mark <= command_data[DROP_MARK_BITS-1:0];
      end
    end else if (!command_req) begin
      link_ack <= 1'b0;
    end
  end

  always_ff @(posedge reply_clk) begin
    if (!core_rst_n) begin
      link_err <= 1'b0;
      link_rdata <= '0;
    end else begin
      link_err <= refused;
      link_rdata <= command_write ? write_reply : read_data;
    end
  end

  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b1;
      cfg_preamble_len <= 7'(PREAMBLE_DEFAULT);
      cfg_loaded <= 1'b0;
    end else begin
      cfg_enable <= command_data[0];
      cfg_preamble_len <= command_data[7:1];
      cfg_loaded <= 1'b1;
    end
  end

endmodule
