// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_chains.svh"

  localparam int SPARE = 128;
  localparam real HALF_PERIOD = 5.0;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int SHIFTS = longest() + SPARE;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`include "scan_dut.svh"

  bit pattern [CHAINS][SHIFTS];
  logic seen [CHAINS][SHIFTS + 1];

  // A different pseudo-random sequence on every chain, so that two
  // crossed chains cannot pass
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][shift] = state[0];
      end
    end
  end

  initial begin
    automatic int failed = 0;

    // Shift: apply a bit while the clock is low, sample after the edge
    #1;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      #(HALF_PERIOD - 1.0);
      clock = 1'b1;
      #(HALF_PERIOD - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][shift + 1] = scan_out[chain];
      #1.0;
      clock = 1'b0;
      #1.0;
      if ((shift + 1) % 256 == 0)
        $display("scan_shift_tb: %0d of %0d shifts", shift + 1, SHIFTS);
    end

    // Compare each chain's output with its input, one chain length later
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int first_known = 0;
      automatic int wrong = 0;
      for (int shift = 1; shift <= SHIFTS; shift++)
        if (first_known == 0 && !$isunknown(seen[chain][shift]))
          first_known = shift;
      for (int shift = LENGTH[chain]; shift <= SHIFTS; shift++)
        if (seen[chain][shift] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain]))
          wrong++;
      if (wrong == 0 && first_known == LENGTH[chain])
        $display("pass  chain %0d: %0d flops, %s, first known bit after %0d shifts, %0d bits compared",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", first_known,
                 SHIFTS - LENGTH[chain] + 1);
      else begin
        $display("FAIL  chain %0d: %0d flops, first known bit %s, %0d of %0d bits wrong",
                 chain, LENGTH[chain], first_known ? $sformatf("after %0d shifts", first_known) : "never",
                 wrong, SHIFTS - LENGTH[chain] + 1);
        failed++;
      end
    end

    if (failed == 0)
      $display("PASS  scan shift: %0d chains", CHAINS);
    else
      $error("FAIL  scan shift: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
