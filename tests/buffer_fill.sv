// Look-ahead buffer fill

module bcr_buffer_fill (
  input logic core_clk,
  input logic core_rst_n,
  input logic write_slot,
  input logic read_slot
);

  longint writes = 0;
  longint reads = 0;
  longint most = 0;
  int limit = 127;

  initial
    void'($value$plusargs("fill_limit=%d", limit));

  // count the entries held, with no wrap
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      writes = 0;
      reads = 0;
    end else begin
      writes += longint'(write_slot);
      reads += longint'(read_slot);
      if (writes - reads > most)
        most = writes - reads;
      if (writes - reads > limit)
        $error("look-ahead buffer: %0d entries held, more than %0d", writes - reads, limit);
    end
  end

  final
    $display("FIGURE buffer_fill_max %0d", most);

endmodule

bind lookahead_buf bcr_buffer_fill u_buffer_fill (.*);
