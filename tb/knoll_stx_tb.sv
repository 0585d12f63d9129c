module knoll_stx_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int COLUMN_BEATS = 512;
  localparam int MAX_WORDS = 262144;
  localparam int MAX_COLUMNS = 4096;
  localparam int MAX_ENTRIES = 1024;
  localparam int ACK_TIMEOUT = 400;
  localparam int DESCRIPTOR_TIMEOUT = 20000;
  localparam int IDLE_POLLS = 4000;
  localparam real CFG_HALF_NS = 12.5;
  localparam real CFG_PHASE_NS = 3.701;
  localparam real RESET_NS = 100.0;
  localparam real PIN_DELAY_NS = 0.001;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ERR = 8'h02;
  localparam logic [7:0] ADDR_FRAME_WIDTH = 8'h03;
  localparam logic [7:0] ADDR_PENALTY = 8'h04;
  localparam logic [7:0] ADDR_HEIGHT = 8'h05;
  localparam logic [7:0] ADDR_CONFIG = 8'h06;
  localparam logic [7:0] ADDR_GROUND = 8'h40;
  localparam logic [7:0] ADDR_WINDOW = 8'h80;
  localparam logic [7:0] ADDR_DISTANCE = 8'hC0;

  localparam logic [31:0] ERR_RESET = 32'h01;
  localparam logic [31:0] ERR_FRAME = 32'h02;
  localparam logic [31:0] ERR_BUSY = 32'h04;
  localparam logic [31:0] ERR_REFUSED = 32'h08;
  localparam logic [31:0] ERR_VALUE = 32'h10;
  localparam logic [31:0] ERR_ALL = 32'h1F;

  localparam int CLK_RESET = 1;
  localparam int CFG_RESET = 2;
  localparam int BOTH_RESETS = 3;

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_RUN = 2;

  localparam int EGRESS_OPEN = 0;
  localparam int EGRESS_RANDOM = 1;

  localparam int STREAM_MATCHER = 0;
  localparam int STREAM_EGRESS = 1;
  localparam int STREAM_RESET = 2;
  localparam int STREAM_HOST = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic cost_valid = 1'b0;
  logic cost_ready;
  logic [63:0] cost_data = '0;
  logic cost_soc = 1'b0;
  logic cost_sof = 1'b0;
  logic stx_valid;
  logic stx_ready = 1'b0;
  logic [63:0] stx_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  knoll_stx dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cost_valid (cost_valid),
    .cost_ready (cost_ready),
    .cost_data  (cost_data),
    .cost_soc   (cost_soc),
    .cost_sof   (cost_sof),
    .stx_valid  (stx_valid),
    .stx_ready  (stx_ready),
    .stx_data   (stx_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  int error_count = 0;
  real period_ns = 8.33;
  real clk_half_ns = 4.165;
  longint cycle = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.33;
    clk_half_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  // cfg_clk phase is odd so that its edges never meet those of clk
  initial begin
    #(CFG_PHASE_NS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_NS);
      cfg_clk = 1'b0;
      #(CFG_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (%0.3f ns, cycle %0d)", test_name, message, $realtime, cycle);
    if (error_count >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, error_count);
      $finish;
    end
  endfunction

  int unsigned random_state [4];

  function automatic void seed_random(input int value);
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = (value * 32'h9E37_79B9) ^ ((stream + 1) * 32'h85EB_CA6B);
      if (random_state[stream] == 0) random_state[stream] = 32'h1234_5678;
    end
  endfunction

  function automatic int unsigned random_word(input int stream);
    int unsigned state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random_word(stream) % limit);
  endfunction

  function automatic real random_fraction(input int stream);
    return (random_word(stream) % 1000 + 0.5) / 1000.0;
  endfunction

  // case files
  logic [47:0] config_words [MAX_ENTRIES];
  logic [71:0] beat_words [MAX_WORDS];
  logic [67:0] expect_words [MAX_COLUMNS];
  int config_count;
  int beat_count;
  int expected_count;
  string case_name;
  int case_width;

  // memory activity, reported by the monitors bound to the macros
  function automatic void activity_failures();
    while (stx_activity_pkg::failures.size() > 0) fail(stx_activity_pkg::failures.pop_front());
  endfunction

  always @(posedge clk) begin
    if (rst_n && cost_valid && cost_ready) stx_activity_pkg::beat_transferred(cost_data, cost_sof, cost_soc);
  end

  always @(negedge clk) begin
    stx_activity_pkg::now = cycle;
    if (stx_activity_pkg::failures.size() > 0) activity_failures();
  end

  always @(negedge rst_n) stx_activity_pkg::reset_fell(case_width);

  always @(posedge rst_n) stx_activity_pkg::reset_rose();

  // writes made in class tasks do not wake the design's logic in Verilator,
  // so only these processes drive its inputs, 1 ps after each falling edge
  logic drive_valid = 1'b0;
  logic drive_sof = 1'b0;
  logic drive_soc = 1'b0;
  logic [63:0] drive_data = '0;
  logic host_req = 1'b0;
  logic host_we = 1'b0;
  logic [7:0] host_addr = '0;
  logic [31:0] host_wdata = '0;

  always @(negedge clk) begin
    #(PIN_DELAY_NS);
    cost_valid = drive_valid;
    cost_sof = drive_sof;
    cost_soc = drive_soc;
    cost_data = drive_data;
  end

  always @(negedge cfg_clk) begin
    #(PIN_DELAY_NS);
    cfg_req = host_req;
    cfg_we = host_we;
    cfg_addr = host_addr;
    cfg_wdata = host_wdata;
  end

  // register port host
  semaphore host_grant = new(1);
  int cfg_resets = 0;
  int clk_resets = 0;
  logic run_written = 1'b0;
  logic host_quiet = 1'b1;

  always @(negedge rst_n) clk_resets++;

  // the host is reset with its port
  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    host_req = 1'b0;
    cfg_req = 1'b0;
  end

  // reset pulses at the minimum length
  event reset_go;
  int reset_kind = 0;
  real reset_delay_ns = 0.0;
  real reset_length_ns = RESET_NS;
  realtime reset_strike_time = 0;
  realtime reset_release_time = 0;
  int reset_strikes = 0;
  int reset_releases = 0;

  always @(reset_go) begin
    #(reset_delay_ns);
    reset_strike_time = $realtime;
    if (reset_kind & CLK_RESET) rst_n = 1'b0;
    if (reset_kind & CFG_RESET) cfg_rst_n = 1'b0;
    reset_strikes++;
    #(reset_length_ns);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    reset_release_time = $realtime;
    reset_releases++;
  end

  // framing rules as seen from the pins
  logic mirror_run = 1'b0;
  logic mirror_open = 1'b0;
  int mirror_beat = 0;
  int mirror_column = 0;
  int mirror_frame = 0;
  int column_starts = 0;
  longint column_start_cycle = 0;
  logic mirror_fault = 1'b0;
  logic fault_new = 1'b0;
  logic stop_at_boundary = 1'b0;

  int completed_columns = 0;
  int owed = 0;
  longint first_beat_cycle [MAX_COLUMNS];
  longint last_beat_cycle [MAX_COLUMNS];
  int column_position [MAX_COLUMNS];
  int column_frame [MAX_COLUMNS];
  logic frame_closed [MAX_COLUMNS];
  int frame_last [MAX_COLUMNS];
  logic matcher_paused [MAX_COLUMNS];

  function automatic void mirror_start_frame();
    mirror_open = 1'b1;
    mirror_column = 0;
    mirror_beat = 0;
    frame_closed[mirror_frame] = 1'b0;
    frame_last[mirror_frame] = -1;
  endfunction

  function automatic void mirror_end_frame();
    if (mirror_open) begin
      frame_closed[mirror_frame] = 1'b1;
      frame_last[mirror_frame] = mirror_column > 0 ? completed_columns - 1 : -1;
      mirror_frame++;
    end
    mirror_open = 1'b0;
    mirror_beat = 0;
  endfunction

  function automatic void mirror_fault_seen();
    mirror_fault = 1'b1;
    fault_new = 1'b1;
  endfunction

  function automatic void mirror_begin_column(input longint at_cycle);
    mirror_beat = 1;
    column_starts++;
    column_start_cycle = at_cycle;
  endfunction

  function automatic void mirror_complete_column(input longint at_cycle);
    if (completed_columns < MAX_COLUMNS) begin
      first_beat_cycle[completed_columns] = column_start_cycle;
      last_beat_cycle[completed_columns] = at_cycle;
      column_position[completed_columns] = mirror_column;
      column_frame[completed_columns] = mirror_frame;
    end
    completed_columns++;
    owed++;
    mirror_column++;
    mirror_beat = 0;
    if (mirror_column == case_width || stop_at_boundary) mirror_end_frame();
    if (stop_at_boundary) begin
      stop_at_boundary = 1'b0;
      mirror_run = 1'b0;
    end
  endfunction

  function automatic void mirror_transfer(input logic sof, input logic soc, input longint at_cycle);
    if (!mirror_run) return;
    if (!mirror_open) begin
      if (sof && soc) begin
        mirror_start_frame();
        mirror_begin_column(at_cycle);
      end else if (sof || soc) begin
        mirror_fault_seen();
      end
    end else if (mirror_beat == 0) begin
      if (sof && soc) begin
        mirror_fault_seen();
        mirror_end_frame();
        mirror_start_frame();
        mirror_begin_column(at_cycle);
      end else if (!soc) begin
        mirror_fault_seen();
        mirror_end_frame();
      end else begin
        mirror_begin_column(at_cycle);
      end
    end else begin
      if (sof && soc) begin
        mirror_fault_seen();
        mirror_end_frame();
        mirror_start_frame();
        mirror_begin_column(at_cycle);
      end else if (sof || soc) begin
        mirror_fault_seen();
        mirror_end_frame();
      end else begin
        mirror_beat++;
        if (mirror_beat == COLUMN_BEATS) mirror_complete_column(at_cycle);
      end
    end
  endfunction

  function automatic logic inside_column();
    return mirror_run && mirror_open && mirror_beat > 0;
  endfunction

  // descriptor bookkeeping
  int taken_count = 0;
  longint worst_latency = 0;
  longint ready_checks = 0;
  longint held_cycles = 0;
  logic compare_data = 1'b1;
  logic checks_suspended = 1'b1;
  logic traffic_abort = 1'b0;
  logic check_faults = 1'b0;

  function automatic void begin_epoch();
    taken_count = 0;
    completed_columns = 0;
    worst_latency = 0;
    ready_checks = 0;
    held_cycles = 0;
    mirror_open = 1'b0;
    mirror_beat = 0;
    mirror_column = 0;
    mirror_frame = 0;
    mirror_fault = 1'b0;
    fault_new = 1'b0;
    stop_at_boundary = 1'b0;
    for (int index = 0; index < MAX_COLUMNS; index++) matcher_paused[index] = 1'b0;
    compare_data = 1'b1;
    traffic_abort = 1'b0;
    checks_suspended = 1'b0;
  endfunction

  function automatic void descriptor_taken(input logic [63:0] data, input longint at_cycle);
    int index = taken_count;
    logic [11:0] framing;
    logic [11:0] got;
    logic last;
    taken_count++;
    if (compare_data) begin
      if (index >= expected_count) begin
        fail($sformatf("descriptor %0d: not expected, got %h", index, data));
        return;
      end
      if (data !== expect_words[index][63:0]) fail($sformatf("descriptor %0d: expected %h, got %h", index, expect_words[index][63:0], data));
    end
    if (index >= completed_columns || index >= MAX_COLUMNS) begin
      fail($sformatf("descriptor %0d (%h) left before its column was complete", index, data));
      return;
    end
    if (frame_closed[column_frame[index]]) last = frame_last[column_frame[index]] == index;
    else if (index + 1 < completed_columns && column_frame[index + 1] == column_frame[index]) last = 1'b0;
    else begin
      fail($sformatf("descriptor %0d (%h) left while its frame could still grow", index, data));
      return;
    end
    framing = {last, column_position[index] == 0, 10'(column_position[index])};
    got = {data[29], data[28], data[9:0]};
    if (got !== framing) fail($sformatf("descriptor %0d: column, first and last are %h by the framing rules, got %h in %h", index, framing, got, data));
    if (at_cycle - last_beat_cycle[index] > worst_latency) worst_latency = at_cycle - last_beat_cycle[index];
  endfunction

  // egress
  int egress_mode = EGRESS_OPEN;
  logic egress_hold = 1'b0;
  logic egress_state = 1'b1;
  int egress_count = 0;
  logic egress_valid = 1'b0;
  logic egress_ready = 1'b0;
  logic [63:0] egress_data = '0;
  int egress_resets = 0;

  function automatic logic next_ready();
    if (egress_hold) return 1'b0;
    if (egress_mode == EGRESS_OPEN) return 1'b1;
    if (egress_count == 0) begin
      egress_state = random_below(STREAM_EGRESS, 8) >= 3;
      egress_count = 1 + random_below(STREAM_EGRESS, egress_state ? 40 : 24);
    end
    egress_count--;
    return egress_state;
  endfunction

  always @(negedge clk) begin
    if (rst_n && egress_resets == clk_resets && egress_valid && egress_ready) owed--;
    if (rst_n && egress_resets == clk_resets && egress_valid && egress_ready) stx_activity_pkg::descriptor_taken(egress_data, cycle);
    if (!checks_suspended && rst_n && egress_resets == clk_resets) begin
      if (egress_valid && egress_ready) begin
        descriptor_taken(egress_data, cycle);
      end else if (egress_valid) begin
        held_cycles++;
        if (!stx_valid) fail($sformatf("stx_valid fell before descriptor %0d was taken", taken_count));
        else if (stx_data !== egress_data) fail($sformatf("stx_data changed from %h to %h before it was taken", egress_data, stx_data));
      end
    end
    egress_resets = clk_resets;
    stx_ready = next_ready();
    egress_valid = stx_valid && rst_n;
    egress_ready = stx_ready;
    egress_data = stx_data;
  end

  // output checks in every cycle
  logic reset_checks = 1'b0;
  int clk_edges = 0;
  int cfg_edges = 0;
  logic clk_served = 1'b0;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic read_before = 1'b0;
  logic [31:0] rdata_held = '0;
  longint ready_cycles = 0;

  // each domain leaves reset at the second rising edge after its pin rises,
  // and its registered outputs follow at the third
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) clk_edges <= 0;
    else if (clk_edges < 3) clk_edges <= clk_edges + 1;
  end

  always @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) cfg_edges <= 0;
    else if (cfg_edges < 3) cfg_edges <= cfg_edges + 1;
  end

  always @(negedge rst_n) owed = 0;

  // outputs of the previous edge, against the mirror as of the falling edge between
  always @(posedge clk) begin
    if (rst_n && clk_edges >= 2) clk_served = 1'b1;
    if (reset_checks) begin
      if ($isunknown({cost_ready, stx_valid})) fail($sformatf("cost_ready %b, stx_valid %b", cost_ready, stx_valid));
      if (!rst_n || clk_edges < 3) begin
        if (cost_ready !== 1'b0) fail("cost_ready high while the clk domain is in reset");
        if (stx_valid !== 1'b0) fail("stx_valid high while the clk domain is in reset");
      end else begin
        if (stx_valid && owed <= 0) fail($sformatf("stx_valid high with no descriptor owed (%h)", stx_data));
        if (stx_valid && $isunknown(stx_data)) fail($sformatf("stx_data %h while stx_valid is high", stx_data));
        if (inside_column() || owed <= 1) begin
          ready_cycles++;
          if (cost_ready !== 1'b1) fail($sformatf("cost_ready low with %0d descriptors owed, %0s", owed, inside_column() ? "inside a column" : "between columns"));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (reset_checks) begin
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack %b", cfg_ack));
      if (!cfg_rst_n || cfg_edges < 3) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack high while the cfg_clk domain is in reset");
      end else begin
        if (cfg_ack && !ack_before) begin
          if (!req_before) fail("cfg_ack rose without a request");
          if (!clk_served) fail("cfg_ack rose before the clk domain was out of reset to serve the request");
          rdata_held = cfg_rdata;
        end
        if (!cfg_ack && ack_before && req_before) fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack && !cfg_we && $isunknown(cfg_rdata)) fail($sformatf("cfg_rdata %h while cfg_ack is high", cfg_rdata));
        if (cfg_ack && ack_before && read_before && cfg_rdata !== rdata_held) fail($sformatf("cfg_rdata moved from %h to %h while cfg_ack was high", rdata_held, cfg_rdata));
      end
    end
    if (cfg_req && !req_before) clk_served = 1'b0;
    ack_before = cfg_ack && cfg_rst_n;
    req_before = cfg_req;
    read_before = !cfg_we;
  end

  always @(negedge rst_n) begin
    #0.01;
    if (reset_checks && !rst_n && (cost_ready !== 1'b0 || stx_valid !== 1'b0)) fail("cost_ready or stx_valid not cleared as rst_n fell");
  end

  always @(negedge cfg_rst_n) begin
    #0.01;
    if (reset_checks && !cfg_rst_n && cfg_ack !== 1'b0) fail("cfg_ack not cleared as cfg_rst_n fell");
  end

  // descriptor handshake
  property descriptor_held;
    @(posedge clk) disable iff (!rst_n || !reset_checks) stx_valid && !stx_ready |=> stx_valid && $stable(stx_data);
  endproperty

  assert property (descriptor_held) else fail("stx_valid or stx_data moved while the descriptor waited");

  always @(negedge clk) begin
    if (stx_valid && rst_n && reset_checks) assert (stx_data[31:30] == 2'b00 && stx_data[63:46] == 18'd0) else fail($sformatf("reserved descriptor bits set in %h", stx_data));
  end

  // ingress
  logic matcher_stalls = 1'b0;
  logic matcher_hold = 1'b0;
  logic matcher_quiet = 1'b1;

  logic hold_at_stop = 1'b0;
  int width_override = 0;
  int cut_beats = 0;

  // register map
  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address == ADDR_CTRL) return 32'h0000_0001;
    if (address == ADDR_FRAME_WIDTH) return 32'h0000_03FF;
    if (address == ADDR_PENALTY) return 32'hFFFF_0FFF;
    if (address == ADDR_HEIGHT) return 32'h0000_00FF;
    if (address >= ADDR_GROUND && address < ADDR_WINDOW) return 32'h0000_003F;
    if (address >= ADDR_WINDOW && address < ADDR_DISTANCE) return 32'h0000_3F3F;
    if (address >= ADDR_DISTANCE) return 32'h0000_0FFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] register_pattern(input logic [7:0] address, input int pass);
    logic [31:0] pattern = {address ^ 8'h5A, ~address, address ^ 8'hC3, address} * 32'h0101_0101 ^ 32'hA5C3_963C;
    if (address == ADDR_FRAME_WIDTH) pattern = 32'hAAAA_A2AA;
    return pass == 0 ? pattern : ~pattern;
  endfunction

  logic [31:0] loaded_value [256];
  logic loaded_known [256];
  int loaded_resets = -1;

  // resets
  real transfer_ns = 200.0;
  int sweep_kinds [7] = '{CLK_RESET, CLK_RESET, CFG_RESET, CFG_RESET, CFG_RESET, BOTH_RESETS, BOTH_RESETS};
  int sweep_accesses [7] = '{ACCESS_WRITE, ACCESS_READ, ACCESS_WRITE, ACCESS_READ, ACCESS_RUN, ACCESS_WRITE, ACCESS_READ};

  // the steps are static tasks of a class so that Verilator builds each one once
  // instead of inlining it at every call, which took minutes to compile
  class bench_tasks;

    static task automatic load_case(input string name);
      logic [3:0] command;
      case_name = name;
      for (int index = 0; index < MAX_ENTRIES; index++) config_words[index] = '0;
      for (int index = 0; index < MAX_WORDS; index++) beat_words[index] = {4'hF, 68'd0};
      for (int index = 0; index < MAX_COLUMNS; index++) expect_words[index] = '0;
      $readmemh({"tests/cases/", name, ".cfg.hex"}, config_words);
      $readmemh({"tests/cases/", name, ".beats.hex"}, beat_words);
      $readmemh({"tests/cases/", name, ".expect.hex"}, expect_words);

      config_count = 0;
      while (config_count < MAX_ENTRIES && config_words[config_count][47]) config_count++;
      expected_count = 0;
      while (expected_count < MAX_COLUMNS && expect_words[expected_count][64]) expected_count++;
      beat_count = -1;
      for (int index = 0; index < MAX_WORDS && beat_count < 0; index++) begin
        command = beat_words[index][71:68];
        if (command == 4'd1) beat_count = index;
        else if (command > 4'd3) begin
          fail($sformatf("case %s: beat word %0d has command %h", name, index, command));
          beat_count = 0;
        end
      end

      case_width = 256;
      for (int entry = 0; entry < config_count; entry++) begin
        if (config_words[entry][39:32] == ADDR_FRAME_WIDTH && config_words[entry][9:0] != 0) case_width = int'(config_words[entry][9:0]);
      end
      if (config_count == 0) fail($sformatf("case %s: no register entries", name));
      if (expected_count == 0) fail($sformatf("case %s: no expected descriptors", name));
      if (beat_count <= 0) fail($sformatf("case %s: no beats before the end command", name));
      if (config_count == 0 || expected_count == 0 || beat_count <= 0) $finish;
      $display("case %s: %0d registers, %0d words, %0d descriptors, width %0d", name, config_count, beat_count, expected_count, case_width);
    endtask

    static task automatic host_idle_bus();
      if (!host_quiet) begin
        host_we = random_word(STREAM_HOST) % 2 == 1;
        host_addr = 8'(random_word(STREAM_HOST));
        host_wdata = random_word(STREAM_HOST);
      end
    endtask

    static task automatic cfg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic completed, output realtime ack_time);
      int waited;
      int resets_before;
      int linger;
      string kind = "read";
      if (write) kind = "write";
      host_grant.get(1);
      completed = 1'b0;
      read_data = '0;
      ack_time = 0;
      @(negedge cfg_clk);
      while (!cfg_rst_n) @(negedge cfg_clk);
      resets_before = cfg_resets;
      host_we = write;
      host_addr = address;
      host_wdata = data;
      host_req = 1'b1;

      waited = 0;
      forever begin
        @(negedge cfg_clk);
        if (cfg_resets != resets_before) break;
        if (cfg_ack) begin
          read_data = cfg_rdata;
          ack_time = $realtime;
          completed = 1'b1;
          linger = host_quiet ? 0 : random_below(STREAM_HOST, 4);
          for (int count = 0; count < linger && cfg_resets == resets_before; count++) begin
            @(negedge cfg_clk);
            if (!cfg_ack && cfg_resets == resets_before) fail($sformatf("cfg_ack fell while the request for address %h was held", address));
          end
          host_req = 1'b0;
          if (write && address == ADDR_CTRL) run_written = data[0];
          break;
        end
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail($sformatf("no cfg_ack for the %s of address %h", kind, address));
          host_req = 1'b0;
          break;
        end
      end

      waited = 0;
      while (completed && cfg_resets == resets_before) begin
        @(negedge cfg_clk);
        if (!cfg_ack || cfg_resets != resets_before) break;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail($sformatf("cfg_ack stays high after address %h", address));
          break;
        end
      end
      host_idle_bus();
      host_grant.put(1);
    endtask

    static task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic completed;
      realtime ack_time;
      loaded_known[address] = 1'b0;
      cfg_transfer(1'b1, address, data, unused, completed, ack_time);
      if (!completed) fail($sformatf("write of %h to address %h did not complete", data, address));
    endtask

    static task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
      logic completed;
      realtime ack_time;
      cfg_transfer(1'b0, address, 32'h0, data, completed, ack_time);
      if (!completed) fail($sformatf("read of address %h did not complete", address));
    endtask

    static task automatic reg_check(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s: address %h reads %h, expected %h", what, address, value, expected));
    endtask

    static task automatic bus_junk();
      if (!matcher_quiet) begin
        drive_data = {random_word(STREAM_MATCHER), random_word(STREAM_MATCHER)};
        drive_sof = random_word(STREAM_MATCHER) % 2 == 1;
        drive_soc = random_word(STREAM_MATCHER) % 2 == 1;
      end
    endtask

    // called at a falling edge of clk, returns at the next one
    static task automatic ingress_cycle(output logic taken);
      logic offered = drive_valid;
      logic ready = cost_ready;
      logic sof = drive_sof;
      logic soc = drive_soc;
      longint edge_cycle = cycle + 1;
      int resets_before = clk_resets;
      logic tracked;
      logic kept;
      int beat_before;
      int starts_before;
      int completed_before;
      if (inside_column() && rst_n && !checks_suspended) begin
        ready_checks++;
        if (ready !== 1'b1) fail($sformatf("cost_ready low inside column %0d of frame %0d at beat %0d", mirror_column, mirror_frame, mirror_beat));
      end
      @(negedge clk);
      taken = offered && ready && rst_n && clk_resets == resets_before;
      tracked = !checks_suspended;
      beat_before = mirror_beat;
      starts_before = column_starts;
      completed_before = completed_columns;
      if (taken) mirror_transfer(sof, soc, edge_cycle);

      // the mirror's verdict for the ring write two edges later
      kept = column_starts != starts_before || completed_columns != completed_before || (beat_before > 0 && mirror_beat == beat_before + 1);
      if (taken) stx_activity_pkg::beat_judged(edge_cycle, tracked, kept, completed_columns != completed_before ? COLUMN_BEATS - 1 : mirror_beat - 1);
    endtask

    static task automatic idle_cycles(input int count);
      logic taken;
      drive_valid = 1'b0;
      for (int index = 0; index < count && !traffic_abort; index++) begin
        bus_junk();
        ingress_cycle(taken);
      end
    endtask

    static task automatic offer_beat(input logic sof, input logic soc, input logic [63:0] data);
      logic taken;
      int roll;
      if (matcher_stalls) begin
        roll = random_below(STREAM_MATCHER, 32768);
        if (roll < 512) idle_cycles(1 + random_below(STREAM_MATCHER, 8));
        else if (roll < 513) idle_cycles(300 + random_below(STREAM_MATCHER, 500));
      end
      while (matcher_hold && !traffic_abort) idle_cycles(1);
      drive_sof = sof;
      drive_soc = soc;
      drive_data = data;
      drive_valid = 1'b1;
      taken = 1'b0;
      while (!taken && !traffic_abort) ingress_cycle(taken);
      drive_valid = 1'b0;
      bus_junk();
    endtask

    static task automatic play_beats();
      logic [71:0] word;
      @(negedge clk);
      for (int index = 0; index < beat_count && !traffic_abort; index++) begin
        word = beat_words[index];
        case (word[71:68])
          4'd0: begin
            if (cut_beats > 0 && word[65] && index > 0) begin
              for (int beat = 0; beat < cut_beats; beat++) offer_beat(1'b0, beat == 0, beat_words[index - 1 - beat][63:0]);
              cut_beats = cut_beats + 70;
            end
            offer_beat(word[65], word[64], word[63:0]);
            if (check_faults && fault_new) check_fault_flag();
          end
          4'd2: begin
            stop_and_restart();
            @(negedge clk);
          end
          4'd3: begin
            if (completed_columns + 1 < MAX_COLUMNS) matcher_paused[completed_columns + int'(mirror_beat > 0)] = 1'b1;
            idle_cycles(int'(word[15:0]));
          end
          default: fail($sformatf("case %s: beat word %0d has command %h", case_name, index, word[71:68]));
        endcase
      end
      drive_valid = 1'b0;
    endtask

    static task automatic check_status(input logic [31:0] status, input string what);
      if (status[31:2] != 0) fail($sformatf("%s: STATUS reads %h", what, status));
      if (status[0] && taken_count != completed_columns) fail($sformatf("%s: STATUS.idle with %0d of %0d descriptors taken", what, taken_count, completed_columns));
      if (status[0] && status[1]) fail($sformatf("%s: STATUS.idle and STATUS.in_frame both set", what));
      if (status[0]) stx_activity_pkg::quiet_point(case_width, what);
    endtask

    static task automatic wait_idle(input string what);
      logic [31:0] status;
      int polls = 0;
      forever begin
        reg_read(ADDR_STATUS, status);
        check_status(status, what);
        if (status[0]) break;
        polls++;
        if (polls > IDLE_POLLS) begin
          fail($sformatf("%s: STATUS.idle not set after %0d reads", what, polls));
          break;
        end
        repeat (16) @(negedge clk);
      end
    endtask

    static task automatic locked_write(input logic [7:0] address);
      logic [31:0] held;
      reg_read(address, held);
      reg_write(address, ~held);
      reg_check(address, held, "write while STATUS.idle is low");
      reg_check(ADDR_ERR, ERR_BUSY, $sformatf("ERR after a write to %h while STATUS.idle is low", address));
      reg_write(ADDR_ERR, ERR_BUSY);
      loaded_value[address] = held;
      loaded_known[address] = 1'b1;
    endtask

    static task automatic stop_and_restart();
      logic [31:0] status;
      drive_valid = 1'b0;
      mirror_end_frame();
      if (hold_at_stop) egress_hold = 1'b1;
      reg_write(ADDR_CTRL, 32'h0);
      mirror_run = 1'b0;
      if (hold_at_stop) begin
        for (int poll = 0; poll < 6; poll++) begin
          repeat (200) @(negedge clk);
          reg_read(ADDR_STATUS, status);
          check_status(status, "stop with stx_ready low");
        end

        // run is low but the height stage still reads the tables
        locked_write(ADDR_HEIGHT);
        locked_write(ADDR_WINDOW + 8'd40);

        // the last descriptor waits alone in the egress
        egress_hold = 1'b0;
        while (completed_columns - taken_count > 1) @(negedge clk);
        egress_hold = 1'b1;
        repeat (2000) @(negedge clk);
        reg_read(ADDR_STATUS, status);
        check_status(status, "stop with the last descriptor at the egress");
        if (completed_columns == taken_count) fail("no descriptor left at the egress to test STATUS.idle");
        egress_hold = 1'b0;
        hold_at_stop = 1'b0;
      end
      wait_idle("stop");
      reg_write(ADDR_CTRL, 32'h1);
      mirror_run = 1'b1;
    endtask

    static task automatic check_fault_flag();
      idle_cycles(24);
      reg_check(ADDR_ERR, ERR_FRAME, $sformatf("ERR after a framing fault, %0d columns complete", completed_columns));
      reg_write(ADDR_ERR, ERR_FRAME);
      reg_check(ADDR_ERR, 32'h0, "ERR after clearing ERR.frame");
      mirror_fault = 1'b0;
      fault_new = 1'b0;
      @(negedge clk);
    endtask

    // a case skips the writes that the previous case already made since the last rst_n
    static task automatic load_register(input logic [7:0] address, input logic [31:0] data);
      if (loaded_resets != clk_resets) begin
        for (int index = 0; index < 256; index++) loaded_known[index] = 1'b0;
        loaded_resets = clk_resets;
      end
      if (loaded_known[address] && loaded_value[address] == data) return;
      reg_write(address, data);
      loaded_value[address] = data;
      loaded_known[address] = 1'b1;
    endtask

    static task automatic configure_case();
      logic [31:0] value;
      reg_read(ADDR_ERR, value);
      if (value & ERR_RESET) reg_write(ADDR_ERR, ERR_RESET);
      for (int entry = 0; entry < config_count; entry++) load_register(config_words[entry][39:32], config_words[entry][31:0]);
      if (width_override != 0) begin
        case_width = width_override;
        reg_write(ADDR_FRAME_WIDTH, case_width);
      end
      reg_check(ADDR_FRAME_WIDTH, case_width, $sformatf("case %s configured", case_name));
      reg_write(ADDR_CTRL, 32'h1);
      mirror_run = 1'b1;
      reg_check(ADDR_CTRL, 32'h1, $sformatf("case %s started", case_name));
    endtask

    static task automatic wait_descriptors(input int count);
      int seen = taken_count;
      int quiet = 0;
      while (taken_count < count && !traffic_abort) begin
        @(negedge clk);
        if (taken_count != seen) begin
          seen = taken_count;
          quiet = 0;
        end else begin
          quiet++;
          if (quiet > DESCRIPTOR_TIMEOUT) begin
            fail($sformatf("case %s: %0d of %0d descriptors, none for %0d cycles", case_name, taken_count, count, quiet));
            break;
          end
        end
      end
    endtask

    static task automatic finish_case();
      logic [31:0] value;
      if (compare_data) wait_descriptors(expected_count);
      reg_write(ADDR_CTRL, 32'h0);
      mirror_run = 1'b0;
      mirror_end_frame();
      wait_idle($sformatf("case %s end", case_name));
      repeat (64) @(negedge clk);
      if (compare_data && taken_count != expected_count) fail($sformatf("case %s: %0d descriptors, expected %0d", case_name, taken_count, expected_count));
      if (compare_data && completed_columns != expected_count) fail($sformatf("case %s: the framing rules give %0d complete columns, the expected list %0d", case_name, completed_columns, expected_count));
      reg_read(ADDR_ERR, value);
      if (value !== (mirror_fault ? ERR_FRAME : 32'h0)) fail($sformatf("case %s: ERR reads %h at the end, expected %h", case_name, value, mirror_fault ? ERR_FRAME : 32'h0));
      if (value != 0) reg_write(ADDR_ERR, value);
      mirror_fault = 1'b0;
      $display("case %s: %0d descriptors checked, worst latency %0d cycles, %0d cycles held at the egress, cost_ready checked in %0d cycles",
               case_name, taken_count, worst_latency, held_cycles, ready_checks);
    endtask

    static task automatic run_case(input string name);
      load_case(name);
      begin_epoch();
      configure_case();
      play_beats();
      finish_case();
    endtask

    static task automatic report_figures();
      longint interval_sum = 0;
      int intervals = 0;
      for (int index = 1; index < completed_columns && index < MAX_COLUMNS; index++) begin
        if (column_position[index] >= 8) begin
          interval_sum += first_beat_cycle[index] - first_beat_cycle[index - 1];
          intervals++;
        end
      end
      if (intervals == 0) begin
        fail("no steady-state columns to measure");
        return;
      end
      $display("FIGURE column_cycles %0.2f", real'(interval_sum) / intervals);
      $display("FIGURE latency_cycles %0d", worst_latency);
    endtask

    // at full rate no interval may exceed the period, frame boundaries included,
    // and frames of one column have no pass to bind it
    static task automatic check_intervals(input logic passes);
      logic [31:0] lanes;
      longint interval;
      longint longest = 0;
      int limit;
      reg_read(ADDR_CONFIG, lanes);
      limit = lanes == 32'd8 && passes ? 520 : 512;
      for (int index = 1; index < completed_columns && index < MAX_COLUMNS; index++) begin
        if (matcher_paused[index]) continue;
        interval = first_beat_cycle[index] - first_beat_cycle[index - 1];
        if (interval > longest) longest = interval;
        if (interval > limit) fail($sformatf("case %s: %0d cycles from column %0d of frame %0d to the next, more than %0d", case_name, interval, column_position[index - 1], column_frame[index - 1], limit));
      end
      $display("case %s: longest interval between columns %0d cycles", case_name, longest);
    endtask

    static task automatic run_full_rate(input string name);
      run_case(name);
      check_intervals(case_width > 1);
    endtask

    static task automatic test_workload();
      run_full_rate("workload");
      report_figures();
    endtask

    static task automatic test_stalls();
      logic played = 1'b0;
      logic [31:0] value;
      logic [7:0] address;
      int reads = 0;
      load_case("stalls");
      begin_epoch();
      egress_mode = EGRESS_RANDOM;
      matcher_stalls = 1'b1;
      matcher_quiet = 1'b0;
      host_quiet = 1'b0;
      configure_case();
      fork
        begin
          play_beats();
          played = 1'b1;
        end
        while (!played) begin
          repeat (200 + random_below(STREAM_HOST, 600)) @(negedge clk);
          address = 8'(random_word(STREAM_HOST));
          if (loaded_known[address]) begin
            reg_read(address, value);
            reads++;
            if (value !== (loaded_value[address] & register_mask(address))) fail($sformatf("address %h reads %h during traffic, loaded with %h", address, value, loaded_value[address]));
          end
        end
        begin
          // long back-pressure released inside a column period, then across the frame end,
          // from the last column with an even seed so that the next frame starts under it
          while (completed_columns < 20) @(negedge clk);
          egress_hold = 1'b1;
          repeat (5 * 520 + random_below(STREAM_EGRESS, 520)) @(negedge clk);
          egress_hold = 1'b0;
          while (completed_columns < case_width - seed % 2) @(negedge clk);
          egress_hold = 1'b1;
          repeat (5 * 520 + random_below(STREAM_EGRESS, 520)) @(negedge clk);
          egress_hold = 1'b0;
        end
      join
      finish_case();
      $display("%0d parameter and table reads during traffic", reads);
    endtask

    static task automatic test_frames();
      egress_mode = EGRESS_OPEN;

      // first frame after power-up
      run_case("fresh");

      // full rate
      run_full_rate("frames_w1");
      run_full_rate("frames_w2");
      run_full_rate("frames_gap");
      run_full_rate("frames_w5");
      run_full_rate("frames_w6");
      run_full_rate("frames_w7");
      run_full_rate("frames_w12");

      // a frame start inside the next column, in and after its first pass group,
      // leaves the decisions of frames that end at their width
      load_case("frames_w5");
      begin_epoch();
      width_override = case_width + 1;
      cut_beats = 30;
      configure_case();
      play_beats();
      reg_write(ADDR_CTRL, 32'h0);
      mirror_run = 1'b0;
      mirror_end_frame();
      finish_case();
      width_override = 0;
      cut_beats = 0;
    endtask

    static task automatic test_framing();
      check_faults = 1'b1;
      matcher_quiet = 1'b0;
      host_quiet = 1'b0;
      run_case("framing");
      run_case("restarts");
      run_case("restarts_late");
      check_faults = 1'b0;
    endtask

    static task automatic test_saturate();
      egress_mode = EGRESS_RANDOM;
      run_case("saturate");
      run_case("steer");
      run_case("near");
      run_case("tables");
    endtask

    static task automatic check_writable(input int pass);
      logic [7:0] address;
      for (int index = 3; index < 256; index++) begin
        address = 8'(index);
        if (register_mask(address) != 0) reg_check(address, register_pattern(address, pass) & register_mask(address), $sformatf("pattern %0d", pass));
      end
    endtask

    static task automatic cfg_reset_in_write(input logic [7:0] address, input real offset_ns);
      logic [31:0] value;
      logic [31:0] read_data;
      logic completed;
      realtime ack_time;
      logic [31:0] old_value = register_pattern(address, 1) & register_mask(address);
      logic [31:0] new_value = register_pattern(address, 0) & register_mask(address);
      fork
        cfg_transfer(1'b1, address, register_pattern(address, 0), read_data, completed, ack_time);
        begin
          @(posedge cfg_req);
          pulse_resets(CFG_RESET, offset_ns);
        end
      join
      reg_read(address, value);
      if (value !== old_value && value !== new_value) fail($sformatf("address %h reads %h after cfg_rst_n %0.1f ns into its write", address, value, offset_ns));
      if (completed && value !== new_value) fail($sformatf("acknowledged write of address %h lost to cfg_rst_n, reads %h", address, value));
      $display("cfg_rst_n %0.1f ns into a write of %h: %s", offset_ns, address, value === new_value ? "taken" : "not taken");
      reg_write(address, register_pattern(address, 1));
    endtask

    static task automatic cfg_reset_after_write(input logic [7:0] address);
      reg_write(address, register_pattern(address, 0));
      pulse_resets(CFG_RESET, 0.0);
      reg_check(address, register_pattern(address, 0) & register_mask(address), "write just before cfg_rst_n");
      reg_write(address, register_pattern(address, 1));
    endtask

    static task automatic check_reset_map();
      logic [31:0] lanes;
      reg_check(ADDR_CTRL, 32'h0, "CTRL after reset");
      reg_check(ADDR_STATUS, 32'h1, "STATUS after reset");
      reg_check(ADDR_ERR, ERR_RESET, "ERR after reset");
      reg_check(ADDR_FRAME_WIDTH, 32'd256, "FRAME_WIDTH after reset");
      reg_check(ADDR_PENALTY, 32'h0, "PENALTY after reset");
      reg_check(ADDR_HEIGHT, 32'h0, "HEIGHT after reset");
      reg_read(ADDR_CONFIG, lanes);
      if (!(lanes inside {32'd8, 32'd10, 32'd11, 32'd12})) fail($sformatf("CONFIG reads %h, not a built lane count", lanes));
      $display("CONFIG.lanes %0d", lanes);
      for (int index = 8'h07; index < 8'h40; index++) reg_check(8'(index), 32'h0, "unmapped address after reset");
      for (int index = 8'h40; index < 256; index++) reg_check(8'(index), 32'h0, "table after reset");
    endtask

    static task automatic test_regs();
      logic [31:0] value;
      logic [31:0] lanes;
      logic [7:0] address;
      logic [7:0] targets [6];
      host_quiet = 1'b0;
      check_reset_map();
      reg_read(ADDR_CONFIG, lanes);

      // refused start and W1C
      reg_write(ADDR_CTRL, 32'h1);
      reg_check(ADDR_CTRL, 32'h0, "CTRL after a start with ERR.reset set");
      reg_check(ADDR_ERR, ERR_RESET | ERR_REFUSED, "ERR after a refused start");
      reg_check(ADDR_STATUS, 32'h1, "STATUS after a refused start");
      reg_write(ADDR_ERR, 32'h0);
      reg_check(ADDR_ERR, ERR_RESET | ERR_REFUSED, "ERR after writing zero");
      reg_write(ADDR_ERR, ERR_REFUSED);
      reg_check(ADDR_ERR, ERR_RESET, "ERR after clearing ERR.refused");
      reg_write(ADDR_ERR, 32'hFFFF_FFE0);
      reg_check(ADDR_ERR, ERR_RESET, "ERR after writing unused bits");
      reg_write(ADDR_ERR, ERR_RESET | ERR_BUSY);
      reg_check(ADDR_ERR, 32'h0, "ERR after clearing ERR.reset");

      // zero frame width is refused
      reg_write(ADDR_FRAME_WIDTH, 32'h0);
      reg_check(ADDR_FRAME_WIDTH, 32'd256, "FRAME_WIDTH after writing zero");
      reg_check(ADDR_ERR, ERR_VALUE, "ERR after writing zero to FRAME_WIDTH");
      reg_write(ADDR_FRAME_WIDTH, 32'hFFFF_FC00);
      reg_check(ADDR_FRAME_WIDTH, 32'd256, "FRAME_WIDTH after writing zero in its field");
      reg_write(ADDR_ERR, ERR_VALUE);
      reg_check(ADDR_ERR, 32'h0, "ERR after clearing ERR.value");

      // every writable register and table entry, both polarities
      for (int pass = 0; pass < 2; pass++) begin
        for (int index = 3; index < 256; index++) begin
          address = 8'(index);
          if (register_mask(address) != 0) reg_write(address, register_pattern(address, pass));
        end
        check_writable(pass);
        reg_check(ADDR_ERR, 32'h0, $sformatf("ERR after pattern %0d", pass));
      end

      // cfg_rst_n alone inside a write and just after one
      cfg_reset_in_write(ADDR_WINDOW + 8'd34, random_fraction(STREAM_RESET) * 150.0);
      cfg_reset_after_write(ADDR_DISTANCE + 8'd26);
      check_writable(1);
      reg_check(ADDR_ERR, 32'h0, "ERR after cfg_rst_n around writes");

      // unmapped and read-only addresses ignore writes
      for (int index = 8'h07; index < 8'h40; index++) reg_write(8'(index), 32'hFFFF_FFFF);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
      reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
      for (int index = 8'h07; index < 8'h40; index++) reg_check(8'(index), 32'h0, "unmapped address after a write");
      reg_check(ADDR_STATUS, 32'h1, "STATUS after a write");
      reg_check(ADDR_CONFIG, lanes, "CONFIG after a write");
      reg_check(ADDR_ERR, 32'h0, "ERR after writes to unmapped addresses");
      check_writable(1);

      // writes while running are dropped
      reg_write(ADDR_CTRL, 32'h1);
      reg_check(ADDR_CTRL, 32'h1, "CTRL after a start");
      reg_check(ADDR_STATUS, 32'h0, "STATUS while running");
      targets = '{ADDR_FRAME_WIDTH, ADDR_PENALTY, ADDR_HEIGHT, ADDR_GROUND + 8'd5, ADDR_WINDOW + 8'd9, ADDR_DISTANCE + 8'd17};
      foreach (targets[index]) begin
        reg_write(targets[index], register_pattern(targets[index], 0));
        reg_check(targets[index], register_pattern(targets[index], 1) & register_mask(targets[index]), "write while running");
        reg_check(ADDR_ERR, ERR_BUSY, $sformatf("ERR after a write to %h while running", targets[index]));
        reg_write(ADDR_ERR, ERR_BUSY);
        reg_check(ADDR_ERR, 32'h0, "ERR after clearing ERR.busy");
      end
      reg_write(ADDR_FRAME_WIDTH, 32'h0);
      reg_check(ADDR_FRAME_WIDTH, register_pattern(ADDR_FRAME_WIDTH, 1) & register_mask(ADDR_FRAME_WIDTH), "FRAME_WIDTH after writing zero while running");
      reg_check(ADDR_ERR, ERR_BUSY | ERR_VALUE, "ERR after writing zero to FRAME_WIDTH while running");
      reg_write(ADDR_ERR, ERR_BUSY | ERR_VALUE);
      reg_write(ADDR_CTRL, 32'h0);
      reg_check(ADDR_CTRL, 32'h0, "CTRL after a stop");
      wait_idle("stop without traffic");
      check_writable(1);

      // the programmed tables drive a frame
      run_case("short");
    endtask

    static task automatic test_stop();
      logic [31:0] status;
      logic open_before;
      int starts_before;
      logic done = 1'b0;
      load_case("stop");
      begin_epoch();
      hold_at_stop = 1'b1;
      host_quiet = 1'b0;
      configure_case();
      fork
        begin
          play_beats();
          done = 1'b1;
        end
        while (!done) begin
          repeat (300 + random_below(STREAM_HOST, 400)) @(negedge clk);
          open_before = inside_column() && mirror_beat > 32 && mirror_beat < 400;
          starts_before = column_starts;
          reg_read(ADDR_STATUS, status);
          check_status(status, "STATUS during the stop case");
          if (run_written && status[0]) fail("STATUS.idle set while CTRL.run is set");
          if (open_before && inside_column() && column_starts == starts_before && mirror_beat < 480 && !status[1]) fail("STATUS.in_frame low inside a column");
        end
      join
      finish_case();

      // clearing run inside a column ends the frame once that column is complete
      load_case("short");
      begin_epoch();
      compare_data = 1'b0;
      configure_case();
      fork
        play_beats();
        begin
          while (completed_columns != 3 || mirror_beat < 64) @(negedge clk);
          stop_at_boundary = 1'b1;
          reg_write(ADDR_CTRL, 32'h0);

          // a pause well short of the stop timeout keeps the column
          matcher_hold = 1'b1;
          repeat (200) @(negedge clk);
          matcher_hold = 1'b0;
          if (completed_columns != 3) fail("CTRL.run was cleared too late for the test");
        end
      join
      wait_descriptors(4);
      wait_idle("stop inside a column");
      repeat (64) @(negedge clk);
      if (taken_count != 4) fail($sformatf("%0d descriptors after run was cleared in column 3, expected 4", taken_count));
      reg_check(ADDR_ERR, 32'h0, "ERR after beats dropped while stopped");

      // run set again before the column ends lets the frame go on
      begin_epoch();
      configure_case();
      fork
        play_beats();
        begin
          while (completed_columns != 5 || mirror_beat < 40) @(negedge clk);
          reg_write(ADDR_CTRL, 32'h0);
          reg_write(ADDR_CTRL, 32'h1);
          if (completed_columns != 5) fail("CTRL.run was set again too late for the test");
        end
      join
      finish_case();
    endtask

    static task automatic pulse_resets(input int kind, input real delay_ns);
      int strikes = reset_strikes;
      int releases = reset_releases;
      reset_kind = kind;
      reset_delay_ns = delay_ns;
      -> reset_go;
      wait (reset_strikes != strikes);
      if (kind & CLK_RESET) begin
        checks_suspended = 1'b1;
        traffic_abort = 1'b1;
        mirror_run = 1'b0;
        run_written = 1'b0;
      end
      wait (reset_releases != releases);
    endtask

    static task automatic measure_transfer();
      realtime start;
      logic [31:0] value;
      @(negedge cfg_clk);
      start = $realtime;
      reg_read(ADDR_FRAME_WIDTH, value);
      transfer_ns = $realtime - start;
      $display("one register transfer takes %0.1f ns", transfer_ns);
    endtask

    static task automatic check_cleared(input string what);
      logic [7:0] address;
      reg_check(ADDR_CTRL, 32'h0, what);
      reg_check(ADDR_FRAME_WIDTH, 32'd256, what);
      reg_check(ADDR_PENALTY, 32'h0, what);
      reg_check(ADDR_HEIGHT, 32'h0, what);
      for (int entry = 0; entry < config_count; entry += 4) begin
        address = config_words[entry][39:32];
        if (address >= ADDR_GROUND) reg_check(address, 32'h0, what);
      end
    endtask

    static task automatic first_accesses_after(input int kind);
      logic [31:0] value;
      logic taken;
      int waited;
      fork
        if (kind & CLK_RESET) begin
          @(negedge clk);
          drive_sof = 1'b1;
          drive_soc = 1'b1;
          drive_data = '0;
          drive_valid = 1'b1;
          taken = 1'b0;
          waited = 0;
          while (!taken && waited < 64) begin
            ingress_cycle(taken);
            waited++;
          end
          drive_valid = 1'b0;
          if (waited >= 64) fail("a beat offered after rst_n was never taken");
        end
        if (kind & CLK_RESET) reg_check(ADDR_ERR, ERR_RESET, "ERR read in the first cfg_clk cycle after rst_n");
        else reg_check(ADDR_FRAME_WIDTH, case_width, "FRAME_WIDTH read in the first cfg_clk cycle after cfg_rst_n");
      join
    endtask

    static task automatic traffic_reset(input int kind, input int earliest, input int span);
      int strike;
      begin_epoch();
      configure_case();
      strike = earliest + random_below(STREAM_RESET, span);
      fork
        play_beats();
        begin
          repeat (strike) @(negedge clk);
          pulse_resets(kind, random_fraction(STREAM_RESET) * period_ns);
          first_accesses_after(kind);
        end
      join
      if (kind & CLK_RESET) begin
        check_cleared($sformatf("registers after a reset of kind %0d in traffic", kind));
        begin_epoch();
        mirror_run = 1'b0;
        configure_case();
        play_beats();
      end
      finish_case();
    endtask

    static task automatic sweep_point(input int kind, input int access, input real offset_ns, output logic completed, output logic early, output logic effect);
      logic [31:0] value;
      logic [31:0] read_data;
      realtime ack_time;
      realtime strike_time;

      reg_write(ADDR_ERR, ERR_ALL);
      reg_write(ADDR_HEIGHT, 32'h11);
      reg_write(ADDR_PENALTY, 32'h0F0F_0A0B);
      reg_write(ADDR_FRAME_WIDTH, 32'h155);
      if (access == ACCESS_RUN) reg_write(ADDR_CTRL, 32'h1);

      fork
        begin
          case (access)
            ACCESS_WRITE: cfg_transfer(1'b1, ADDR_HEIGHT, 32'h5A, read_data, completed, ack_time);
            ACCESS_READ: cfg_transfer(1'b0, ADDR_HEIGHT, 32'h0, read_data, completed, ack_time);
            default: cfg_transfer(1'b1, ADDR_CTRL, 32'h1, read_data, completed, ack_time);
          endcase
        end
        begin
          @(posedge cfg_req);
          pulse_resets(kind, offset_ns);
          strike_time = reset_strike_time;
        end
      join
      checks_suspended = 1'b0;
      traffic_abort = 1'b0;
      early = completed && ack_time < strike_time;
      effect = 1'b0;

      if (kind == CLK_RESET && !completed) fail($sformatf("transfer lost to rst_n %0.1f ns after the request", offset_ns));
      if (kind & CLK_RESET) begin
        if (access == ACCESS_WRITE) begin
          reg_read(ADDR_HEIGHT, value);
          effect = value === 32'h5A;
          if (value !== 32'h0 && value !== 32'h5A) fail($sformatf("HEIGHT reads %h after rst_n %0.1f ns into its write", value, offset_ns));
          if ((early || kind == BOTH_RESETS) && value !== 32'h0) fail($sformatf("HEIGHT reads %h, the write should have been cleared by the reset %0.1f ns after the request", value, offset_ns));
        end else if (completed) begin
          effect = read_data === 32'h11;
          if (read_data !== 32'h11 && read_data !== 32'h0) fail($sformatf("read of HEIGHT gave %h across rst_n %0.1f ns after the request", read_data, offset_ns));
          if (early && read_data !== 32'h11) fail($sformatf("read of HEIGHT acknowledged before rst_n gave %h", read_data));
        end
        reg_check(ADDR_ERR, ERR_RESET, $sformatf("ERR after rst_n %0.1f ns into a transfer", offset_ns));
        reg_check(ADDR_PENALTY, 32'h0, "PENALTY after rst_n");
        reg_check(ADDR_FRAME_WIDTH, 32'd256, "FRAME_WIDTH after rst_n");
        reg_check(ADDR_CTRL, 32'h0, "CTRL after rst_n");
      end else begin
        if (access == ACCESS_WRITE) begin
          reg_read(ADDR_HEIGHT, value);
          effect = value === 32'h5A;
          if (value !== 32'h11 && value !== 32'h5A) fail($sformatf("HEIGHT reads %h after cfg_rst_n %0.1f ns into its write", value, offset_ns));
          if (completed && value !== 32'h5A) fail($sformatf("acknowledged write of HEIGHT lost to cfg_rst_n, reads %h", value));
        end else begin
          reg_check(ADDR_HEIGHT, 32'h11, "HEIGHT after cfg_rst_n");
          if (completed && access == ACCESS_READ && read_data !== 32'h11) fail($sformatf("read of HEIGHT gave %h before cfg_rst_n", read_data));
        end
        reg_check(ADDR_CTRL, access == ACCESS_RUN ? 32'h1 : 32'h0, $sformatf("CTRL after cfg_rst_n %0.1f ns into a transfer", offset_ns));
        reg_check(ADDR_ERR, 32'h0, $sformatf("ERR after cfg_rst_n %0.1f ns into a transfer", offset_ns));
        reg_check(ADDR_PENALTY, 32'h0F0F_0A0B, "PENALTY after cfg_rst_n");
        reg_check(ADDR_FRAME_WIDTH, 32'h155, "FRAME_WIDTH after cfg_rst_n");
        if (access == ACCESS_RUN) begin
          reg_write(ADDR_CTRL, 32'h0);
          wait_idle("stop after a sweep point");
        end
      end
    endtask

    // results come back through arguments because Verilator can read a module variable
    // stale in a task that wrote it and then called another task that changed it
    static task automatic sweep(input int kind, input int access, input real step_ns);
      int steps = $rtoi(transfer_ns / step_ns) + 2;
      int completed_count = 0;
      int early_count = 0;
      int effect_count = 0;
      logic completed;
      logic early;
      logic effect;
      for (int step = 0; step < steps; step++) begin
        sweep_point(kind, access, (step + random_fraction(STREAM_RESET)) * step_ns, completed, early, effect);
        completed_count += int'(completed);
        early_count += int'(early);
        effect_count += int'(effect);
      end
      $display("reset kind %0d across access %0d, %0d points %0.2f ns apart: %0d completed, %0d acknowledged before the reset, %0d with the new value",
               kind, access, steps, step_ns, completed_count, early_count, effect_count);
    endtask

    // a request raised while rst_n is held low waits for the clk domain,
    // and is then served on the cleared registers
    static task automatic request_in_reset(input logic write);
      logic [31:0] read_data;
      logic completed;
      realtime ack_time;
      int strikes = reset_strikes;
      reset_length_ns = 4.0 * RESET_NS;
      fork
        pulse_resets(CLK_RESET, 0.0);
        begin
          wait (reset_strikes != strikes);
          #(RESET_NS);
          cfg_transfer(write, write ? ADDR_HEIGHT : ADDR_ERR, 32'h5A, read_data, completed, ack_time);
        end
      join
      reset_length_ns = RESET_NS;
      checks_suspended = 1'b0;
      traffic_abort = 1'b0;
      if (!completed) fail("request raised in rst_n did not complete");
      else if (ack_time < reset_release_time) fail($sformatf("request raised in rst_n acknowledged at %0.1f ns, before the release at %0.1f ns", ack_time, reset_release_time));
      if (write) begin
        reg_check(ADDR_HEIGHT, 32'h5A, "HEIGHT written from inside rst_n");
        reg_write(ADDR_HEIGHT, 32'h0);
      end else if (read_data !== ERR_RESET) begin
        fail($sformatf("ERR read from inside rst_n gave %h", read_data));
      end
      reg_check(ADDR_ERR, ERR_RESET, "ERR after a request raised in rst_n");
      reg_check(ADDR_FRAME_WIDTH, 32'd256, "FRAME_WIDTH after a request raised in rst_n");
    endtask

    static task automatic test_resets();
      check_reset_map();
      request_in_reset(1'b0);
      request_in_reset(1'b1);

      // each reset in traffic, with descriptors waiting at the egress
      load_case("short");
      host_quiet = 1'b0;
      egress_mode = EGRESS_RANDOM;
      traffic_reset(CLK_RESET, 600, 3000);
      traffic_reset(CFG_RESET, 600, 3000);
      traffic_reset(BOTH_RESETS, 600, 3000);

      // every clk cycle of one transfer, so three points in every cfg_clk cycle
      host_quiet = 1'b1;
      measure_transfer();
      foreach (sweep_kinds[index]) sweep(sweep_kinds[index], sweep_accesses[index], period_ns);

      // rst_n late in the frame or during its flush, then a clean frame on a fresh configuration
      traffic_reset(CLK_RESET, 3600, 2400);

      // rst_n during the passes of a frame whose first columns decide 26 once replayed
      load_case("fresh");
      traffic_reset(CLK_RESET, 300, 1200);
    endtask

  endclass

  // watchdog
  real watchdog_us = 4000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog, %0.0f us passed", watchdog_us));
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    case (test_name)
      "workload": watchdog_us = 2000.0;
      "stalls": watchdog_us = 3000.0;
      "frames": watchdog_us = 2000.0;
      "framing": watchdog_us = 1500.0;
      "regs": watchdog_us = 1500.0;
      "resets": watchdog_us = 4000.0;
      "stop": watchdog_us = 3000.0;
      "saturate": watchdog_us = 2000.0;
      default: watchdog_us = 10.0;
    endcase

    // power-on reset of both domains at the minimum length. It falls once every
    // synchronizer has seen two edges, because an event simulator never clears an
    // asynchronous flop on a gated clock when its reset is already low at time zero.
    #0.5;
    $display("start state: cost_ready %b, stx_valid %b, stx_data %h, cfg_ack %b, cfg_rdata %h", cost_ready, stx_valid, stx_data, cfg_ack, cfg_rdata);
    #29.5;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reset_checks = 1'b1;
    #(RESET_NS);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);

    case (test_name)
      "workload": bench_tasks::test_workload();
      "stalls": bench_tasks::test_stalls();
      "frames": bench_tasks::test_frames();
      "framing": bench_tasks::test_framing();
      "regs": bench_tasks::test_regs();
      "resets": bench_tasks::test_resets();
      "stop": bench_tasks::test_stop();
      "saturate": bench_tasks::test_saturate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("cost_ready held high in %0d cycles by the output checks", ready_cycles);
    stx_activity_pkg::quiet_point(case_width, "end of run");
    activity_failures();
    $display("%s", stx_activity_pkg::summary());
    if (error_count == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
