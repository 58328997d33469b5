// Clock edges that each gate lets through

module gate_activity (
  input logic clk,
  input logic gclk
);
  longint unsigned clocks = 0;
  longint unsigned passed = 0;

  always @(posedge clk) clocks++;
  always @(posedge gclk) passed++;

  // append to the file that the run names, after the bench's verdict
  final begin : report
    string path;
    int file;
    if (!$value$plusargs("gate_file=%s", path)) begin
      path = "gate_activity.txt";
    end
    file = $fopen(path, "a");
    $fdisplay(file, "GATE %m %0d %0d", clocks, passed);
    $fclose(file);
  end
endmodule

bind bcr_clock_gate gate_activity u_activity (.clk(clk), .gclk(gclk));
