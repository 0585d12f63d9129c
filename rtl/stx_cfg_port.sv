module stx_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_clear_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  logic req_pin;
  logic ack_sync;
  logic answer;
  logic acked;
  logic acked_next;

  // the cfg_clk half is cleared synchronously, so it changes only at rising
  // edges of cfg_clk, and so do the load enables of the held registers; at
  // the third edge after cfg_rst_n falls the clk half has already been cleared
  always_ff @(posedge cfg_clk) begin
    if (!cfg_clear_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  // held request, no reset
  // these stay put while port_req is high, so a reset of either domain
  // can never hand the clk half a cleared address or data word
  always_ff @(posedge cfg_clk) begin
    if (!port_req) begin
      port_we    <= cfg_we;
      port_addr  <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  stx_sync u_ack_sync (
    .clk      (cfg_clk),
    .clear_n  (cfg_clear_n),
    .async_in (port_ack),
    .sync_out (ack_sync)
  );

  assign answer = port_req & ack_sync;

  // request and acknowledge
  always_comb begin
    acked_next = acked;
    if (!cfg_clear_n) begin
      acked_next = 1'b0;
    end else if (answer) begin
      acked_next = 1'b1;
    end else if (!req_pin) begin
      acked_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    acked <= acked_next;
    if (!cfg_clear_n) begin
      port_req <= 1'b0;
    end else if (answer) begin
      port_req <= 1'b0;
    end else if (req_pin && !acked && !ack_sync) begin
      port_req <= 1'b1;
    end
  end

  // the pin follows the acknowledge state and falls as soon as cfg_rst_n
  // does; it drives nothing inside the block
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= acked_next;
    end
  end

  // held read data, no reset
  always_ff @(posedge cfg_clk) begin
    if (answer) begin
      cfg_rdata <= port_rdata;
    end
  end

  // checks
  always @(req_pin or port_req or acked) begin
    a_state_at_cfg_clk_edge: assert ($time == 0 || (cfg_clk && !$sampled(cfg_clk)))
      else $error("the cfg_clk half changed between rising edges of cfg_clk");
  end

endmodule
