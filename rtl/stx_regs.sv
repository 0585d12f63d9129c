module stx_regs #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handshake_clear_n,
  input  logic         scan_en,
  input  logic         port_req,
  input  logic         port_we,
  input  logic [7:0]   port_addr,
  input  logic [31:0]  port_wdata,
  output logic         port_ack,
  output logic [31:0]  port_rdata,
  input  logic         in_frame,
  input  logic         frame_error,
  input  logic         ingress_idle,
  input  logic         dp_busy,
  input  logic         decision_empty,
  input  logic         height_idle,
  input  logic         egress_empty,
  output logic         run,
  output logic [9:0]   frame_width,
  output logic [7:0]   penalty_slope,
  output logic [3:0]   penalty_shift,
  output logic [15:0]  penalty_clip,
  output logic [7:0]   height_threshold,
  output logic [383:0] ground_table,
  output logic [383:0] top_table,
  output logic [383:0] base_table,
  output logic [767:0] distance_table
);

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_ERR         = 8'h02;
  localparam logic [7:0] ADDR_FRAME_WIDTH = 8'h03;
  localparam logic [7:0] ADDR_PENALTY     = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT      = 8'h05;
  localparam logic [7:0] ADDR_CONFIG      = 8'h06;

  localparam logic [1:0] PAGE_GROUND   = 2'd1;
  localparam logic [1:0] PAGE_WINDOW   = 2'd2;
  localparam logic [1:0] PAGE_DISTANCE = 2'd3;

  logic        req_sync;
  logic        access;
  logic        served;
  logic        confirmed;
  logic        write;
  logic        pipeline_idle;
  logic        idle;
  logic [4:0]  err;
  logic        idle_only;
  logic        busy_error;
  logic        refused_error;
  logic        value_error;
  logic [4:0]  err_clear;
  logic        table_write;
  logic [1:0]  page;
  logic [5:0]  entry;
  logic [31:0] read_value;

  // request handshake
  // the clk half is cleared synchronously, so it changes only at rising edges
  // of clk, and so do access and write, the load enables that it drives
  stx_sync u_req_sync (
    .clk      (clk),
    .clear_n  (handshake_clear_n),
    .async_in (port_req),
    .sync_out (req_sync)
  );

  assign access = req_sync & ~served;
  assign write  = access & port_we;

  // a transfer is served at the rising edge that ends its access cycle (the
  // load edge) and acknowledged at the second edge after it. rst_n clears the
  // registers behind read_value asynchronously, so its assertion can change
  // read_value inside the access cycle. The first stage of rst_n's clear
  // synchronizer samples rst_n at the load edge too, and a low sample clears
  // the clk half at the second edge after it, before port_ack can rise: a
  // transfer whose load edge met the reset is not acknowledged, and is served
  // again once the reset ends. This holds while the clears reach port_rdata
  // later than rst_n reaches that first stage.
  always_ff @(posedge clk) begin
    if (!handshake_clear_n || !req_sync) begin
      served    <= 1'b0;
      confirmed <= 1'b0;
      port_ack  <= 1'b0;
    end else begin
      served    <= 1'b1;
      confirmed <= served;
      port_ack  <= confirmed;
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipeline_idle <= 1'b1;
    end else begin
      pipeline_idle <= ingress_idle & ~dp_busy & decision_empty & height_idle & egress_empty;
    end
  end

  assign idle = ~run & pipeline_idle;

  // write checks
  assign page   = port_addr[7:6];
  assign entry  = port_addr[5:0];
  assign idle_only = (port_addr == ADDR_FRAME_WIDTH) | (port_addr == ADDR_PENALTY) | (port_addr == ADDR_HEIGHT) | (page != 2'd0);

  assign busy_error    = write & idle_only & ~idle;
  assign refused_error = write & (port_addr == ADDR_CTRL) & port_wdata[0] & err[0];
  assign value_error   = write & (port_addr == ADDR_FRAME_WIDTH) & (port_wdata[9:0] == 10'd0);
  assign err_clear     = (write && port_addr == ADDR_ERR) ? port_wdata[4:0] : 5'd0;

  // error flags, a set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= 5'b00001;
    end else begin
      err <= (err & ~err_clear) | {value_error, refused_error, busy_error, frame_error, 1'b0};
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (write && port_addr == ADDR_CTRL) begin
      run <= port_wdata[0] & ~err[0];
    end
  end

  // parameters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= 10'd256;
    end else if (write && idle && port_addr == ADDR_FRAME_WIDTH && port_wdata[9:0] != 10'd0) begin
      frame_width <= port_wdata[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      penalty_slope <= 8'd0;
      penalty_shift <= 4'd0;
      penalty_clip  <= 16'd0;
    end else if (write && idle && port_addr == ADDR_PENALTY) begin
      penalty_slope <= port_wdata[7:0];
      penalty_shift <= port_wdata[11:8];
      penalty_clip  <= port_wdata[31:16];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height_threshold <= 8'd0;
    end else if (write && idle && port_addr == ADDR_HEIGHT) begin
      height_threshold <= port_wdata[7:0];
    end
  end

  // tables, one clock gate per entry
  assign table_write = write & idle;

  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        ground_clk;
    logic        window_clk;
    logic        distance_clk;
    logic [5:0]  ground;
    logic [5:0]  top;
    logic [5:0]  base;
    logic [11:0] distance;

    stx_clock_gate u_ground_gate (
      .clk         (clk),
      .enable      (table_write && port_addr == {PAGE_GROUND, 6'(e)}),
      .test_enable (scan_en),
      .gated_clk   (ground_clk)
    );

    stx_clock_gate u_window_gate (
      .clk         (clk),
      .enable      (table_write && port_addr == {PAGE_WINDOW, 6'(e)}),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    stx_clock_gate u_distance_gate (
      .clk         (clk),
      .enable      (table_write && port_addr == {PAGE_DISTANCE, 6'(e)}),
      .test_enable (scan_en),
      .gated_clk   (distance_clk)
    );

    always_ff @(posedge ground_clk or negedge rst_n) begin
      if (!rst_n) begin
        ground <= 6'd0;
      end else begin
        ground <= port_wdata[5:0];
      end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        top  <= 6'd0;
        base <= 6'd0;
      end else begin
        top  <= port_wdata[5:0];
        base <= port_wdata[13:8];
      end
    end

    always_ff @(posedge distance_clk or negedge rst_n) begin
      if (!rst_n) begin
        distance <= 12'd0;
      end else begin
        distance <= port_wdata[11:0];
      end
    end

    assign ground_table[6*e +: 6]     = ground;
    assign top_table[6*e +: 6]        = top;
    assign base_table[6*e +: 6]       = base;
    assign distance_table[12*e +: 12] = distance;
  end

  // read back
  always_comb begin
    read_value = 32'd0;
    case (page)
      PAGE_GROUND: begin
        read_value[5:0] = ground_table[6*entry +: 6];
      end
      PAGE_WINDOW: begin
        read_value[5:0]  = top_table[6*entry +: 6];
        read_value[13:8] = base_table[6*entry +: 6];
      end
      PAGE_DISTANCE: begin
        read_value[11:0] = distance_table[12*entry +: 12];
      end
      default: begin
        case (port_addr)
          ADDR_CTRL:        read_value[0]     = run;
          ADDR_STATUS:      read_value[1:0]   = {in_frame, idle};
          ADDR_ERR:         read_value[4:0]   = err;
          ADDR_FRAME_WIDTH: read_value[9:0]   = frame_width;
          ADDR_PENALTY:     read_value        = {penalty_clip, 4'd0, penalty_shift, penalty_slope};
          ADDR_HEIGHT:      read_value[7:0]   = height_threshold;
          ADDR_CONFIG:      read_value[7:0]   = 8'(LANES);
          default:          read_value        = 32'd0;
        endcase
      end
    endcase
  end

  // held read data, no reset
  // loaded only at the load edge, so it stays unchanged through a clk domain
  // reset while the cfg_clk half may still be taking it
  always_ff @(posedge clk) begin
    if (access) begin
      port_rdata <= read_value;
    end
  end

  // checks
  always @(port_ack) begin
    a_ack_at_clk_edge: assert ($time == 0 || (clk && !$sampled(clk)))
      else $error("port_ack changed between rising edges of clk");
  end

  // rst_n is the only signal that changes read_value between rising edges of
  // clk; a transfer whose access cycle it struck (rst_n sampled high at the
  // edge before the load edge and low at the load edge) is not acknowledged
  // at the three edges after its load edge, by which the clear has dropped it
  a_struck_transfer_unacknowledged: assert property (@(posedge clk)
    !(port_ack && (($past(access && !rst_n, 1) && $past(rst_n, 2)) ||
                   ($past(access && !rst_n, 2) && $past(rst_n, 3)) ||
                   ($past(access && !rst_n, 3) && $past(rst_n, 4)))))
    else $error("a transfer was acknowledged although rst_n fell in its access cycle");

endmodule
