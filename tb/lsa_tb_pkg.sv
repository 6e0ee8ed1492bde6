package lsa_tb_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int WORDS = 64;
  localparam int ROWS = 8;
  localparam int PIXELS = 4;
  localparam int LINE_WORDS = WORDS * ROWS;
  localparam int OUT_MAX = 65535;

  // Three-valued flag of the scoreboard: clear, set, or either where timing decides
  localparam byte FLAG_CLEAR = 0;
  localparam byte FLAG_SET = 1;
  localparam byte FLAG_EITHER = 2;

  // ARITHMETIC
  function automatic int corrected(int raw, int offset, int gain);
    longint scaled;
    int difference;
    difference = raw - offset;
    if (difference < 0)
      difference = 0;
    scaled = (longint'(difference) * gain + 8192) >>> 14;
    return (scaled > 4095) ? 4095 : int'(scaled);
  endfunction

  function automatic int product(int value, int weight);
    return (value * weight) >>> 8;
  endfunction

  function automatic int output_pixel(int total);
    int rounded;
    rounded = (total + 4) >>> 3;
    return (rounded > OUT_MAX) ? OUT_MAX : rounded;
  endfunction

  function automatic logic [3:0] make_tag(bit parity, int linetime);
    return {parity, 3'(linetime % 8)};
  endfunction

  function automatic logic [63:0] pack_header(logic [31:0] pos, int number, logic [3:0] tag,
                                              bit drop, bit alignment, bit damaged);
    return {9'd0, damaged, alignment, drop, tag, 16'(number), pos};
  endfunction

  // Mixing hash for pattern values, so stimulus needs no stored state
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c, int unsigned d);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77;
    h = (h ^ (h >> 15)) * 32'hC2B2AE3D;
    h = h ^ c * 32'h27D4EB2F;
    h = (h ^ (h >> 13)) * 32'h165667B1;
    h = h ^ d * 32'h9E3779B1;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // LINE
  class LineData;
    logic [3:0] tag;
    int values [WORDS][PIXELS];
    bit unknown [WORDS][PIXELS];          // a row pixel with unwritten calibration was not zero
    int lane;
    int swath;
    int linetime;
    realtime commit_time;
    bit uncertain;

    function new(int lane, int swath, int linetime, logic [3:0] tag);
      this.lane = lane;
      this.swath = swath;
      this.linetime = linetime;
      this.tag = tag;
      uncertain = 0;
      commit_time = 0;
    endfunction

    function string name();
      return $sformatf("lane %0d swath %0d line-time %0d tag %h", lane, swath, linetime, tag);
    endfunction
  endclass

  // LANE
  // Sensor side of one lane and its one-line FIFO, stepped with every word the bench drives.
  class LaneModel;
    int index;
    bit alive;
    bit previous_idle;
    bit active;
    bit enabled;
    bit running;
    bit parity;
    int column;
    int row;
    int linetime;
    int swaths;
    int accumulator [8][WORDS][PIXELS];
    bit accumulator_unknown [8][WORDS][PIXELS];
    bit opened [8];
    LineData fifo;
    LineData filling;
    bit pending_commit;
    byte framing;
    byte overflow;
    int lines_committed;
    int lines_overflowed;
    int framing_errors;

    // Calibration shadow: offset, gain and whether the bench has written it
    int offset [256];
    int gain [256];
    bit known [256];

    // Row 7 that begins before this time may or may not reach the FIFO
    realtime uncertain_until;

    function new(int index);
      this.index = index;
      enabled = 0;
      for (int a = 0; a < 256; a++) begin
        offset[a] = 0;
        gain[a] = 0;
        known[a] = 0;
      end
      uncertain_until = 0;
      lines_committed = 0;
      lines_overflowed = 0;
      framing_errors = 0;
      reset_sensor();
      alive = 1;
    endfunction

    function void clear_opened();
      for (int a = 0; a < 8; a++)
        opened[a] = 0;
    endfunction

    function void reset_sensor();
      alive = 0;
      running = 0;
      active = 0;
      // A lane leaves reset as if its input had been idle, so a first word with sol starts a swath
      previous_idle = 1;
      parity = 0;
      column = 0;
      row = 0;
      linetime = 0;
      swaths = 0;
      clear_opened();
      framing = FLAG_CLEAR;
      overflow = FLAG_CLEAR;
      reset_fifo();
    endfunction

    function void reset_fifo();
      fifo = null;
      if (filling != null)
        filling.uncertain = 1;
    endfunction

    function void set_enable(bit on);
      enabled = on;
      if (!on) begin
        running = 0;
        filling = null;
        pending_commit = 0;
        clear_opened();
        fifo = null;
      end
    endfunction

    function LineData take();
      LineData line;
      line = fifo;
      fifo = null;
      return line;
    endfunction

    function void framing_error();
      filling = null;
      pending_commit = 0;
      clear_opened();
      framing = FLAG_SET;
      framing_errors++;
      active = 0;
    endfunction

    function void commit(realtime now);
      filling.commit_time = now;
      fifo = filling;
      filling = null;
      pending_commit = 0;
      lines_committed++;
    endfunction

    function void swath_start();
      parity = !parity;
      swaths++;
      running = enabled;
      active = 1;
      column = 0;
      row = 0;
      linetime = 0;
      clear_opened();
      filling = null;
      pending_commit = 0;
    endfunction

    function void advance();
      column++;
      if (column == WORDS) begin
        column = 0;
        row++;
        if (row == ROWS) begin
          row = 0;
          linetime++;
        end
      end
    endfunction

    function void process(logic [47:0] word, realtime now);
      int index_acc;
      int values [PIXELS];
      bit unknown [PIXELS];
      index_acc = (linetime - row + 8) % 8;
      for (int i = 0; i < PIXELS; i++) begin
        int address;
        int raw;
        address = i * 64 + column;
        raw = int'(word[12*i +: 12]);
        unknown[i] = !known[address] && raw != 0;
        values[i] = known[address] ? corrected(raw, offset[address], gain[address]) : 0;
      end
      if (row == 0) begin
        if (column == 0)
          opened[index_acc] = 1;
        for (int i = 0; i < PIXELS; i++) begin
          accumulator[index_acc][column][i] = values[i];
          accumulator_unknown[index_acc][column][i] = unknown[i];
        end
      end else if (row < ROWS - 1) begin
        for (int i = 0; i < PIXELS; i++) begin
          accumulator[index_acc][column][i] += values[i];
          accumulator_unknown[index_acc][column][i] |= unknown[i];
        end
      end else begin
        if (column == 0) begin
          filling = null;
          if (opened[index_acc]) begin
            if (fifo != null) begin
              overflow = FLAG_SET;
              lines_overflowed++;
            end else begin
              logic [3:0] line_tag;
              line_tag = make_tag(parity, linetime);
              filling = new(index, swaths, linetime, line_tag);
              if (now < uncertain_until)
                filling.uncertain = 1;
            end
          end
        end
        if (filling != null) begin
          for (int i = 0; i < PIXELS; i++) begin
            filling.values[column][i] = accumulator[index_acc][column][i] + values[i];
            filling.unknown[column][i] = accumulator_unknown[index_acc][column][i] | unknown[i];
          end
          if (column == WORDS - 1)
            pending_commit = 1;
        end
      end
    endfunction

    // One lane cycle; returns 1 when a line was committed. The position counts follow every valid word, whatever
    // the lane's state, since the parity reads them at the first word after an idle cycle.
    function bit step(bit valid, bit sol, logic [47:0] word, realtime now);
      bit at_start;
      int lines_before;
      lines_before = lines_committed;
      if (!alive)
        return 0;
      if (!valid) begin
        if (active && running) begin
          // The swath ends here, but the lane goes on checking: a word without sol after the idle is an error
          if (column == 0 && row == 0) begin
            if (pending_commit)
              commit(now);
          end else begin
            framing_error();
          end
        end else begin
          active = 0;
        end
        previous_idle = 1;
        return lines_committed != lines_before;
      end
      if (sol && previous_idle) begin
        previous_idle = 0;
        swath_start();
        if (running)
          process(word, now);
        advance();
        return 0;
      end

      // A first word without sol at a line-time boundary counts as a swath start for the parity
      at_start = (column == 0 && row == 0);
      if (previous_idle && at_start && swaths > 0)
        parity = !parity;
      previous_idle = 0;
      if (!active || !running) begin
        advance();
        return 0;
      end
      if (sol != at_start) begin
        framing_error();
        advance();
        return 0;
      end
      if (at_start && pending_commit)
        commit(now);
      process(word, now);
      advance();
      return lines_committed != lines_before;
    endfunction
  endclass

  // STIMULUS
  // Words for the sensor drivers, one queue per lane.
  // Entry: [47:0] data, [48] sol, [49] valid, [50] marker, [62:51] marker id, [63] new pos_value
  class Stimulus;
    logic [63:0] queue [LANES][$];
    LaneModel lanes [LANES];
    int unsigned seed;
    int swaths;

    function new();
      swaths = 0;
      seed = 1;
    endfunction

    // Raw pixel of a pattern: column 0 names its row, line-time and swath, the others are random. Pixels
    // of columns with unwritten calibration are zero, so every beat is known, except in the noisy pattern.
    function int pixel(int pattern, int k, int swath, int t, int r, int c, int i);
      int unsigned h;
      if (pattern != 3 && !lanes[k].known[i * 64 + c])
        return 0;
      if (pattern == 1)
        return 4095;
      if (c == 0)
        return (1 << r) | (((t - r + 8) % 8) << 8) | ((swath & 1) << 11);
      h = mix(seed ^ 32'(swath), 32'(k * 8 + r), 32'(t * 64 + c), 32'(i));
      case (h[31:29])
        3'd0: return 4095;
        3'd1: return int'(h[3:0]);
        default: return int'(h[11:0]);
      endcase
    endfunction

    // One swath on the lanes of lanes; mutate 1 loses a word, 2 adds one, 3 puts an idle cycle before it, 4 puts an
    // idle cycle before it and clears its sol, 5 replaces it with an idle cycle, 6 clears its sol, 7 sets its sol, on
    // the lanes of mask
    function void add_swath(int linetimes, int pattern, int mutate, logic [7:0] mask, int mutate_t, int mutate_row,
                            int mutate_column, logic [7:0] lanes = 8'hFF);
      int swath;
      swath = swaths++;
      for (int k = 0; k < LANES; k++) begin
        if (!lanes[k])
          continue;
        for (int w = 0; w < linetimes * LINE_WORDS; w++) begin
          int t;
          int r;
          int c;
          logic [47:0] data;
          logic [63:0] entry;
          bit here;
          t = w / LINE_WORDS;
          r = (w / WORDS) % ROWS;
          c = w % WORDS;
          for (int i = 0; i < PIXELS; i++)
            data[12*i +: 12] = 12'(pixel(pattern, k, swath, t, r, c, i));
          entry = {14'd0, 1'b1, (r == 0 && c == 0), data};
          // Lane 0 carries a position marker in the middle of every line-time
          if (k == 0 && r == 4 && c == 0)
            entry[63] = 1;
          here = mask[k] && t == mutate_t && r == mutate_row && c == mutate_column;
          if (here && mutate == 1)
            continue;
          if (here && (mutate == 3 || mutate == 4))
            queue[k].push_back(64'd0);
          if (here && (mutate == 4 || mutate == 6))
            entry[48] = 0;
          if (here && mutate == 7)
            entry[48] = 1;
          if (here && mutate == 5)
            entry = 64'd0;
          queue[k].push_back(entry);
          if (here && mutate == 2)
            queue[k].push_back({14'd0, 1'b1, 1'b0, data});
        end
      end
    endfunction

    function void add_idle(int cycles, logic [7:0] mask);
      for (int k = 0; k < LANES; k++)
        if (mask[k])
          for (int n = 0; n < cycles; n++)
            queue[k].push_back(64'd0);
    endfunction

    function void mark(int id, int at);
      queue[0][at][50] = 1;
      queue[0][at][62:51] = 12'(id);
    endfunction

    function bit empty();
      for (int k = 0; k < LANES; k++)
        if (queue[k].size() > 0)
          return 0;
      return 1;
    endfunction
  endclass

  // STARTED LINE
  // One line start of the line controller as the scoreboard expects it.
  class StartedLine;
    int number;
    logic [3:0] tag;
    int mask;
    int alternate_mask;           // the mask of a LANE_EN write that the controller may have sampled instead
    LineData lines [LANES];
    bit tags_equal;
    bit old;                      // lines of two line-times: the older one is discarded with the alignment flag
    bit drop_expected;
    bit either_drop;
    int bank;
    bit bank_either;
    int shift;
    realtime start_time;
    bit optional;
    bit maybe_damaged;
    bit done;

    function new();
      done = 0;
      alternate_mask = 0;
      optional = 0;
      maybe_damaged = 0;
      bank_either = 0;
      either_drop = 0;
      drop_expected = 0;
      old = 0;
    endfunction
  endclass

endpackage
