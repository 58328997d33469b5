// Workload slot log

module workload_slots_tb;
  timeunit 1fs;
  timeprecision 1fs;

  bcr_tb tb ();

  int log_file;
  string path;

  initial begin
    if (!$value$plusargs("slots_file=%s", path)) begin
      path = "workload_slots.tsv";
    end
    log_file = $fopen(path, "w");
  end

  // log each core edge: cycle, time in fs, core reset, the look-ahead buffer's write flags, FEC valid
  always @(posedge tb.core_clk) begin
    $fwrite(log_file, "%0d\t%0d\t%0d\t%b\t%b\n", bcr_tb_pkg::core_cycle, $time, tb.core_rst_n,
            tb.dut.buf_write_flags, tb.fec_valid);
  end

  final $fclose(log_file);
endmodule
