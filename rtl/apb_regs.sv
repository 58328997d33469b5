// APB registers

module apb_regs
  import bcr_pkg::*;
(
  // APB
  input  logic                  apb_clk,
  input  logic                  apb_rst_n,
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]           apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // core domain
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  // core copy of the configuration
  output logic                  cfg_enable,
  output logic [6:0]            cfg_preamble_len,
  output logic [DROP_MARK_BITS-1:0] cfg_drop_mark,
  output logic                  cfg_loaded,

  // events, one cycle each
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
  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_CTRL = 4'h1;
  localparam logic [3:0] INDEX_CTRL_MARKED = 4'h3;
  localparam logic [3:0] INDEX_PREAMBLE_LEN = 4'h2;
  localparam logic [3:0] INDEX_STATUS = 4'h4;
  localparam logic [3:0] INDEX_BURST = 4'h5;
  localparam logic [3:0] INDEX_OVERFLOW = 4'h9;
  localparam logic [3:0] INDEX_DELTA = 4'hA;
  localparam logic [3:0] INDEX_DROP_MARK = 4'hD;
  localparam logic [31:0] ID_VALUE = {24'h424352, 8'(S)};
  localparam int RESPONSE_BITS = 34;

  // reach the core registers through the core side
  logic        link_req;
  logic        link_up;
  logic        link_write;
  logic [3:0]  link_index;
  logic [7:0]  link_data;
  logic        link_ack;
  logic        link_err;
  logic [31:0] link_rdata;

  apb_core_if u_core_if (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .link_req(link_req),
    .link_write(link_write),
    .link_index(link_index),
    .link_data(link_data),
    .link_up(link_up),
    .link_ack(link_ack),
    .link_err(link_err),
    .link_rdata(link_rdata),
    .cfg_enable(cfg_enable),
    .cfg_preamble_len(cfg_preamble_len),
    .cfg_drop_mark(cfg_drop_mark),
    .cfg_loaded(cfg_loaded),
    .evt_burst(evt_burst),
    .evt_abort(evt_abort),
    .evt_loss(evt_loss),
    .evt_drop(evt_drop),
    .evt_overflow(evt_overflow),
    .sts_aligned(sts_aligned),
    .sts_lanes_ready(sts_lanes_ready),
    .sts_searching(sts_searching),
    .sts_delta(sts_delta),
    .scan_en(scan_en)
  );

  // synchronize the response and the core state
  // The response is synchronized as a bus and taken only after two equal
  // samples in a row, so a core reset during the answer cannot mix old and
  // new bits.
  logic [RESPONSE_BITS-1:0] response_sync;
  logic [RESPONSE_BITS-1:0] response_prev;
  logic                     ack_sync;
  logic                     err_sync;
  logic [31:0]              rdata_sync;
  logic                     response_ready;
  logic                     core_up;
  logic                     core_loaded;
  logic                     core_ready;

  bcr_sync #(
    .WIDTH(RESPONSE_BITS)
  ) u_response_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d({link_ack, link_err, link_rdata}),
    .q(response_sync)
  );

  // A core reset too short to show on core_up still clears cfg_loaded until
  // the next load, so status accesses wait for both.
  bcr_sync #(
    .WIDTH(2)
  ) u_state_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .d({link_up, cfg_loaded}),
    .q({core_up, core_loaded})
  );

  assign {ack_sync, err_sync, rdata_sync} = response_sync;
  assign core_ready = core_up & core_loaded;
  assign response_ready = ack_sync & (response_sync == response_prev);

  // decode the access
  logic       access;
  logic [3:0] index;
  logic       mapped;
  logic       core_access;
  logic       length_valid;
  logic       mark_valid;
  logic       refused;

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign index = apb_paddr[5:2];
  assign length_valid = apb_pwdata[6:0] >= 7'(PREAMBLE_MIN) && apb_pwdata[6:0] <= 7'(PREAMBLE_MAX);
  assign mark_valid = apb_pwdata[DROP_MARK_BITS-1:0] >= DROP_MARK_BITS'(DROP_MARK_MIN)
                   && apb_pwdata[DROP_MARK_BITS-1:0] <= DROP_MARK_BITS'(DROP_MARK_MAX);

  always_comb begin
    mapped = apb_paddr[11:6] == '0 && apb_paddr[1:0] == 2'd0;
    core_access = 1'b0;
    case (index)
      INDEX_ID, INDEX_CTRL: ;
      INDEX_PREAMBLE_LEN: mapped = mapped & (~apb_pwrite | length_valid);
      INDEX_DROP_MARK: mapped = mapped & (~apb_pwrite | mark_valid);
      INDEX_STATUS, INDEX_DELTA: core_access = ~apb_pwrite;
      default: begin
        mapped = mapped & (index >= INDEX_BURST) & (index <= INDEX_OVERFLOW);
        core_access = 1'b1;
      end
    endcase
    refused = ~mapped | (core_access & ~core_ready);
  end

  // keep the APB copy of the configuration
  logic       ctrl_enable;
  logic [6:0] preamble_len;
  logic       config_dirty;
  logic       reloaded;

  // The drop mark goes to the core by a command of its own, ahead of the
  // configuration, and only when written, when a core reset has lost a
  // value other than the default, or when the core shows another mark. A
  // core reset too short for the APB side to see can serve a held
  // configuration command again with the core's mark back at its default,
  // so after each configuration command the core's mark is read back while
  // the register holds another value. A block whose mark is never written
  // then loads its configuration exactly as release 1.0 does.
  logic [DROP_MARK_BITS-1:0] drop_mark;
  logic       mark_pending;
  logic       mark_check;
  logic       core_loaded_seen;
  logic       mark_lost;
  logic       mark_due;

  assign mark_lost = core_loaded_seen & ~core_loaded & (drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT));
  assign mark_due = mark_pending | mark_lost;

  // track the link
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT,
    LINK_CLOSE
  } link_state_t;

  link_state_t link_state;
  logic [1:0]  drain_count;
  logic        link_free;
  logic        link_reload;
  logic        link_config;
  logic        link_mark;
  logic        bus_waiting;
  logic        bus_issued;

  // An abort or an APB reset leaves a late answer possible: the link is used
  // again only after four cycles without an acknowledge.
  assign link_free = link_state == LINK_IDLE && drain_count == 2'd3;
  // The configuration goes under the plain index while DROP_MARK holds its
  // default, and under the marked index while not, so that the core loads
  // it only with the mark of the register. Replies and aborts take both
  // indices as a configuration command.
  logic        link_config_index;
  logic        mark_other;

  assign mark_other = drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
  assign link_config_index = (link_index & ~(INDEX_CTRL ^ INDEX_CTRL_MARKED)) == INDEX_CTRL;
  assign link_reload = ~link_write & link_config_index;
  assign link_config = link_write & link_config_index;
  assign link_mark = link_write & (link_index == INDEX_DROP_MARK);

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      response_prev <= '0;
      apb_prdata <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      ctrl_enable <= 1'b1;
      preamble_len <= 7'(PREAMBLE_DEFAULT);
      config_dirty <= 1'b0;
      reloaded <= 1'b0;
      drop_mark <= DROP_MARK_BITS'(DROP_MARK_DEFAULT);
      mark_pending <= 1'b0;
      mark_check <= 1'b0;
      core_loaded_seen <= 1'b0;
      link_state <= LINK_IDLE;
      drain_count <= '0;
      link_req <= 1'b0;
      link_write <= 1'b0;
      link_index <= '0;
      link_data <= '0;
      bus_waiting <= 1'b0;
      bus_issued <= 1'b0;
    end else begin
      response_prev <= response_sync;
      core_loaded_seen <= core_loaded;
      if (mark_lost) begin
        mark_pending <= 1'b1;
      end
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      // count quiet cycles after an abort or a reset
      if (drain_count != 2'd3) begin
        drain_count <= ack_sync ? 2'd0 : drain_count + 2'd1;
      end

      // refuse a waiting access once the core is seen in reset
      if (bus_waiting && !bus_issued && !core_ready) begin
        bus_waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= '0;
      end

      // send the next command: reload, configuration, then the access
      case (link_state)
        LINK_IDLE: begin
          if (link_free) begin
            if (!reloaded) begin
              if (core_ready) begin
                link_req <= 1'b1;
                link_write <= 1'b0;
                link_index <= INDEX_CTRL;
                link_data <= '0;
                link_state <= LINK_WAIT;
              end else begin
                reloaded <= 1'b1;
              end
            end else if ((config_dirty || mark_due || !core_loaded) && core_up) begin
              link_req <= 1'b1;
              link_write <= 1'b1;
              link_state <= LINK_WAIT;
              if (mark_due) begin
                link_index <= INDEX_DROP_MARK;
                link_data <= 8'(drop_mark);
                mark_pending <= 1'b0;
              end else begin
                link_index <= mark_other ? INDEX_CTRL_MARKED : INDEX_CTRL;
                link_data <= {preamble_len, ctrl_enable};
                config_dirty <= 1'b0;
              end
            end else if (mark_check && core_ready) begin
              link_req <= 1'b1;
              link_write <= 1'b0;
              link_index <= INDEX_CTRL;
              link_data <= '0;
              link_state <= LINK_WAIT;
            end else if (bus_waiting && !bus_issued) begin
              link_req <= 1'b1;
              link_write <= apb_pwrite;
              link_index <= index;
              link_data <= '0;
              link_state <= LINK_WAIT;
              bus_issued <= 1'b1;
            end
          end
        end

        LINK_WAIT: begin
          if (response_ready) begin
            link_req <= 1'b0;
            link_state <= LINK_CLOSE;
            if (link_reload && mark_check) begin
              mark_check <= 1'b0;
              if (rdata_sync[8+:DROP_MARK_BITS] != drop_mark) begin
                mark_pending <= 1'b1;
              end
            end else if (link_reload) begin
              ctrl_enable <= rdata_sync[0];
              preamble_len <= rdata_sync[7:1];
              drop_mark <= rdata_sync[8+:DROP_MARK_BITS];
              reloaded <= 1'b1;
            end else if (link_config) begin
              mark_check <= drop_mark != DROP_MARK_BITS'(DROP_MARK_DEFAULT);
              if (rdata_sync[8+:DROP_MARK_BITS] != drop_mark) begin
                mark_pending <= 1'b1;
              end
            end else if (!link_mark) begin
              bus_waiting <= 1'b0;
              bus_issued <= 1'b0;
              apb_pready <= 1'b1;
              apb_pslverr <= err_sync;
              apb_prdata <= link_write ? '0 : rdata_sync;
            end
          end else if (!core_up || (!core_loaded && !link_config && !link_mark)) begin
            // abort when the core goes into reset
            link_req <= 1'b0;
            link_state <= LINK_IDLE;
            drain_count <= '0;
            if (link_reload) begin
              if (!mark_check) begin
                reloaded <= 1'b1;
              end
            end else if (link_config) begin
              config_dirty <= 1'b1;
            end else if (link_mark) begin
              mark_pending <= 1'b1;
            end else begin
              bus_waiting <= 1'b0;
              bus_issued <= 1'b0;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end
          end
        end

        LINK_CLOSE: begin
          if (!ack_sync) begin
            link_state <= LINK_IDLE;
          end
        end

        default: link_state <= LINK_IDLE;
      endcase

      // start an access once the configuration is reloaded
      // This comes after the link so that a write landing in the cycle the
      // configuration is sent keeps it marked for another send.
      if (access && !bus_waiting && reloaded) begin
        if (refused) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= '0;
        end else if (core_access) begin
          bus_waiting <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_prdata <= '0;
          case (index)
            INDEX_ID: apb_prdata <= apb_pwrite ? '0 : ID_VALUE;
            INDEX_CTRL: begin
              if (apb_pwrite) begin
                ctrl_enable <= apb_pwdata[0];
                config_dirty <= 1'b1;
              end else begin
                apb_prdata <= {31'd0, ctrl_enable};
              end
            end
            INDEX_PREAMBLE_LEN: begin
              if (apb_pwrite) begin
                preamble_len <= apb_pwdata[6:0];
                config_dirty <= 1'b1;
              end else begin
                apb_prdata <= {25'd0, preamble_len};
              end
            end
            INDEX_DROP_MARK: begin
              if (apb_pwrite) begin
                drop_mark <= apb_pwdata[DROP_MARK_BITS-1:0];
                mark_pending <= 1'b1;
              end else begin
                apb_prdata <= {(32-DROP_MARK_BITS)'(0), drop_mark};
              end
            end
            default: ;
          endcase
        end
      end
    end
  end

endmodule
