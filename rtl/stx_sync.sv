module stx_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // cleared synchronously, so the stages change only at a rising edge of clk
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

  // checks
  always @(stage1 or stage2) begin
    a_stages_at_clk_edge: assert ($time == 0 || (clk && !$sampled(clk)))
      else $error("a synchronizer stage changed between rising edges of clk");
  end

endmodule
