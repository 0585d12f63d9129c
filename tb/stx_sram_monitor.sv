module stx_sram_monitor (
  input logic        clk,
  input logic        ring,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [8:0]  address,
  input logic [63:0] data
);

  int monitor;

  initial monitor = stx_activity_pkg::enrol($sformatf("%m"));

  // sampled as the macro model samples its pins
  always @(posedge clk) begin
    if (enable) stx_activity_pkg::access(monitor, ring, write, read, int'(address), data);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist stx_sram_monitor u_activity (
  .clk     (A_CLK),
  .ring    (1'b1),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address (A_ADDR),
  .data    (A_DIN)
);

bind RM_IHPSG13_1P_64x64_c2_bm_bist stx_sram_monitor u_activity (
  .clk     (A_CLK),
  .ring    (1'b0),
  .enable  (A_MEN),
  .write   (A_WEN),
  .read    (A_REN),
  .address ({3'd0, A_ADDR}),
  .data    (A_DIN)
);
