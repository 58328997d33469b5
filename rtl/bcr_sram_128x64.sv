// Look-ahead buffer SRAM wrapper

module bcr_sram_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,

  // test
  input  logic        scan_en
);

  logic write_clk;
  logic read_clk;

  // Gate each port's clock with its access
  // The port enables stay high, so a port is accessed exactly at the edges
  // that its gate lets through, and the read data hold between reads.
  bcr_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  bcr_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  fakeregfile_128x64 u_ram (
    .wclk(write_clk),
    .wen_in(1'b1),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask),
    .rclk(read_clk),
    .ren_in(1'b1),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
