module lsa_lane_tb;
  import lsa_tb_pkg::*;

  // CLOCKS
  localparam realtime HS_HALF = 0.5;
  localparam realtime HR_HALF = 0.8;
  localparam realtime SCAN_HALF = 5.0;

  realtime core_half = 0.5;
  logic clk_core = 0;
  logic clk_hs = 0;
  logic clk_hr = 0;
  logic scan_clk = 0;

  initial begin
    realtime period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    forever #(core_half) clk_core = ~clk_core;
  end

  initial begin
    #0.23;
    forever #(HS_HALF) clk_hs = ~clk_hs;
  end

  initial begin
    #0.37;
    forever #(HR_HALF) clk_hr = ~clk_hr;
  end

  initial begin
    #1.8;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // DUT PORTS
  // Resets start deasserted so that power_on asserts them with an edge, which the lane's asynchronous clears need.
  logic        rst_sensor_n = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;
  logic [47:0] sensor_data;
  logic        sensor_valid;
  logic        sensor_sol;
  logic        clk_sel;
  logic        lane_en;
  logic        cfg_req;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        stat_framing;
  logic        stat_overflow;
  logic        rd_avail;
  logic [3:0]  rd_tag;
  logic        rd_enable;
  logic        rd_start;
  logic [11:0] rd_weight;
  logic [79:0] rd_data;
  logic        rd_valid;

  lsa_lane dut (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sensor_data  (sensor_data),
    .sensor_valid (sensor_valid),
    .sensor_sol   (sensor_sol),
    .clk_sel      (clk_sel),
    .lane_en      (lane_en),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .stat_framing (stat_framing),
    .stat_overflow(stat_overflow),
    .rd_avail     (rd_avail),
    .rd_tag       (rd_tag),
    .rd_enable    (rd_enable),
    .rd_start     (rd_start),
    .rd_weight    (rd_weight),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid)
  );

  // LANE REGISTERS
  localparam int CALIBRATION_WORDS = 256;
  localparam logic [9:0] LANE_STATUS_WORD = 10'h100;
  localparam logic [31:0] STATUS_FRAMING = 32'h1;
  localparam logic [31:0] STATUS_OVERFLOW = 32'h2;
  localparam logic [31:0] STATUS_CALIBRATION = 32'h4;

  // PORT TIMING
  localparam int FIRST_WORD_CYCLE = 4;      // word k in cycle k + 4 of a read
  localparam int WEIGHT_CYCLE = 2;          // weight of word k in cycle k + 2
  localparam int READ_CYCLES = FIRST_WORD_CYCLE + WORDS + 4;
  localparam int CFG_MIN_CYCLES = 6;
  localparam int CFG_LIMIT = 200;

  // Bounds for what the interface note gives no cycle count: the commit word to rd_avail, rd_enable low to
  // rd_avail low, and a lane event to its stat_* flag, all in clk_core cycles
  localparam int AVAIL_LIMIT = 40;
  localparam int RELEASE_LIMIT = 8;
  localparam int FLAG_LIMIT = 40;

  localparam realtime ENABLE_WAIT = 30.0;
  localparam realtime RESET_TIME = 50.0;

  // RUN CONTROL
  string test_name;
  int unsigned seed;
  int errors = 0;
  bit finished = 0;
  bit checking = 0;
  bit flags_checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 0) ? 0 : int'($urandom % limit);
  endfunction

  function automatic realtime core_cycles(int cycles);
    return cycles * 2.0 * core_half;
  endfunction

  // LANE MODEL
  typedef enum {FIFO_EMPTY, FIFO_FILLING, FIFO_WAITING, FIFO_READING} fifo_state_t;

  int offset [CALIBRATION_WORDS];
  int gain [CALIBRATION_WORDS];

  int swath_count = 0;
  bit parity = 0;
  fifo_state_t fifo_state = FIFO_EMPTY;
  int line_swath;
  int line_time;
  logic [3:0] line_tag;
  realtime commit_time;
  realtime avail_settle = 0;
  bit reading = 0;
  bit shown_missing = 0;

  bit overflow_flag = 0;
  realtime overflow_settle = 0;
  bit framing_flag = 0;
  realtime framing_settle = 0;

  int lines_pushed = 0;
  int lines_dropped = 0;
  int lines_read = 0;
  int lines_released = 0;
  int empty_starts = 0;
  int words_checked = 0;
  int last_words_nonzero = 0;

  function automatic int pixel_value(int swath, int linetime, int row, int column, int pixel);
    int unsigned h;
    h = mix(seed, 32'(swath * 64 + linetime), 32'(row * 64 + column), 32'(pixel));
    if (h[31:28] == 0)
      return 0;
    if (h[31:28] == 1)
      return 4095;
    return int'(h[11:0]);
  endfunction

  // Row r of the line pushed in line-time t came in line-time t - 7 + r
  function automatic int line_value(int swath, int linetime, int column, int pixel);
    int sum;
    int address;
    sum = 0;
    address = pixel * WORDS + column;
    for (int r = 0; r < ROWS; r++)
      sum += corrected(pixel_value(swath, linetime - (ROWS - 1) + r, r, column, pixel), offset[address],
                       gain[address]);
    return sum;
  endfunction

  function automatic void push_line(int linetime);
    if (fifo_state == FIFO_READING)
      fail("stimulus: row 7 begins while a line is being read");
    if (fifo_state != FIFO_EMPTY) begin
      lines_dropped++;
      overflow_flag = 1;
      overflow_settle = $realtime + core_cycles(FLAG_LIMIT);
      return;
    end
    fifo_state = FIFO_FILLING;
    line_swath = swath_count;
    line_time = linetime;
    line_tag = make_tag(parity, linetime);
    lines_pushed++;
  endfunction

  function automatic void commit_line();
    if (fifo_state != FIFO_FILLING)
      return;
    fifo_state = FIFO_WAITING;
    commit_time = $realtime;
    shown_missing = 0;
  endfunction

  function automatic void drop_filling();
    if (fifo_state == FIFO_FILLING) begin
      fifo_state = FIFO_EMPTY;
      lines_pushed--;
    end
  endfunction

  // SENSOR DRIVER
  // Words change on the falling edge of the selected lane clock, half a cycle before the lane samples them
  task automatic sensor_cycle();
    if (clk_sel)
      @(negedge clk_hr);
    else
      @(negedge clk_hs);
  endtask

  task automatic drive_swath(int linetimes, int bad_time = -1, int bad_row = 0, int bad_column = 0);
    bit tracking;
    tracking = 1;
    swath_count++;
    parity = !parity;
    for (int t = 0; t < linetimes; t++)
      for (int r = 0; r < ROWS; r++)
        for (int c = 0; c < WORDS; c++) begin
          bit at_start;
          bit bad;
          at_start = (r == 0 && c == 0);
          bad = (t == bad_time && r == bad_row && c == bad_column);
          sensor_cycle();
          sensor_valid = 1;
          sensor_sol = at_start || bad;
          for (int i = 0; i < PIXELS; i++)
            sensor_data[12*i +: 12] = 12'(pixel_value(swath_count, t, r, c, i));
          if (bad && tracking) begin
            tracking = 0;
            drop_filling();
            framing_flag = 1;
            framing_settle = $realtime + core_cycles(FLAG_LIMIT);
          end
          if (tracking && at_start && t > 0)
            commit_line();
          if (tracking && r == ROWS - 1 && c == 0 && t >= ROWS - 1)
            push_line(t);
        end
  endtask

  task automatic drive_idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      sensor_cycle();
      sensor_valid = 0;
      sensor_sol = 0;
      sensor_data = {16'($urandom), $urandom};
      if (n == 0)
        commit_line();
    end
  endtask

  // CFG MASTER
  // Core-side inputs change on the falling edge of clk_core, since the lane's own clk_core comes through its test
  // mux and a change on the rising edge would race it.
  task automatic cfg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int cycles;
    @(negedge clk_core);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cycles = 1;
    while (!cfg_ack && cycles < CFG_LIMIT) begin
      @(negedge clk_core);
      cycles++;
    end
    rdata = cfg_rdata;
    error = cfg_err;
    if (!cfg_ack)
      fail($sformatf("cfg %s of word %h not answered", write ? "write" : "read", address));
    else if (cycles < CFG_MIN_CYCLES)
      fail($sformatf("cfg answer after %0d cycles", cycles));

    // The request drops in the cycle after cfg_ack, and the shared fields are free again
    @(negedge clk_core);
    cfg_req = 0;
    cfg_write = 1'($urandom);
    cfg_addr = 10'($urandom);
    cfg_wdata = $urandom;
  endtask

  task automatic cfg_write_word(logic [9:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit error;
    cfg_access(1, address, data, rdata, error);
    if (error != expect_error)
      fail($sformatf("cfg write of word %h: cfg_err %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic cfg_read_word(input logic [9:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    bit error;
    cfg_access(0, address, 32'($urandom), rdata, error);
    if (error != expect_error)
      fail($sformatf("cfg read of word %h: cfg_err %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic check_calibration(int address);
    logic [31:0] rdata;
    cfg_read_word(10'(address), rdata);
    if (rdata != {4'd0, 16'(gain[address]), 12'(offset[address])})
      fail($sformatf("calibration word %h reads %h, offset %0d gain %0d written", address, rdata, offset[address],
                     gain[address]));
  endtask

  task automatic check_lane_status(logic [31:0] wanted, string where);
    logic [31:0] rdata;
    cfg_read_word(LANE_STATUS_WORD, rdata);
    if (rdata != wanted)
      fail($sformatf("%s: LANE_STATUS reads %h, expected %h", where, rdata, wanted));
  endtask

  // The flag may fall as soon as the write reaches the lane, before cfg_ack comes back
  task automatic clear_lane_flags(logic [31:0] bits);
    if (bits & STATUS_OVERFLOW)
      overflow_settle = $realtime + core_cycles(CFG_LIMIT);
    if (bits & STATUS_FRAMING)
      framing_settle = $realtime + core_cycles(CFG_LIMIT);
    cfg_write_word(LANE_STATUS_WORD, bits);
    if (bits & STATUS_OVERFLOW) begin
      overflow_flag = 0;
      overflow_settle = $realtime + core_cycles(FLAG_LIMIT);
    end
    if (bits & STATUS_FRAMING) begin
      framing_flag = 0;
      framing_settle = $realtime + core_cycles(FLAG_LIMIT);
    end
  endtask

  // Random offsets and gains, with saturating, clamping and zero gains; column 63 stays plain so that the last
  // word of every line is nonzero
  task automatic program_calibration();
    for (int a = 0; a < CALIBRATION_WORDS; a++) begin
      int unsigned h;
      h = $urandom;
      offset[a] = int'(h[8:0]);
      gain[a] = 8192 + int'(h[30:16]);
      if (a % WORDS != WORDS - 1)
        case (h[31:29])
          3'd0: gain[a] = 65535;
          3'd1: offset[a] = 4095;
          3'd2: gain[a] = 0;
          default: ;
        endcase
      cfg_write_word(10'(a), {4'($urandom), 16'(gain[a]), 12'(offset[a])});
    end
    for (int n = 0; n < 12; n++)
      check_calibration(random_below(CALIBRATION_WORDS));
    check_calibration(CALIBRATION_WORDS - 1);
  endtask

  // Calibration is refused while the lane runs and must keep its contents
  task automatic check_calibration_locked();
    logic [31:0] rdata;
    int address;
    address = random_below(CALIBRATION_WORDS);
    check_lane_status(STATUS_CALIBRATION, "lane running");
    cfg_read_word(10'(address), rdata, 1);
    cfg_write_word(10'(address), ~{4'd0, 16'(gain[address]), 12'(offset[address])}, 1);
    cfg_write_word(LANE_STATUS_WORD, STATUS_CALIBRATION);
    check_lane_status(STATUS_CALIBRATION, "LANE_STATUS bit 2 written");
  endtask

  // READ SIDE
  task automatic wait_line();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (!rd_avail && cycles < 20000);
    if (!rd_avail)
      fail("no line became available");
  endtask

  // rd_start in the next cycle, with rd_enable low in its first enable_low cycles. A line waits when rd_avail is
  // high in cycle 0, and is then read whole and released once; otherwise nothing is read.
  task automatic read_line(input bit want_line, input int enable_low = 0);
    logic [11:0] weight [WORDS];
    bit has_line;
    int swath;
    int linetime;
    for (int k = 0; k < WORDS; k++)
      weight[k] = 12'($urandom);
    weight[WORDS - 1][11] = 1'b1;
    has_line = 0;
    swath = 0;
    linetime = 0;

    for (int n = 0; n < READ_CYCLES; n++) begin
      int word;
      bit valid_wanted;
      @(negedge clk_core);
      rd_start = (n == 0);
      word = n - WEIGHT_CYCLE;
      rd_weight = (word >= 0 && word < WORDS) ? weight[word] : 12'($urandom);
      if (n == 0 && enable_low > 0)
        rd_enable = 0;
      if (enable_low > 0 && n == enable_low)
        rd_enable = 1;

      if (n == 0) begin
        reading = 1;
        if (rd_avail != want_line)
          fail($sformatf("rd_avail is %0d at rd_start, expected %0d", rd_avail, want_line));
        if (rd_avail && fifo_state == FIFO_WAITING) begin
          has_line = 1;
          swath = line_swath;
          linetime = line_time;
          fifo_state = FIFO_READING;
          lines_read++;
        end else begin
          empty_starts++;
        end
      end else if (rd_avail) begin
        fail($sformatf("rd_avail high in cycle %0d after rd_start", n));
      end

      word = n - FIRST_WORD_CYCLE;
      valid_wanted = has_line && word >= 0 && word < WORDS;
      if (rd_valid != valid_wanted) begin
        fail($sformatf("rd_valid is %0d in cycle %0d after rd_start (line %0d)", rd_valid, n, has_line));
      end else if (valid_wanted) begin
        for (int i = 0; i < PIXELS; i++) begin
          int wanted;
          wanted = product(line_value(swath, linetime, word, i), int'(weight[word]));
          if (rd_data[20*i +: 20] != 20'(wanted))
            fail($sformatf("swath %0d line-time %0d word %0d pixel %0d: rd_data %0d, expected %0d", swath, linetime,
                           word, i, rd_data[20*i +: 20], wanted));
          if (word == WORDS - 1 && wanted != 0)
            last_words_nonzero++;
        end
        words_checked++;
      end
    end
    if (enable_low >= READ_CYCLES) begin
      @(negedge clk_core);
      rd_enable = 1;
    end
    if (has_line)
      fifo_state = FIFO_EMPTY;
    reading = 0;
  endtask

  // rd_enable low for some cycles; the waiting line is released and must not be shown again
  task automatic release_line(int low_cycles);
    @(negedge clk_core);
    rd_enable = 0;
    if (fifo_state == FIFO_WAITING) begin
      fifo_state = FIFO_EMPTY;
      lines_released++;
    end
    avail_settle = $realtime + core_cycles(RELEASE_LIMIT);
    repeat (low_cycles) @(negedge clk_core);
  endtask

  task automatic restore_enable();
    @(negedge clk_core);
    rd_enable = 1;
  endtask

  // PORT MONITOR
  always @(negedge clk_core) begin
    if (checking) begin
      if (!rd_valid && rd_data != 0)
        fail($sformatf("rd_data %h while rd_valid is low", rd_data));
      if (!cfg_ack && cfg_rdata != 0)
        fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      if (cfg_ack && !cfg_req)
        fail("cfg_ack without a request");
      if (!reading) begin
        if (rd_valid)
          fail("rd_valid outside a read");
        if (rd_avail && fifo_state != FIFO_WAITING && $realtime > avail_settle)
          fail("rd_avail high with no committed line waiting");
        if (rd_avail && fifo_state == FIFO_WAITING && rd_tag != line_tag)
          fail($sformatf("rd_tag %h, expected %h", rd_tag, line_tag));
        if (!rd_avail && rd_enable && fifo_state == FIFO_WAITING && !shown_missing &&
            $realtime > commit_time + core_cycles(AVAIL_LIMIT)) begin
          fail("committed line not shown on rd_avail");
          shown_missing = 1;
        end
      end
    end
    if (flags_checked) begin
      if ($realtime > overflow_settle && stat_overflow != overflow_flag)
        fail($sformatf("stat_overflow is %0d, expected %0d", stat_overflow, overflow_flag));
      if ($realtime > framing_settle && stat_framing != framing_flag)
        fail($sformatf("stat_framing is %0d, expected %0d", stat_framing, framing_flag));
    end
  end

  // SETUP
  task automatic power_on(bit rate);
    rst_core_n = 0;
    rst_sensor_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    clk_sel = rate;
    lane_en = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    rd_enable = 0;
    rd_start = 0;
    rd_weight = 0;
    sensor_valid = 0;
    sensor_sol = 0;
    sensor_data = 0;

    // rd_data and the cfg answer are judged once the resets have acted on clk_core
    #(RESET_TIME / 2.0);
    @(negedge clk_core);
    checking = 1;
    #(RESET_TIME / 2.0);
    rst_sensor_n = 1;
    #(3.1);
    rst_core_n = 1;
    #(40.0);
    @(negedge clk_core);
    flags_checked = 1;
  endtask

  task automatic enable_lane();
    check_lane_status(0, "lane disabled");
    lane_en = 1;
    @(negedge clk_core);
    rd_enable = 1;
    #(ENABLE_WAIT);
  endtask

  task automatic disable_lane();
    lane_en = 0;
    @(negedge clk_core);
    rd_enable = 0;
    #(ENABLE_WAIT);
    check_lane_status(0, "lane disabled again");
    for (int n = 0; n < 4; n++)
      check_calibration(random_below(CALIBRATION_WORDS));
  endtask

  // TESTS
  // Reads with random gaps, rd_start with no line waiting, and the parity of a second swath
  task automatic test_read(bit rate);
    power_on(rate);
    read_line(0);
    program_calibration();
    enable_lane();
    fork
      begin
        drive_swath(10);
        drive_idle(40 + random_below(40));
        drive_swath(9);
        drive_idle(40);
      end
      begin
        for (int n = 0; n < 5; n++) begin
          wait_line();
          repeat (random_below(40)) @(negedge clk_core);
          read_line(1);
          if (n % 2 == 0)
            read_line(0);
        end
      end
      begin
        #(1500.0);
        check_calibration_locked();
      end
    join
    disable_lane();
  endtask

  // rd_enable low: with rd_start after the release, with rd_start in its first cycle, and alone
  task automatic test_release();
    power_on(0);
    program_calibration();
    enable_lane();
    fork
      begin
        drive_swath(12);
        drive_idle(60 + random_below(40));
        drive_swath(9);
        drive_idle(40);
      end
      begin
        // rd_start after the release reads nothing
        wait_line();
        release_line(RELEASE_LIMIT + random_below(8));
        read_line(0, READ_CYCLES);

        wait_line();
        read_line(1);

        // rd_start in the first cycle of rd_enable low still finds rd_avail high, so the line is read whole. It
        // must be released once, after its last word, and not come back on rd_avail when rd_enable rises.
        wait_line();
        read_line(1, 1 + random_below(3));

        wait_line();
        read_line(1);

        // Release alone
        wait_line();
        release_line(20);
        restore_enable();

        // rd_enable low through the whole read
        wait_line();
        read_line(1, READ_CYCLES);

        wait_line();
        read_line(1);
      end
    join
    if (lines_released != 2)
      fail($sformatf("%0d lines released, expected 2", lines_released));
    disable_lane();
  endtask

  // Overflow and framing flags, their LANE_STATUS bits and write-1-to-clear
  task automatic test_flags();
    power_on(0);
    program_calibration();
    enable_lane();
    fork
      begin
        drive_swath(11);
        drive_idle(60);
        drive_swath(9, 2, 3, 5);
        drive_idle(60);
        drive_swath(8);
        drive_idle(40);
      end
      begin
        // Line-time 7 waits and line-time 8 is dropped
        wait_line();
        wait (overflow_flag);
        #(core_cycles(FLAG_LIMIT));
        check_lane_status(STATUS_CALIBRATION | STATUS_OVERFLOW, "overflow");
        clear_lane_flags(STATUS_OVERFLOW);
        check_lane_status(STATUS_CALIBRATION, "overflow cleared");
        read_line(1);

        wait_line();
        read_line(1);
        wait_line();
        read_line(1);

        // Framing error in line-time 2 of the second swath: no line until the third
        wait (framing_flag);
        #(core_cycles(FLAG_LIMIT));
        check_lane_status(STATUS_CALIBRATION | STATUS_FRAMING, "framing");
        clear_lane_flags(STATUS_FRAMING | STATUS_CALIBRATION);
        check_lane_status(STATUS_CALIBRATION, "framing cleared");

        wait_line();
        read_line(1);
      end
    join
    if (lines_dropped != 1)
      fail($sformatf("%0d lines dropped, expected 1", lines_dropped));
    disable_lane();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "read";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    note($sformatf("test %s seed %0d", test_name, seed));
    case (test_name)
      "read": test_read(0);
      "rate": test_read(1);
      "release": test_release();
      "flags": test_flags();
      default: fail({"unknown test ", test_name});
    endcase
    if (fifo_state != FIFO_EMPTY)
      fail("a line is still waiting at the end");
    if (words_checked == 0 || last_words_nonzero == 0)
      fail("no nonzero last word was read");
    note($sformatf("lines pushed %0d, read %0d, released %0d, dropped %0d; empty starts %0d, words checked %0d",
                   lines_pushed, lines_read, lines_released, lines_dropped, empty_starts, words_checked));
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200000.0);
    if (!finished) begin
      $display("ERROR: watchdog expired in test %s", test_name);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
