// FEC output trace

module bcr_fec_trace
  import bcr_pkg::*;
(
  input logic                                 core_clk,
  input logic                                 fec_valid,
  input logic                                 fec_first,
  input logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xi,
  input logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_xq,
  input logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yi,
  input logic [LANES*S*OUT_SAMPLE_BITS-1:0]   fec_yq,
  input logic [LANES*S*2-1:0]                 fec_xbits,
  input logic [LANES*S*2-1:0]                 fec_ybits
);

  int file = 0;
  longint cycle = 0;

  // open the file named by +fec_trace
  initial begin
    string path;
    if ($value$plusargs("fec_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "fec_trace: cannot write %s", path);
    end
  end

  // count cycles as the bench does
  always @(posedge core_clk)
    cycle++;

  // Sample at the falling edge, where the bench's monitor samples too, so
  // that the valid cycles of the trace match its +fec_dump lines.
  always @(negedge core_clk)
    if (file != 0)
      $fdisplay(file, "%0d %b %b %h %h %h %h %h %h", cycle, fec_valid, fec_first, fec_xi, fec_xq, fec_yi, fec_yq,
                fec_xbits, fec_ybits);

  final
    if (file != 0)
      $fclose(file);

endmodule

bind bcr_top bcr_fec_trace u_fec_trace (.*);
