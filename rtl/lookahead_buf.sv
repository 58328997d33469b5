// Look-ahead buffer

module lookahead_buf
  import bcr_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  // write side
  input  logic                                 buf_wvalid,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_wdata,
  input  logic [BUF_FLAG_BITS-1:0]             buf_write_flags,

  // read side
  output logic [LANES-1:0][PAYLOAD_BITS-1:0]   buf_rdata,
  output logic [LANES-1:0][BUF_FLAG_BITS-1:0]  buf_read_flags,

  // test
  input  logic                                 scan_en
);

  localparam int ENTRY_BITS = 2 * BUF_HALF_BITS;
  localparam int FLAG_LSB = PAYLOAD_BITS;
  localparam int USED_BITS = PAYLOAD_BITS + BUF_FLAG_BITS;
  localparam logic [ENTRY_BITS-1:0] ENTRY_MASK = {{(ENTRY_BITS-USED_BITS){1'b0}}, {USED_BITS{1'b1}}};

  // Count the addresses
  // The read address runs 112 slots behind the write address.
  logic [BUF_ADDR_BITS-1:0]    write_address;
  logic [BUF_ADDR_BITS-1:0]    read_address;

  assign read_address = write_address - BUF_ADDR_BITS'(BUF_DELAY);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  // Register the write entries
  // A lane changes its word only when it reads one, so the data follow lane
  // 0's read strobe. Every slot that carries a data word has that strobe.
  logic [LANES-1:0][PAYLOAD_BITS-1:0] write_data;
  logic [BUF_FLAG_BITS-1:0]    write_flags;
  logic [ENTRY_BITS-1:0]       write_entry [LANES];
  logic [ENTRY_BITS-1:0]       read_entry [LANES];
  logic                        data_clk;

  bcr_clock_gate u_data_gate (
    .clk     (core_clk),
    .enable  (~core_rst_n | buf_wvalid),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!core_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= buf_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_flags <= '0;
    end else begin
      write_flags <= buf_write_flags;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_entry[lane] = {{(ENTRY_BITS-USED_BITS){1'b0}}, write_flags, write_data[lane]};
    end
  end

  // Mark the slots that hold an entry
  // A slot is written only when it carries a flag, and its mark is written
  // at every pass of the write address. A read is made only where the mark
  // is set, and its flags count only after such a read, so an entry from an
  // earlier pass or from before reset is never taken for a word.
  localparam int SLOTS = 2 ** BUF_ADDR_BITS;

  logic [SLOTS-1:0]            slot_used;
  logic                        write_slot;
  logic                        read_slot;
  logic                        read_done;

  assign write_slot = (write_flags != '0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_used <= '0;
      read_slot <= 1'b0;
      read_done <= 1'b0;
    end else begin
      slot_used[write_address] <= write_slot;
      read_slot <= slot_used[read_address + 1'b1];
      read_done <= read_slot;
    end
  end

  logic                        write_enable;
  logic                        read_enable;

  assign write_enable = ~core_rst_n | write_slot;
  assign read_enable = ~core_rst_n | read_slot;

  // Lane memories
  bcr_sram_128x64 u_sram_l0_lo (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[0][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[0][BUF_HALF_BITS-1:0]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l0_hi (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[0][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[0][ENTRY_BITS-1:BUF_HALF_BITS]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l1_lo (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[1][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[1][BUF_HALF_BITS-1:0]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l1_hi (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[1][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[1][ENTRY_BITS-1:BUF_HALF_BITS]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l2_lo (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[2][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[2][BUF_HALF_BITS-1:0]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l2_hi (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[2][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[2][ENTRY_BITS-1:BUF_HALF_BITS]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l3_lo (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[3][BUF_HALF_BITS-1:0]),
    .write_mask    (ENTRY_MASK[BUF_HALF_BITS-1:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[3][BUF_HALF_BITS-1:0]),
    .scan_en       (scan_en)
  );

  bcr_sram_128x64 u_sram_l3_hi (
    .clk           (core_clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_entry[3][ENTRY_BITS-1:BUF_HALF_BITS]),
    .write_mask    (ENTRY_MASK[ENTRY_BITS-1:BUF_HALF_BITS]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_entry[3][ENTRY_BITS-1:BUF_HALF_BITS]),
    .scan_en       (scan_en)
  );

  // Split the read data
  // The spare bits above the flags are never written, and their read data
  // goes unused.
  logic [LANES-1:0][ENTRY_BITS-USED_BITS-1:0] read_unused;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    assign buf_rdata[lane] = read_entry[lane][PAYLOAD_BITS-1:0];
    assign buf_read_flags[lane] = read_done ? read_entry[lane][FLAG_LSB +: BUF_FLAG_BITS] : '0;
    assign read_unused[lane] = read_entry[lane][ENTRY_BITS-1:USED_BITS];
  end

endmodule
