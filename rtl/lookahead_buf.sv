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

  // burst queue
  input  logic                                 queue_head_decided,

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

  // Store only the slots that carry a flag
  // Entries take consecutive addresses and are read back in order, so a
  // slot without data takes no room.
  localparam int SLOTS = 2 ** BUF_ADDR_BITS;
  localparam int FLAG_FIRST = 1;

  logic [BUF_ADDR_BITS-1:0]    write_address;
  logic [BUF_ADDR_BITS-1:0]    read_address;
  logic                        write_slot;

  assign write_slot = (write_flags != '0);

  // Mark the slots that were written, by time
  // An entry falls due 112 slots after its write, as it left a buffer that
  // delayed every slot by that much. The mark of each slot is written at
  // every pass of the time count and read one cycle ahead.
  logic [BUF_ADDR_BITS-1:0]    time_address;
  logic [SLOTS-1:0]            slot_used;
  logic                        fell_due;
  logic [BUF_ADDR_BITS-1:0]    due_count;
  logic                        head_due;

  assign head_due = (due_count != '0) | fell_due;

  // Hold the read at a burst's first word until its burst is decided
  // Entries behind it fall due meanwhile and are read back to back once it
  // goes, so the buffer catches up on the slots without data. The queue
  // moves on to the next burst two cycles after a first word is read, so
  // the next first word waits for that too.
  logic [SLOTS-1:0]            slot_first;
  logic                        read_first;
  logic                        first_read;
  logic                        first_popping;
  logic                        read_slot;
  logic                        read_done;

  // Give a first word up as undecided when the buffer is nearly full
  // A burst that is never decided (its lanes out of step, so its estimate
  // never comes) would otherwise hold the read until the write address
  // laps it. Traffic within the specification never fills the buffer so
  // far.
  localparam int GIVE_UP_FILL = 120;

  logic [BUF_ADDR_BITS-1:0]    stored;
  logic                        give_up;

  assign stored = write_address - read_address;
  assign give_up = (stored >= BUF_ADDR_BITS'(GIVE_UP_FILL));
  assign read_first = slot_first[read_address];
  assign read_slot = head_due & (~read_first | ((queue_head_decided | give_up) & ~first_read & ~first_popping));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
      read_address <= '0;
      time_address <= '0;
      slot_used <= '0;
      slot_first <= '0;
      fell_due <= 1'b0;
      due_count <= '0;
      first_read <= 1'b0;
      first_popping <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (write_slot) begin
        write_address <= write_address + 1'b1;
        slot_first[write_address] <= write_flags[FLAG_FIRST];
      end
      time_address <= time_address + 1'b1;
      slot_used[time_address] <= write_slot;
      fell_due <= slot_used[time_address - BUF_ADDR_BITS'(BUF_DELAY - 1)];
      due_count <= due_count + BUF_ADDR_BITS'(fell_due) - BUF_ADDR_BITS'(read_slot);
      if (read_slot) begin
        read_address <= read_address + 1'b1;
      end
      first_read <= read_slot & read_first;
      first_popping <= first_read;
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
