// Look-ahead buffer

module lookahead_buf
  import bcr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  // write side
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_wdata,
  input  logic [BUF_FLAG_BITS-1:0]             buf_write_flags,

  // read side
  output logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_rdata,
  output logic [LANES-1:0][BUF_FLAG_BITS-1:0]  buf_read_flags
);

  localparam int ENTRY_BITS = 2 * BUF_HALF_BITS;
  localparam int FLAG_LSB = PAYLOAD_BITS;
  localparam int USED_BITS = PAYLOAD_BITS + BUF_FLAG_BITS;
  localparam logic [ENTRY_BITS-1:0] ENTRY_MASK = {{(ENTRY_BITS-USED_BITS){1'b0}}, {USED_BITS{1'b1}}};

  // Count the addresses
  // The read address runs 112 slots behind the write address. Slots read
  // before the first pass of the write address hold nothing, so their flags
  // are forced to zero until address 0 is read.
  logic [BUF_ADDR_BITS-1:0]    write_address;
  logic [BUF_ADDR_BITS-1:0]    read_address;
  logic                        primed;

  assign read_address = write_address - BUF_ADDR_BITS'(BUF_DELAY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
      primed <= 1'b0;
    end else begin
      write_address <= write_address + 1'b1;
      if (read_address == '0) begin
        primed <= 1'b1;
      end
    end
  end

  // Register the write entries
  logic [LANES-1:0][PAYLOAD_BITS-1:0] write_data;
  logic [BUF_FLAG_BITS-1:0]    write_flags;
  logic [ENTRY_BITS-1:0]       write_entry [LANES];
  logic [ENTRY_BITS-1:0]       read_entry [LANES];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_data <= '0;
      write_flags <= '0;
    end else begin
      write_data <= buf_wdata;
      write_flags <= buf_write_flags;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_entry[lane] = {{(ENTRY_BITS-USED_BITS){1'b0}}, write_flags, write_data[lane]};
    end
  end

  // Lane memories
  bcr_sram_128x64 u_sram_l0_lo (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[0][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[0][BUF_HALF_BITS-1:0])
  );

  bcr_sram_128x64 u_sram_l0_hi (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[0][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[0][ENTRY_BITS-1:BUF_HALF_BITS])
  );

  bcr_sram_128x64 u_sram_l1_lo (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[1][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[1][BUF_HALF_BITS-1:0])
  );

  bcr_sram_128x64 u_sram_l1_hi (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[1][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[1][ENTRY_BITS-1:BUF_HALF_BITS])
  );

  bcr_sram_128x64 u_sram_l2_lo (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[2][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[2][BUF_HALF_BITS-1:0])
  );

  bcr_sram_128x64 u_sram_l2_hi (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[2][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[2][ENTRY_BITS-1:BUF_HALF_BITS])
  );

  bcr_sram_128x64 u_sram_l3_lo (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[3][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[3][BUF_HALF_BITS-1:0])
  );

  bcr_sram_128x64 u_sram_l3_hi (
    .clk           (core_clk),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_entry[3][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_entry[3][ENTRY_BITS-1:BUF_HALF_BITS])
  );

  // Split the read data
  // The spare bits above the flags are never written, and their read data
  // goes unused.
  logic [LANES-1:0][ENTRY_BITS-USED_BITS-1:0] read_unused;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign buf_rdata[lane] = read_entry[lane][PAYLOAD_BITS-1:0];
    assign buf_read_flags[lane] = primed ? read_entry[lane][FLAG_LSB +: BUF_FLAG_BITS] : '0;
    assign read_unused[lane] = read_entry[lane][ENTRY_BITS-1:USED_BITS];
  end

endmodule
