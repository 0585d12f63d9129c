package stx_activity_pkg;

  localparam int COLUMN_BEATS = 512;
  localparam int SLOTS = 8;
  localparam int PASS_WORDS = 8;
  localparam int GROUP_CYCLES = 64;
  localparam int WALK_STEPS = 5;
  localparam int STEP_CYCLES = 3;
  localparam int HISTORY = 4096;
  localparam int MONITORS = 16;
  localparam int BEATS_HELD = 4;

  // a column dropped after this many beats ended its frame after the next pass had started
  localparam int STARTED_BEATS = 64;

  // a new walk never starts one slot below the last step this soon after it
  localparam int WALK_WINDOW = 16;

  // messages for the bench's fail()
  string failures [$];

  // the bench sets the cycle at each falling edge of clk, so a rising edge is now + 1
  longint now = 0;
  bit active = 1'b0;
  bit in_reset = 1'b0;

  // macros, by the order in which their monitors enrol
  int monitors = 0;
  string monitor_path [MONITORS];
  int monitor_slot [MONITORS];
  longint monitor_writes [MONITORS];
  longint monitor_reads [MONITORS];
  int slot_monitor [SLOTS];
  int backpointer_monitor = -1;

  // beats transferred at the pins, by rising edge
  longint beat_cycle [BEATS_HELD];
  logic [63:0] beat_data [BEATS_HELD];
  bit beat_sof [BEATS_HELD];
  bit beat_soc [BEATS_HELD];
  bit beat_tracked [BEATS_HELD];
  bit beat_kept [BEATS_HELD];
  int beat_number [BEATS_HELD];
  bit beat_written [BEATS_HELD];

  // ring writes
  int write_column = 0;
  int write_next = 0;
  bit write_sof = 1'b0;

  // ring reads
  bit reading = 1'b0;
  int read_column = 0;
  int read_next = 0;
  longint read_start = 0;

  // columns since the last reset, by number mod HISTORY
  longint column_last_beat [HISTORY];
  longint column_last_write [HISTORY];
  int column_monitor [HISTORY];
  longint column_read_end [HISTORY];
  int pass_words [HISTORY];
  int walk_count [HISTORY];
  int walk_first [HISTORY];
  int walk_second [HISTORY];
  int dropped_beats [HISTORY];
  logic [63:0] descriptor [HISTORY];
  int described = 0;
  int frame_column = 0;

  // backpointer passes and walks
  int pass_column = 0;
  int pass_done = 0;
  longint pass_cycle = 0;
  longint last_bp_write = -1;
  int written_by [64];
  bit walking = 1'b0;
  int walk_start = -1;
  int walk_steps = 0;
  int walk_slot = 0;
  longint walk_cycle = 0;

  // totals since the first reset
  longint total_columns = 0;
  longint total_frames = 0;
  longint bp_writes = 0;
  longint bp_reads = 0;

  function automatic void complain(input string message);
    failures.push_back(message);
  endfunction

  function automatic int enrol(input string path);
    int monitor = monitors;
    if (monitors == 0) begin
      for (int slot = 0; slot < SLOTS; slot++) slot_monitor[slot] = -1;
    end
    if (monitor >= MONITORS) begin
      complain($sformatf("memory activity: more than %0d macros", MONITORS));
      return MONITORS - 1;
    end
    monitors++;
    monitor_path[monitor] = path;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        monitor_path[monitor] = path.substr(0, index - 1);
        break;
      end
    end
    monitor_slot[monitor] = -1;
    monitor_writes[monitor] = 0;
    monitor_reads[monitor] = 0;
    return monitor;
  endfunction

  function automatic string ring_name(input int monitor);
    if (monitor_slot[monitor] >= 0) return $sformatf("ring slot %0d", monitor_slot[monitor]);
    return $sformatf("ring macro %s (no slot learned yet)", monitor_path[monitor]);
  endfunction

  function automatic string slot_name(input int slot);
    return $sformatf("ring slot %0d", slot);
  endfunction

  function automatic int modulo(input int value, input int base);
    int result = value % base;
    return result < 0 ? result + base : result;
  endfunction

  function automatic void clear_column(input int column);
    int entry = modulo(column, HISTORY);
    column_last_beat[entry] = -1;
    column_last_write[entry] = -1;
    column_monitor[entry] = -1;
    column_read_end[entry] = -1;
    walk_count[entry] = 0;
    walk_first[entry] = 0;
    walk_second[entry] = 0;
    dropped_beats[entry] = 0;
  endfunction

  function automatic void drop_pending();
    for (int index = 0; index < BEATS_HELD; index++) beat_cycle[index] = -1;
    write_column = 0;
    write_next = 0;
    write_sof = 1'b0;
    reading = 1'b0;
    read_column = 0;
    read_next = 0;
    described = 0;
    frame_column = 0;
    pass_column = 0;
    pass_done = PASS_WORDS;
    last_bp_write = -1;
    for (int address = 0; address < 64; address++) written_by[address] = -1;
    walking = 1'b0;
    walk_start = -1;
    walk_steps = 0;
    clear_column(0);
    pass_words[0] = 0;
    pass_words[1] = 0;
  endfunction

  // a kept beat is written at the second rising edge after its transfer
  function automatic void settle_beats(input longint cycle);
    for (int index = 0; index < BEATS_HELD; index++) begin
      if (beat_cycle[index] >= 0 && beat_tracked[index] && beat_kept[index] && !beat_written[index] && beat_cycle[index] + 2 < cycle) begin
        complain($sformatf("memory activity: beat %0d of column %0d, transferred in cycle %0d, was not written into %s in cycle %0d",
                           beat_number[index], write_column, beat_cycle[index], slot_name(write_column % SLOTS), beat_cycle[index] + 2));
        beat_written[index] = 1'b1;
      end
    end
  endfunction

  // a read run takes one address per cycle until it ends
  function automatic void settle_reads(input longint cycle);
    if (reading && read_start + read_next < cycle) begin
      complain($sformatf("memory activity: %s stopped reading column %0d at address %0d, missing in cycle %0d",
                         slot_name(read_column % SLOTS), read_column, read_next, read_start + read_next));
      reading = 1'b0;
      read_column++;
    end
  endfunction

  function automatic void beat_transferred(input logic [63:0] data, input bit sof, input bit soc);
    longint cycle = now + 1;
    int index = int'(cycle % BEATS_HELD);
    if (!active || in_reset) return;
    settle_beats(cycle);
    beat_cycle[index] = cycle;
    beat_data[index] = data;
    beat_sof[index] = sof;
    beat_soc[index] = soc;
    beat_tracked[index] = 1'b0;
    beat_kept[index] = 1'b0;
    beat_number[index] = -1;
    beat_written[index] = 1'b0;
  endfunction

  // the framing mirror's verdict on a transferred beat
  function automatic void beat_judged(input longint cycle, input bit tracked, input bit kept, input int number);
    int index = int'(cycle % BEATS_HELD);
    if (!active || beat_cycle[index] != cycle) return;
    beat_tracked[index] = tracked;
    beat_kept[index] = kept;
    beat_number[index] = number;
  endfunction

  function automatic void learn_slot(input int monitor, input int slot, input longint cycle, input int address);
    if (monitor_slot[monitor] == slot) return;
    if (monitor_slot[monitor] < 0 && slot_monitor[slot] < 0) begin
      monitor_slot[monitor] = slot;
      slot_monitor[slot] = monitor;
      return;
    end
    if (monitor_slot[monitor] >= 0) complain($sformatf("memory activity: %s written at address %0d in cycle %0d for column %0d, which belongs in %s",
                                                       ring_name(monitor), address, cycle, write_column, slot_name(slot)));
    else complain($sformatf("memory activity: %s written at address %0d in cycle %0d for column %0d, but %s is another macro",
                            ring_name(monitor), address, cycle, write_column, slot_name(slot)));
  endfunction

  // a dropped run that did not start a frame continued the frame of the column before it
  function automatic void note_dropped();
    int entry = modulo(write_column, HISTORY);
    if (write_next > 0 && !write_sof && write_next > dropped_beats[entry]) dropped_beats[entry] = write_next;
  endfunction

  function automatic void ring_write(input int monitor, input longint cycle, input int address, input logic [63:0] data);
    int index = int'((cycle - 2) % BEATS_HELD);
    int slot = write_column % SLOTS;
    int older = write_column - SLOTS;
    bit sof = 1'b0;

    // the beat two edges before
    if (cycle < 2 || beat_cycle[index] != cycle - 2) begin
      complain($sformatf("memory activity: %s written at address %0d in cycle %0d, no beat was transferred in cycle %0d",
                         ring_name(monitor), address, cycle, cycle - 2));
    end else begin
      if (beat_data[index] !== data) complain($sformatf("memory activity: %s written at address %0d in cycle %0d with %h, the beat of cycle %0d was %h",
                                                        ring_name(monitor), address, cycle, data, cycle - 2, beat_data[index]));
      if (beat_tracked[index] && !beat_kept[index]) complain($sformatf("memory activity: %s written at address %0d in cycle %0d with the beat of cycle %0d, which the framing rules drop",
                                                                        ring_name(monitor), address, cycle, cycle - 2));
      else if (beat_tracked[index] && beat_number[index] != address) complain($sformatf("memory activity: %s written at address %0d in cycle %0d with beat %0d of its column",
                                                                                         ring_name(monitor), address, cycle, beat_number[index]));
      if (address == 0 && !beat_soc[index]) complain($sformatf("memory activity: %s written at address 0 in cycle %0d with the beat of cycle %0d, which has no cost_soc",
                                                                ring_name(monitor), cycle, cycle - 2));
      if (address != 0 && (beat_soc[index] || beat_sof[index])) complain($sformatf("memory activity: %s written at address %0d in cycle %0d with the beat of cycle %0d, which has cost_soc or cost_sof",
                                                                                     ring_name(monitor), address, cycle, cycle - 2));
      beat_written[index] = 1'b1;
      sof = beat_sof[index] && beat_soc[index];
    end

    // run of addresses; a new run at 0 restarts a dropped column
    if (address == 0) begin
      note_dropped();
      write_next = 0;
      write_sof = sof;
    end
    if (address != write_next) complain($sformatf("memory activity: %s written at address %0d in cycle %0d, column %0d is at address %0d",
                                                  ring_name(monitor), address, cycle, write_column, write_next));
    learn_slot(monitor, slot, cycle, address);
    if (write_next == 0 && older >= 0 && (read_column <= older)) begin
      complain($sformatf("memory activity: %s written at address %0d in cycle %0d for column %0d before column %0d was read from it",
                         ring_name(monitor), address, cycle, write_column, older));
    end

    write_next = address + 1;
    if (write_next >= COLUMN_BEATS) begin
      column_last_beat[modulo(write_column, HISTORY)] = cycle - 2;
      column_last_write[modulo(write_column, HISTORY)] = cycle;
      column_monitor[modulo(write_column, HISTORY)] = monitor;
      write_column++;
      write_next = 0;
      total_columns++;
      clear_column(write_column);
      pass_words[modulo(write_column + 1, HISTORY)] = 0;
    end
  endfunction

  function automatic void ring_read(input int monitor, input longint cycle, input int address);
    int entry;
    if (reading) begin
      if (address != read_next || cycle != read_start + read_next || monitor != column_monitor[modulo(read_column, HISTORY)]) begin
        complain($sformatf("memory activity: %s read at address %0d in cycle %0d, expected address %0d of column %0d from %s",
                           ring_name(monitor), address, cycle, read_next, read_column, slot_name(read_column % SLOTS)));
      end
      read_next = address + 1;
    end else begin
      entry = modulo(read_column, HISTORY);
      if (read_column >= write_column) begin
        complain($sformatf("memory activity: %s read at address %0d in cycle %0d, no complete column is left unread",
                           ring_name(monitor), address, cycle));
        return;
      end
      if (address != 0) complain($sformatf("memory activity: %s read at address %0d in cycle %0d, the reads of column %0d start at address 0",
                                           ring_name(monitor), address, cycle, read_column));
      if (monitor != column_monitor[entry]) complain($sformatf("memory activity: %s read at address %0d in cycle %0d, the oldest unread column %0d is in %s",
                                                               ring_name(monitor), address, cycle, read_column, slot_name(read_column % SLOTS)));
      if (cycle <= column_last_write[entry]) complain($sformatf("memory activity: %s read at address %0d in cycle %0d, before the last write of column %0d in cycle %0d",
                                                               ring_name(monitor), address, cycle, read_column, column_last_write[entry]));
      reading = 1'b1;
      read_start = cycle - address;
      read_next = address + 1;
    end
    if (read_next >= COLUMN_BEATS) begin
      column_read_end[modulo(read_column, HISTORY)] = cycle;
      read_column++;
      reading = 1'b0;
    end
  endfunction

  function automatic void bp_write(input longint cycle, input int address);
    int slot = address / PASS_WORDS;
    int word = address % PASS_WORDS;
    int column;
    if (word == 0) begin
      // the pass of column c adds the data cost of column c - 1
      column = write_column - modulo(write_column - slot, SLOTS);
      if (column < 1 || column <= pass_column) begin
        complain($sformatf("memory activity: backpointer slot %0d word 0 written in cycle %0d, no pass is due for a column of that slot (%0d columns complete, last pass column %0d)",
                           slot, cycle, write_column, pass_column));
      end else begin
        if (cycle < column_last_beat[modulo(column - 1, HISTORY)] + GROUP_CYCLES)
          complain($sformatf("memory activity: backpointer slot %0d word 0 of column %0d written in cycle %0d, %0d cycles after the last beat of column %0d",
                             slot, column, cycle, cycle - column_last_beat[modulo(column - 1, HISTORY)], column - 1));
        pass_column = column;
      end
      pass_done = 0;
    end else if (pass_done >= PASS_WORDS || slot != pass_column % SLOTS || word != pass_done || cycle != pass_cycle + GROUP_CYCLES) begin
      complain($sformatf("memory activity: backpointer slot %0d word %0d written in cycle %0d, expected word %0d of slot %0d in cycle %0d",
                         slot, word, cycle, pass_done, pass_column % SLOTS, pass_cycle + GROUP_CYCLES));
    end
    pass_done++;
    pass_cycle = cycle;
    last_bp_write = cycle;
    if (pass_column > 0 && slot == pass_column % SLOTS) begin
      pass_words[modulo(pass_column, HISTORY)] = pass_done;
      written_by[address] = pass_column;
    end else begin
      written_by[address] = -1;
    end
  endfunction

  function automatic void bp_read(input longint cycle, input int address);
    int slot = address / PASS_WORDS;
    int word = address % PASS_WORDS;
    longint gap = cycle - walk_cycle;
    int column;
    int entry;
    bit follows = walking && slot == modulo(walk_slot - 1, SLOTS) && gap < WALK_WINDOW;
    if (follows && walk_steps >= WALK_STEPS) begin
      complain($sformatf("memory activity: backpointer slot %0d word %0d read in cycle %0d, a sixth step of the walk from column %0d",
                         slot, word, cycle, walk_start));
      follows = 1'b0;
    end
    if (follows) begin
      if (gap != STEP_CYCLES && !(gap == STEP_CYCLES + 1 && last_bp_write > walk_cycle))
        complain($sformatf("memory activity: backpointer slot %0d word %0d read in cycle %0d, %0d cycles after the previous step of the walk from column %0d",
                           slot, word, cycle, gap, walk_start));
      column = walk_start - walk_steps;
      walk_steps++;
    end else begin
      // a walk from the argmin of a complete column, newest first
      column = write_column - 1 - modulo(write_column - 1 - slot, SLOTS);
      if (column < 0) begin
        complain($sformatf("memory activity: backpointer slot %0d word %0d read in cycle %0d, no column of that slot is complete",
                           slot, word, cycle));
        walking = 1'b0;
        return;
      end
      if (column < walk_start) complain($sformatf("memory activity: backpointer slot %0d word %0d read in cycle %0d starts a walk from column %0d after one from column %0d",
                                                  slot, word, cycle, column, walk_start));
      walk_start = column;
      walk_steps = 1;
      entry = modulo(column, HISTORY);
      walk_count[entry]++;
    end
    walking = 1'b1;
    walk_slot = slot;
    walk_cycle = cycle;
    entry = modulo(walk_start, HISTORY);
    if (walk_count[entry] == 1) walk_first[entry] = walk_steps;
    else if (walk_count[entry] == 2) walk_second[entry] = walk_steps;
    if (written_by[address] != column) complain($sformatf("memory activity: backpointer slot %0d word %0d read in cycle %0d as step %0d of a walk from column %0d, but the pass of column %0d has not written that word",
                                                          slot, word, cycle, walk_steps, walk_start, column));
  endfunction

  // every enabled cycle of a macro
  function automatic void access(input int monitor, input bit ring, input bit write, input bit read, input int address, input logic [63:0] data);
    longint cycle = now + 1;
    if (!active) return;
    if (ring) begin
      if (write) monitor_writes[monitor]++;
      else monitor_reads[monitor]++;
    end else begin
      if (write) bp_writes++;
      else bp_reads++;
    end
    if (in_reset) begin
      complain($sformatf("memory activity: %s enabled at address %0d in cycle %0d while rst_n is low", ring ? ring_name(monitor) : "backpointer macro", address, cycle));
      return;
    end
    if (read == write) complain($sformatf("memory activity: %s enabled in cycle %0d with A_WEN %b and A_REN %b", ring ? ring_name(monitor) : "backpointer macro", cycle, write, read));
    if (ring) begin
      settle_beats(cycle);
      settle_reads(cycle);
      if (write) ring_write(monitor, cycle, address, data);
      else ring_read(monitor, cycle, address);
    end else begin
      if (backpointer_monitor < 0) backpointer_monitor = monitor;
      else if (backpointer_monitor != monitor) complain($sformatf("memory activity: a second backpointer macro %s enabled in cycle %0d", monitor_path[monitor], cycle));
      if (write) bp_write(cycle, address);
      else bp_read(cycle, address);
    end
  endfunction

  // descriptors leave in column order, each after the reads of its column
  function automatic void descriptor_taken(input logic [63:0] data, input longint cycle);
    int column = described;
    if (!active) return;
    described++;
    descriptor[modulo(column, HISTORY)] = data;
    settle_reads(cycle + 1);
    if (column >= write_column) complain($sformatf("memory activity: descriptor of column %0d taken in cycle %0d, only %0d columns were written",
                                                   column, cycle, write_column));
    else if (read_column <= column) complain($sformatf("memory activity: descriptor of column %0d taken in cycle %0d before %s was read",
                                                       column, cycle, slot_name(column % SLOTS)));
    else if (column_read_end[modulo(column, HISTORY)] >= cycle) complain($sformatf("memory activity: descriptor of column %0d taken in cycle %0d, its last read was in cycle %0d",
                                                                                 column, cycle, column_read_end[modulo(column, HISTORY)]));
  endfunction

  function automatic void check_column(input int column, input int position, input int last, input bit at_width);
    int entry = modulo(column, HISTORY);
    int next_words = pass_words[modulo(column + 1, HISTORY)];
    string where = $sformatf("column %0d (position %0d of a frame of %0d)", column, position, last + 1);
    bit lag_only = position >= WALK_STEPS && position < last;
    int dropped = dropped_beats[modulo(column + 1, HISTORY)];
    int flush_steps = last < WALK_STEPS ? last : WALK_STEPS;

    if (column_read_end[entry] < 0) complain($sformatf("memory activity: %s was never read from %s", where, slot_name(column % SLOTS)));

    // backpointer writes
    if (position > 0 && pass_words[entry] != PASS_WORDS)
      complain($sformatf("memory activity: %s, its pass wrote %0d backpointer words, expected %0d", where, pass_words[entry], PASS_WORDS));
    if (position == last && at_width && next_words != 0)
      complain($sformatf("memory activity: %s ends its frame at its width, yet a pass wrote %0d backpointer words after it", where, next_words));
    if (position == last && !at_width && next_words > PASS_WORDS)
      complain($sformatf("memory activity: %s ends its frame before its width, and the pass after it wrote %0d backpointer words, expected at most %0d", where, next_words, PASS_WORDS));
    if (position == last && !at_width && next_words == 0 && dropped >= STARTED_BEATS)
      complain($sformatf("memory activity: %s ends its frame with the drop of the next column after %0d beats, and the pass after it wrote no backpointer word", where, dropped));

    // backpointer reads
    if (position == last) begin
      if (flush_steps == 0) begin
        if (walk_count[entry] != 0) complain($sformatf("memory activity: %s, %0d walks start from it, expected none", where, walk_count[entry]));
      end else if (last < WALK_STEPS) begin
        if (walk_count[entry] != 1 || walk_first[entry] != flush_steps)
          complain($sformatf("memory activity: %s, %0d walks of %0d and %0d reads start from it, expected one of %0d", where, walk_count[entry], walk_first[entry], walk_second[entry], flush_steps));
      end else if (!(walk_count[entry] == 1 && walk_first[entry] == WALK_STEPS) && !(walk_count[entry] == 2 && walk_first[entry] == WALK_STEPS && walk_second[entry] == WALK_STEPS - 1)) begin
        complain($sformatf("memory activity: %s, %0d walks of %0d and %0d reads start from it, expected one of 5, or 5 then 4", where, walk_count[entry], walk_first[entry], walk_second[entry]));
      end else if (walk_count[entry] == 2 && next_words == 0) begin
        complain($sformatf("memory activity: %s, a lag decision walked from its argmin, yet the pass after it wrote no backpointer word", where));
      end
    end else if (lag_only) begin
      if (walk_count[entry] != 1 || walk_first[entry] != WALK_STEPS)
        complain($sformatf("memory activity: %s, %0d walks of %0d and %0d reads start from it, expected one of %0d", where, walk_count[entry], walk_first[entry], walk_second[entry], WALK_STEPS));
    end else if (walk_count[entry] != 0) begin
      complain($sformatf("memory activity: %s, %0d walks start from it, expected none", where, walk_count[entry]));
    end
  endfunction

  // frames known from the descriptors' first and last flags and column field
  function automatic void check_frames(input int width, input bit quiet, input string what);
    int first;
    int last;
    logic [63:0] word;
    while (frame_column < described) begin
      first = frame_column;
      last = -1;
      for (int column = first; column < described && last < 0; column++) begin
        word = descriptor[modulo(column, HISTORY)];
        if (int'(word[9:0]) != column - first || word[28] != (column == first)) begin
          complain($sformatf("memory activity: descriptor of column %0d has column %0d and first %b, expected position %0d of its frame (%s)",
                             column, word[9:0], word[28], column - first, what));
        end
        if (word[29]) last = column;
      end
      if (last < 0) begin
        if (quiet) complain($sformatf("memory activity: %s: the frame from column %0d has no last descriptor", what, first));
        return;
      end
      for (int column = first; column <= last; column++) check_column(column, column - first, last - first, last - first + 1 == width);
      total_frames++;
      frame_column = last + 1;
    end
  endfunction

  // STATUS.idle set, or the end of a run
  function automatic void quiet_point(input int width, input string what);
    if (!active) return;
    settle_beats(now + 1);
    settle_reads(now + 1);
    note_dropped();
    check_frames(width, 1'b1, what);
    if (read_column < write_column) complain($sformatf("memory activity: %s: %0d complete columns, only %0d read", what, write_column, read_column));
  endfunction

  function automatic void reset_fell(input int width);
    if (active) begin
      note_dropped();
      check_frames(width, 1'b0, "reset");
    end
    active = 1'b1;
    in_reset = 1'b1;
    drop_pending();
  endfunction

  function automatic void reset_rose();
    in_reset = 1'b0;
  endfunction

  function automatic string summary();
    string line = "memory activity:";
    int monitor;
    for (int slot = 0; slot < SLOTS; slot++) begin
      monitor = slot_monitor[slot];
      line = {line, $sformatf(" ring slot %0d writes %0d reads %0d,", slot, monitor < 0 ? 0 : monitor_writes[monitor], monitor < 0 ? 0 : monitor_reads[monitor])};
    end
    return {line, $sformatf(" backpointer writes %0d reads %0d, %0d columns, %0d frames", bp_writes, bp_reads, total_columns, total_frames)};
  endfunction

endpackage
