module knoll_stx #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cost_valid,
  output logic        cost_ready,
  input  logic [63:0] cost_data,
  input  logic        cost_soc,
  input  logic        cost_sof,
  output logic        stx_valid,
  input  logic        stx_ready,
  output logic [63:0] stx_data,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  logic clk_rst_n;
  logic cfg_domain_rst_n;
  logic cfg_clear_n;
  logic rst_clk_clear_n;
  logic cfg_rst_clk_clear_n;
  logic handshake_clear_n;

  logic         run;
  logic [9:0]   frame_width;
  logic [7:0]   penalty_slope;
  logic [3:0]   penalty_shift;
  logic [15:0]  penalty_clip;
  logic [7:0]   height_threshold;
  logic [383:0] ground_table;
  logic [383:0] top_table;
  logic [383:0] base_table;
  logic [767:0] distance_table;

  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;

  logic        acc_valid;
  logic [63:0] acc_data;
  logic [8:0]  acc_beat;
  logic        acc_bank;

  logic        column_done;
  logic        column_bank;
  logic [2:0]  column_slot;
  logic [9:0]  column_index;
  logic        column_first;
  logic        frame_end;

  logic [1:0]  data_final;
  logic [63:0] data_select;
  logic [13:0] data_cost;
  logic [1:0]  bank_release;

  logic        decide_valid;
  logic        decide_ready;
  logic [5:0]  decide_argmin;
  logic [2:0]  decide_slot;
  logic [9:0]  decide_column;
  logic        decide_flush;
  logic        decide_repeat;
  logic        bp_write;
  logic [5:0]  bp_addr;
  logic [63:0] bp_data;
  logic        dp_busy;
  logic        traceback_busy;

  logic        dec_valid;
  logic [2:0]  dec_slot;
  logic [5:0]  dec_disparity;
  logic [9:0]  dec_column;
  logic        dec_first;
  logic        dec_last;

  logic [2:0]  entry_slot;
  logic        entry_take;
  logic        entry_valid;
  logic [5:0]  entry_disparity;
  logic [9:0]  entry_column;
  logic        entry_first;
  logic        entry_last;

  logic        wr_valid;
  logic [2:0]  wr_slot;
  logic [8:0]  wr_addr;
  logic [63:0] wr_data;
  logic        rd_valid;
  logic [2:0]  rd_slot;
  logic [8:0]  rd_addr;
  logic [63:0] rd_data;
  logic        rd_data_valid;
  logic        slot_release;
  logic [2:0]  slot_release_slot;

  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        desc_sent;

  logic        in_frame;
  logic        frame_error;
  logic        ingress_idle;
  logic        decision_empty;
  logic        height_idle;
  logic        egress_empty;

  // the flow stitches the chains
  assign scan_out = 9'd0;

  // resets
  stx_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (clk_rst_n)
  );

  stx_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_domain_rst_n)
  );

  // synchronous clears of the register crossing's two halves
  stx_clear_sync u_cfg_clear_sync (
    .clk       (cfg_clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .clear_n   (cfg_clear_n)
  );

  stx_clear_sync u_rst_clk_clear_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .clear_n   (rst_clk_clear_n)
  );

  stx_clear_sync u_cfg_rst_clk_clear_sync (
    .clk       (clk),
    .arst_n    (cfg_rst_n),
    .test_mode (test_mode),
    .clear_n   (cfg_rst_clk_clear_n)
  );

  assign handshake_clear_n = rst_clk_clear_n & cfg_rst_clk_clear_n;

  // register port
  stx_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_domain_rst_n),
    .cfg_clear_n (cfg_clear_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .port_req    (port_req),
    .port_we     (port_we),
    .port_addr   (port_addr),
    .port_wdata  (port_wdata),
    .port_ack    (port_ack),
    .port_rdata  (port_rdata)
  );

  stx_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .handshake_clear_n (handshake_clear_n),
    .scan_en           (scan_en),
    .port_req          (port_req),
    .port_we           (port_we),
    .port_addr         (port_addr),
    .port_wdata        (port_wdata),
    .port_ack          (port_ack),
    .port_rdata        (port_rdata),
    .in_frame          (in_frame),
    .frame_error       (frame_error),
    .ingress_idle      (ingress_idle),
    .dp_busy           (dp_busy | traceback_busy),
    .decision_empty    (decision_empty),
    .height_idle       (height_idle),
    .egress_empty      (egress_empty),
    .run               (run),
    .frame_width       (frame_width),
    .penalty_slope     (penalty_slope),
    .penalty_shift     (penalty_shift),
    .penalty_clip      (penalty_clip),
    .height_threshold  (height_threshold),
    .ground_table      (ground_table),
    .top_table         (top_table),
    .base_table        (base_table),
    .distance_table    (distance_table)
  );

  // stream in
  stx_ingress u_ingress (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .run               (run),
    .frame_width       (frame_width),
    .cost_valid        (cost_valid),
    .cost_ready        (cost_ready),
    .cost_data         (cost_data),
    .cost_soc          (cost_soc),
    .cost_sof          (cost_sof),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .bank_release      (bank_release),
    .acc_valid         (acc_valid),
    .acc_data          (acc_data),
    .acc_beat          (acc_beat),
    .acc_bank          (acc_bank),
    .column_done       (column_done),
    .column_bank       (column_bank),
    .column_slot       (column_slot),
    .column_index      (column_index),
    .column_first      (column_first),
    .frame_end         (frame_end),
    .wr_valid          (wr_valid),
    .wr_slot           (wr_slot),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .frame_error       (frame_error),
    .in_frame          (in_frame),
    .ingress_idle      (ingress_idle)
  );

  stx_ring u_ring (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .scan_en       (scan_en),
    .wr_valid      (wr_valid),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

  // decision path
  stx_accum u_accum (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .scan_en      (scan_en),
    .ground_table (ground_table),
    .top_table    (top_table),
    .base_table   (base_table),
    .acc_valid    (acc_valid),
    .acc_data     (acc_data),
    .acc_beat     (acc_beat),
    .acc_bank     (acc_bank),
    .bank_release (bank_release),
    .data_select  (data_select),
    .data_final   (data_final),
    .data_cost    (data_cost)
  );

  stx_dp #(
    .LANES (LANES)
  ) u_dp (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .scan_en        (scan_en),
    .distance_table (distance_table),
    .penalty_slope  (penalty_slope),
    .penalty_shift  (penalty_shift),
    .penalty_clip   (penalty_clip),
    .column_done    (column_done),
    .column_bank    (column_bank),
    .column_slot    (column_slot),
    .column_index   (column_index),
    .column_first   (column_first),
    .frame_end      (frame_end),
    .data_final     (data_final),
    .data_select    (data_select),
    .data_cost      (data_cost),
    .bank_release   (bank_release),
    .decide_valid   (decide_valid),
    .decide_ready   (decide_ready),
    .decide_argmin  (decide_argmin),
    .decide_slot    (decide_slot),
    .decide_column  (decide_column),
    .decide_flush   (decide_flush),
    .decide_repeat  (decide_repeat),
    .bp_write       (bp_write),
    .bp_addr        (bp_addr),
    .bp_data        (bp_data),
    .dp_busy        (dp_busy)
  );

  stx_traceback u_traceback (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .decide_valid   (decide_valid),
    .decide_ready   (decide_ready),
    .decide_argmin  (decide_argmin),
    .decide_slot    (decide_slot),
    .decide_column  (decide_column),
    .decide_flush   (decide_flush),
    .decide_repeat  (decide_repeat),
    .bp_write       (bp_write),
    .bp_addr        (bp_addr),
    .bp_data        (bp_data),
    .dec_valid      (dec_valid),
    .dec_slot       (dec_slot),
    .dec_disparity  (dec_disparity),
    .dec_column     (dec_column),
    .dec_first      (dec_first),
    .dec_last       (dec_last),
    .traceback_busy (traceback_busy)
  );

  // stream out
  stx_decision u_decision (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .dec_valid       (dec_valid),
    .dec_slot        (dec_slot),
    .dec_disparity   (dec_disparity),
    .dec_column      (dec_column),
    .dec_first       (dec_first),
    .dec_last        (dec_last),
    .entry_slot      (entry_slot),
    .entry_take      (entry_take),
    .entry_valid     (entry_valid),
    .entry_disparity (entry_disparity),
    .entry_column    (entry_column),
    .entry_first     (entry_first),
    .entry_last      (entry_last),
    .decision_empty  (decision_empty)
  );

  stx_height u_height (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .base_table        (base_table),
    .height_threshold  (height_threshold),
    .entry_slot        (entry_slot),
    .entry_take        (entry_take),
    .entry_valid       (entry_valid),
    .entry_disparity   (entry_disparity),
    .entry_column      (entry_column),
    .entry_first       (entry_first),
    .entry_last        (entry_last),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rd_data_valid     (rd_data_valid),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_sent         (desc_sent),
    .height_idle       (height_idle)
  );

  stx_egress u_egress (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_data    (desc_data),
    .stx_valid    (stx_valid),
    .stx_ready    (stx_ready),
    .stx_data     (stx_data),
    .desc_sent    (desc_sent),
    .egress_empty (egress_empty)
  );

endmodule
