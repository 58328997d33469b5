// Reset synchronizer

module bcr_reset_sync #(
  parameter bit STAGED = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic stage1;
  logic stage2;
  // verilator lint_off UNUSEDSIGNAL
  logic stage3;
  // verilator lint_on UNUSEDSIGNAL
  logic released;
  logic test_mode_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Give the second stage out too, which falls with the pin
  assign rst_n_early = stage2;

  // Assert the reset at an edge too where synchronous resets take it
  // The two stages above clear at any moment, so a flop that takes them as
  // a synchronous reset could see the reset one edge before its neighbour.
  // A plain stage moves the fall onto a clock edge. The stage copies the
  // reset itself, so an unknown reset stays unknown in simulation.
  if (STAGED) begin : g_staged
    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign released = stage3;
  end else begin : g_direct
    assign stage3 = 1'b0;
    assign released = stage2;
  end

  // Hand the reset to the pin in test mode, so that capture controls it.
  // The choice is built from fixed cells, kept as they stand like the clock
  // gate, so that with test_mode low the output depends on the stages alone
  // and the pin reaches the flops' resets only through the synchronizer.
  INVx1_ASAP7_75t_R u_test_inv (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_test_mux (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(test_mode_n),
    .B2(released),
    .Y(rst_n_out)
  );

endmodule
