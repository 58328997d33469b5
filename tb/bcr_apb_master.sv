// APB master

module bcr_apb_master
  import bcr_tb_pkg::*;
(
  output logic         apb_clk,
  output logic         apb_rst_n,
  output logic         apb_psel,
  output logic         apb_penable,
  output logic         apb_pwrite,
  output logic [11:0]  apb_paddr,
  output logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr
);

  timeunit 1fs;
  timeprecision 1fs;

  localparam int TIMEOUT_CYCLES = 2000;

  bit busy = 1'b0;

  initial begin
    apb_clk = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  initial begin
    wait (clocks_configured);
    #(apb_period_fs + apb_period_fs / 3);
    forever begin
      apb_clk = 1'b1;
      #(apb_period_fs / 2);
      apb_clk = 1'b0;
      #(apb_period_fs - apb_period_fs / 2);
    end
  end

  // One access. Signals change at the falling edge and are sampled at the
  // rising edge. With immediate set, the caller is at a falling edge and the
  // setup phase starts there.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error, input bit immediate = 1'b0);
    int waits;

    if (!immediate) begin
      while (busy)
        @(negedge apb_clk);
      @(negedge apb_clk);
    end
    busy = 1'b1;

    // setup phase
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : random32();

    // access phase until pready
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > TIMEOUT_CYCLES) begin
        fail($sformatf("APB %s 0x%03h: no pready after %0d cycles", write ? "write" : "read",
                       address, TIMEOUT_CYCLES));
        break;
      end
    end
    if (waits == 0)
      fail($sformatf("APB %s 0x%03h completed without a wait state", write ? "write" : "read", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
      fail($sformatf("APB %s 0x%03h: unknown response", write ? "write" : "read", address));

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    busy = 1'b0;
  endtask

  // hold the APB reset for some cycles, then start an access in the first cycle after it
  task automatic reset_then_access(input int cycles, input bit write, input logic [11:0] address,
                                   input logic [31:0] wdata, output logic [31:0] rdata,
                                   output logic error);
    while (busy)
      @(negedge apb_clk);
    busy = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles)
      @(negedge apb_clk);
    apb_rst_n = 1'b1;
    access(write, address, wdata, rdata, error, 1'b1);
  endtask

  // release the power-on reset
  task automatic release_reset(input int cycles);
    repeat (cycles)
      @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

endmodule
