module stx_clear_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic clear_n
);

  logic stage1;
  logic stage2;

  // a synchronous clear from an asynchronous reset pin: asserted and released
  // at the second rising edge of clk after the pin falls or rises, so the
  // registers that it clears change only at rising edges of clk
  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // the pin drives the clear directly in test mode
  assign clear_n = test_mode ? arst_n : stage2;

endmodule
