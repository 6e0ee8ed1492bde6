// HELPERS OF THE TESTS
int phase_limit = 5;
int sweep_limit = 10;
int boundary_limit = 20;
realtime boundary_delay = 111.0;       // marker to the first region write
int start_limit = 5;
realtime start_delay = 23.0;           // marker to the SWAP write
int release_limit = 3;
int commit_limit = 30;
int round_limit = 3;
int random_limit = 6;

// An access whose setup phase meets the first pclk edge from now
task automatic apb_first(logic [15:0] address, bit write, logic [31:0] data, bit expect_error, string what);
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int cycles;
  apb_transfer(address, write, data, 1, rdata, error, cycles, aborted);
  if (aborted)
    fail({what, ": the first access after the reset was never answered"});
  else if (error != expect_error)
    fail($sformatf("%s: the first access after the reset (%h) answered PSLVERR %0d", what, address, error));
endtask

// An access that starts before its reset has ended may be held and served, or refused with read data zero
task automatic apb_early(logic [15:0] address, string what);
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int cycles;
  apb_transfer(address, 0, 0, 1, rdata, error, cycles, aborted);
  if (aborted)
    fail({what, ": an access right after the reset was never answered"});
  else if (error && rdata != 0)
    fail($sformatf("%s: an access right after the reset was refused with read data %h", what, rdata));
endtask

// The first cycle after a reset ends for APB accesses, from the rise of its pin (interface note, Resets).
// The setup phase then meets the next pclk edge.
task automatic wait_core_access();
  repeat (CORE_WAKE_PCLK) @(posedge pclk);
  #(1.0);
endtask

task automatic wait_lane_access();
  wait (sensor_edges >= SENSOR_WAKE);
  repeat (CORE_WAKE_PCLK) @(posedge pclk);
  #(1.0);
endtask

// Release rst_sensor_n just after the sensor words change, or just after a rising edge of the lane clock. Lane
// cycle n after the release then takes the (n - 1)th or the nth word queued after the release.
task automatic sensor_release_aligned(bit rising);
  if (rising && drive_hr)
    @(posedge clk_hr);
  else if (rising)
    @(posedge clk_hs);
  else
    @(sensor_driven);
  #(0.2);
  sensor_reset_release();
endtask

// Whether a release of rst_sensor_n where word w of a swath is driven keeps the next sol far enough away
function automatic bit release_clear_of_sol(int word, int linetimes);
  int ahead;
  if (word >= linetimes * LINE_WORDS)
    return 1;
  ahead = (LINE_WORDS - word % LINE_WORDS) % LINE_WORDS;
  return ahead >= SENSOR_SOL_GAP;
endfunction

function automatic logic [15:0] lane_address(int lane, int word);
  return ADDR_LANE + 16'(lane * 'h1000) + 16'(word * 4);
endfunction

task automatic check_calibration(int lane, int address);
  apb_check(lane_address(lane, address), 32'hFFFF_FFFF,
            {4'd0, 16'(lane_model[lane].gain[address]), 12'(lane_model[lane].offset[address])});
endtask

// Time from now to the next rising edge of clk_core
function automatic realtime to_core_edge();
  realtime phase;
  phase = $realtime - CORE_HALF;
  return 2.0 * CORE_HALF - (phase - 2.0 * CORE_HALF * $floor(phase / (2.0 * CORE_HALF)));
endfunction

// Expect exactly this many more lines out since the count was taken
function automatic void expect_lines(int lines_before, int count, string what);
  if (lines_sent - lines_before != count)
    fail($sformatf("%s: %0d lines came out, expected %0d", what, lines_sent - lines_before, count));
endfunction

// Lines out of each swath queued ahead, counted at markers id, id + 1 and so on in line-time 4 of the second swath
// onwards. No line of a swath is out before its line-time 8, and every line of the swath before it is out by then.
task automatic count_swath_lines(int id, int counts [$], string what);
  int lines_before;
  lines_before = lines_sent;
  for (int n = 0; n < counts.size(); n++) begin
    if (n + 1 < counts.size())
      wait_marker(id + n);
    else
      settle();
    if (lines_sent - lines_before != counts[n])
      fail($sformatf("%s: swath %0d gave %0d lines, expected %0d", what, n + 1, lines_sent - lines_before, counts[n]));
    lines_before = lines_sent;
  end
endtask

function automatic void core_reset_assert();
  rst_core_n = 0;
  core_quiet = 1;
  flush_core();
endfunction

function automatic void core_reset_release();
  rst_core_n = 1;
  for (int k = 0; k < lane_limit; k++)
    lane_model[k].uncertain_until = $realtime + 40.0;
endfunction

// Assert the resets of combo (bit 0 core, 1 sensor, 2 APB) together, each for its minimum
task automatic apply_resets(int combo);
  if (combo[0])
    core_reset_assert();
  if (combo[1])
    sensor_reset_assert();
  if (combo[2])
    apb_reset_assert();
  fork
    if (combo[0]) begin
      #(CORE_RESET_MIN);
      core_reset_release();
      #(6.0);
      core_quiet = 0;
    end
    if (combo[1]) begin
      #(SENSOR_RESET_MIN);
      sensor_reset_release();
    end
    if (combo[2]) begin
      #(APB_RESET_MIN);
      rst_apb_n = 1;
    end
  join
endtask

// After rst_apb_n, the local registers are written again
task automatic restore_local(logic [7:0] lanes, int shift, bit rate);
  apb_write(ADDR_MAP_SHIFT, 32'(shift));
  apb_write(ADDR_RATE, 32'(rate));
  apb_write(ADDR_LANE_EN, {24'd0, lanes});
  pos_next = random_pos();
  pos_pending = 1;
  #(60.0);
endtask

task automatic swath_and_settle(int linetimes, int pattern = PATTERN_MIXED);
  queue_idle(16);
  queue_swath(linetimes, pattern);
  queue_idle(40);
  settle();
endtask

// 1: SUSTAINED WORKLOAD
task automatic test_workload();
  int count;
  realtime span;
  int cycles_per_line;
  int lost;
  init_block(COLUMNS_SPREAD, 0, 4);
  enable_lanes(8'hFF);
  workload_start = $realtime;
  // Random pixels in every column, for the activity; the beats of uncalibrated columns are checked where
  // their weight is zero
  queue_idle(16);
  queue_swath(48, PATTERN_NOISY);
  queue_idle(32);
  settle();
  count = header_times.size();
  if (count < 40)
    fail($sformatf("workload gave %0d lines, expected at least 40", count));
  // Steady state: the first line and the last, which commits on the idle cycle, are left out
  span = header_times[count - 2] - header_times[1];
  cycles_per_line = int'(span / (2.0 * HS_HALF) / (count - 3));
  for (int n = 2; n < count - 1; n++)
    if (header_times[n] - header_times[n - 1] != 512.0 * 2.0 * HS_HALF)
      fail($sformatf("lines %0d and %0d are %0.1f ns apart, expected 512 lane cycles", header_numbers[n - 1],
                     header_numbers[n], header_times[n] - header_times[n - 1]));
  lost = lines_dropped_seen + lines_aligned_seen;
  for (int k = 0; k < lane_limit; k++)
    lost += lane_model[k].lines_overflowed + lane_model[k].framing_errors;
  check_status("workload");
  $display("FIGURE cycles_per_line %0d", cycles_per_line);
  $display("FIGURE lines_dropped %0d", lost);
  $display("FIGURE cycles %0d", int'(($realtime - workload_start) / (2.0 * CORE_HALF)));
  if (cycles_per_line != 512)
    fail($sformatf("%0d lane cycles per line in steady state, expected 512", cycles_per_line));
  if (lost != 0)
    fail($sformatf("%0d lines lost in the workload", lost));
endtask

// 2: RATE SWITCH AND RST_CORE_N IN AN HR SWATH
task automatic test_rate();
  int lines_before;
  int base;
  realtime reset_time;
  init_block(COLUMNS_FEW, 1);
  enable_lanes(8'hFF);
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "hs swath");

  // Calibration read back on clk_hr from the lanes that are disabled, with lane 1 enabled alone
  apb_write(ADDR_RATE, 1);
  #(100.0);
  enable_lanes(8'h02);
  for (int k = 0; k < lane_limit; k += 2)
    check_calibration(k, 64 * (k / 2) + 63);

  // rst_sensor_n on clk_hr while lane 1 alone is enabled and has read its one line. Its FIFO read side is reset
  // one clk_core cycle before it sees the write side's pointer cleared, and no line may start in that cycle. The
  // pin falls just before a clk_core edge that comes at most 0.55 ns after a clk_hr edge, so the write side,
  // reset on the next clk_hr edge, lags the read side by as much as it can.
  do
    @(posedge clk_hr);
  while (to_core_edge() > 0.55);
  #(0.05);
  sensor_reset_assert();
  reset_time = $realtime;
  apb_write(ADDR_LANE_EN, 32'hFF);

  // On clk_hr a swath start in the first lane cycle after rst_sensor_n ends is served, with the release just after
  // the words change
  #(reset_time + SENSOR_RESET_MIN + 5.0 - $realtime);
  sensor_release_aligned(0);
  queue_idle(SENSOR_WAKE - 2);

  // rst_core_n alone in an hr swath: the lane clocks stay on clk_hr and lines resume
  base = queue_end();
  queue_swath(11);
  mark_at(1, base, 8, 3, 0);
  queue_idle(40);
  wait_marker(1);
  lines_before = lines_sent;
  core_reset_assert();
  #(CORE_RESET_MIN + 5.0);
  core_reset_release();
  #(6.0);
  core_quiet = 0;
  settle();
  expect_lines(lines_before, 3, "hr swath after rst_core_n");
  apb_check(ADDR_RATE, 32'h1, 32'h1);
  check_status("after hr swath");

  // A one line-time swath that starts in the last lane cycle before rst_sensor_n ends, with the release just after
  // a rising edge, is ignored. Had a lane taken it, its parity would show in the tag of the next line.
  sensor_reset_assert();
  #(SENSOR_RESET_MIN + 5.0);
  sensor_release_aligned(1);
  queue_idle(SENSOR_WAKE - 2);
  queue_swath(1);
  queue_idle(40);
  wait_sensor_drained();

  apb_write(ADDR_RATE, 0);
  #(100.0);
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "hs swath after hr");
  check_status("rate");
endtask

// 3: BACKPRESSURE
task automatic test_backpressure();
  int lines_before;
  int dropped;
  int base;
  init_block(COLUMNS_FEW);
  enable_lanes(8'hFF);

  ready_percent = 50;
  lines_before = lines_sent;
  swath_and_settle(10);
  expect_lines(lines_before, 3, "random out_ready");

  ready_percent = 100;
  ready_alternate = 1;
  lines_before = lines_sent;
  swath_and_settle(9);
  ready_alternate = 0;
  expect_lines(lines_before, 2, "alternating out_ready");
  if (lines_dropped_seen != 0)
    fail("lines dropped with out_ready toggling");
  check_status("no drop yet");

  // A stall over five line starts: two lines wait in the slots, three are dropped
  queue_idle(16);
  base = queue_end();
  queue_swath(15);
  mark_at(2, base, 7, 4, 0);
  mark_at(3, base, 12, 4, 0);
  queue_idle(40);
  lines_before = lines_sent;
  dropped = lines_dropped_seen;
  wait_marker(2);
  ready_stall = 1;
  wait_marker(3);
  ready_stall = 0;
  settle();
  expect_lines(lines_before, 5, "stall");
  if (lines_dropped_seen - dropped != 3)
    fail($sformatf("%0d lines dropped in the stall, expected 3", lines_dropped_seen - dropped));
  check_status("after the stall");

  // Interrupt on the drop flag, then cleared
  apb_write(ADDR_IRQ_EN, 32'h2);
  check_irq("drop interrupt");
  if (!apb_irq)
    fail("apb_irq low with the drop flag set and enabled");
  apb_write(ADDR_STATUS, 32'h2);
  check_irq("drop cleared");
  check_status("drop cleared");
  apb_write(ADDR_IRQ_EN, 32'h0);
endtask

// 4: EACH RESET ALONE IN MID-TRAFFIC
task automatic test_resets();
  int base;
  int lines_before;
  logic [31:0] rdata;
  init_block(COLUMNS_FEW, 1);
  enable_lanes(8'hFF);
  apb_write(ADDR_IRQ_EN, 32'h1F);

  // rst_core_n at five phases of a line push: rows 1 to 6, row 7, the read, the output, and the commit
  queue_idle(16);
  base = queue_end();
  queue_swath(18);
  mark_at(10, base, 8, 3, 0);
  mark_at(11, base, 10, 7, 20);
  mark_at(12, base, 13, 0, 6);
  mark_at(13, base, 16, 0, 40);
  mark_at(14, base, 17, 0, 0);
  queue_idle(40);
  for (int id = 10; id < 10 + phase_limit; id++) begin
    wait_marker(id);
    // The sol word commits the line. The pin falls three lane cycles after the word is driven, so the reset
    // reaches the write side of the FIFO while the commit is still on its way to the write pointer, and the
    // line must not be seen after the reset.
    if (id == 14)
      #(3.0 * 2.0 * HS_HALF);
    core_reset_assert();
    if (id == 10 || id == 12) begin
      // Local registers are served during the reset, clk_core registers and lanes are refused
      apb_check(ADDR_LANE_EN, 32'hFF, 32'hFF);
      apb_read(ADDR_STATUS, rdata, 1);
      apb_read(lane_address(id - 10, LANE_STATUS_WORD), rdata, 1);
    end else begin
      #(CORE_RESET_MIN + 5.0);
    end
    core_reset_release();
    fork
      begin
        #(6.0);
        core_quiet = 0;
      end
    join_none
    // The first access once the reset has ended, to STATUS and to a lane, and an access that starts at the release
    if (id >= 12) begin
      apb_early(ADDR_STATUS, $sformatf("rst_core_n at phase %0d", id - 10));
    end else begin
      wait_core_access();
      if (id == 10)
        apb_first(ADDR_STATUS, 0, 0, 0, "rst_core_n in rows 1 to 6");
      else
        apb_first(lane_address(5, LANE_STATUS_WORD), 0, 0, 0, "rst_core_n in row 7");
    end
  end
  settle();
  check_status("after core resets");

  // rst_sensor_n in rows 1 to 6: the lanes wait for the next swath start
  queue_idle(16);
  base = queue_end();
  queue_swath(10);
  mark_at(20, base, 8, 3, 0);
  queue_idle(60);
  lines_before = lines_sent;
  wait_marker(20);
  sensor_reset_assert();
  #(2.0);
  apb_read(lane_address(0, LANE_STATUS_WORD), rdata, 1);
  sensor_reset_release();
  apb_early(lane_address(0, LANE_STATUS_WORD), "rst_sensor_n in rows 1 to 6");
  settle();
  expect_lines(lines_before, 1, "swath with rst_sensor_n at line-time 8");

  // Released while the input is idle: the swath start in the first lane cycle after the reset ends, and the
  // first lane access after it ends
  sensor_reset_assert();
  #(SENSOR_RESET_MIN + 5.0);
  sensor_release_aligned(0);
  queue_idle(SENSOR_WAKE - 2);
  queue_swath(8);
  queue_idle(40);
  lines_before = lines_sent;
  wait_lane_access();
  apb_first(lane_address(3, LANE_STATUS_WORD), 0, 0, 0, "rst_sensor_n while idle");
  settle();
  expect_lines(lines_before, 1, "swath starting in the first lane cycle after rst_sensor_n ends");
  if (lines_sent == lines_before) begin
    // Bring the lanes and the scoreboard back in step with a release far from any swath start
    sensor_reset(SENSOR_RESET_MIN);
    #(100.0);
  end

  // A swath start in the last lane cycle before the reset ends is ignored by every lane
  sensor_reset_assert();
  #(SENSOR_RESET_MIN + 5.0);
  sensor_release_aligned(0);
  queue_idle(SENSOR_WAKE - 3);
  queue_swath(8);
  queue_idle(40);
  lines_before = lines_sent;
  settle();
  expect_lines(lines_before, 0, "swath starting one lane cycle before rst_sensor_n ends");

  // rst_sensor_n while row 7 is written: that line is lost
  queue_idle(16);
  base = queue_end();
  queue_swath(9);
  mark_at(21, base, 8, 7, 16);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(21);
  sensor_reset(SENSOR_RESET_MIN + 5.0);
  settle();
  expect_lines(lines_before, 1, "swath with rst_sensor_n in row 7");

  // Both resets while lanes 0 to 6 hold a line that waits for lane 7, and rst_core_n released first. While the
  // FIFOs are held in reset no lane offers a line, whichever lane is enabled alone.
  queue_idle(16);
  base = queue_end();
  queue_swath(12, PATTERN_MIXED, 3, 8'h80, 8, 2, 10);
  mark_at(22, base, 10, 2, 0);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(22);
  core_reset_assert();
  sensor_reset_assert();
  #(CORE_RESET_MIN);
  core_reset_release();
  #(6.0);
  core_quiet = 0;
  for (int k = 0; k < lane_limit; k++)
    apb_write(ADDR_LANE_EN, 32'(1 << k));
  apb_write(ADDR_LANE_EN, 32'hFF);
  sensor_reset_release();
  settle();
  expect_lines(lines_before, 1, "swath with both resets while lines wait for lane 7");
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath after both resets");
  check_status("after sensor resets");

  // rst_apb_n in rows 1 to 6: lanes stop at once, the first access after it is served
  queue_idle(16);
  base = queue_end();
  queue_swath(10);
  mark_at(30, base, 8, 3, 0);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(30);
  apb_reset_assert();
  #(APB_RESET_MIN + 5.0);
  rst_apb_n = 1;
  apb_first(ADDR_LANE_EN, 1, 32'hFF, 0, "rst_apb_n rows");
  apb_check(ADDR_RATE, 32'hFFFF_FFFF, 0);
  apb_check(ADDR_MAP_SHIFT, 32'hFFFF_FFFF, 0);
  apb_check(ADDR_IRQ_EN, 32'hFFFF_FFFF, 0);
  restore_local(8'hFF, 5, 0);
  apb_check(ADDR_LANE_EN, 32'hFFFF_FFFF, 32'hFF);
  settle();
  expect_lines(lines_before, 1, "swath with rst_apb_n at line-time 8");

  // rst_apb_n while row 7 is written, after a swath that shows the lanes back
  queue_idle(16);
  base = queue_end();
  queue_swath(9);
  mark_at(31, base, 8, 7, 30);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(31);
  apb_reset(APB_RESET_MIN + 3.0);
  apb_first(ADDR_MAP_SHIFT, 1, 32'd5, 0, "rst_apb_n row 7");
  restore_local(8'hFF, 5, 0);
  settle();
  expect_lines(lines_before, 1, "swath with rst_apb_n in row 7");
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath after the second rst_apb_n");
  check_status("resets");
  for (int k = 0; k < lane_limit; k++)
    check_lane_status(k, "resets");
endtask

// 5: RESETS AT THEIR MINIMUM LENGTH
task automatic test_reset_min();
  int combos [$] = '{1, 2, 4, 3, 5, 6, 7};
  int base;
  int shift;
  int landed_refused [3];
  realtime transfer;
  logic [31:0] rdata;
  init_block(COLUMNS_FEW, 1);
  enable_lanes(8'hFF);

  // From a random state in traffic, each reset alone and together
  combos.shuffle();
  foreach (combos[n]) begin
    int combo;
    int at;
    combo = combos[n];
    ready_percent = 40 + random_below(61);
    queue_idle(16 + random_below(40));
    base = queue_end();
    queue_swath(9);
    // A release of rst_sensor_n keeps the next sol at least SENSOR_SOL_GAP lane cycles away
    do
      at = random_below(9 * LINE_WORDS);
    while (combo[1] && !release_clear_of_sol(at + int'(SENSOR_RESET_MIN / (2.0 * HS_HALF)), 9));
    mark_at(100 + n, base, at / LINE_WORDS, (at / WORDS) % ROWS, at % WORDS);
    queue_idle(40);
    wait_marker(100 + n);
    note($sformatf("minimum resets %b at line-time %0d word %0d", combo[2:0], at / LINE_WORDS, at % LINE_WORDS));
    shift = map_shift_reg;
    apply_resets(combo);
    if (combo[2])
      restore_local(8'hFF, shift, 0);
    settle();
  end
  ready_percent = 100;
  swath_and_settle(8);
  check_status("after minimum resets");

  // Each cycle of a cfg transfer to a lane, with the lanes disabled so calibration is served
  enable_lanes(8'h00);
  shift = map_shift_reg;
  landed_refused = '{0, 0, 0};
  transfer = $realtime;
  write_calibration(1, 5, 17, 16384);
  transfer = $realtime - transfer;
  note($sformatf("a calibration write takes %0.1f ns", transfer));
  for (int which = 0; which < round_limit; which++) begin
    realtime step;
    step = (which == 2) ? 5.0 : 1.0;
    for (realtime delay = 0.0; delay < transfer + 10.0; delay += step) begin
      int lane;
      int address;
      int old_offset;
      int old_gain;
      int new_offset;
      int new_gain;
      bit error;
      bit aborted;
      int cycles;
      lane = random_below(LANES);
      address = 64 * random_below(4) + 63 * random_below(2);
      old_offset = lane_model[lane].offset[address];
      old_gain = lane_model[lane].gain[address];
      new_offset = random_below(4096);
      new_gain = random_below(65536);
      @(negedge pclk);
      fork
        apb_transfer(lane_address(lane, address), 1, {4'd0, 16'(new_gain), 12'(new_offset)}, 1, rdata, error, cycles,
                     aborted);
        begin
          #(delay);
          apply_resets(1 << which);
        end
      join
      #(30.0);
      if (which == 2)
        restore_local(8'h00, shift, 0);
      apb_read(lane_address(lane, address), rdata);
      if (rdata[27:0] == {16'(new_gain), 12'(new_offset)}) begin
        // The answer of a write that reached the lane can be lost to the reset
        if (error || aborted)
          landed_refused[which]++;
        lane_model[lane].offset[address] = new_offset;
        lane_model[lane].gain[address] = new_gain;
      end else if (rdata[27:0] != {16'(old_gain), 12'(old_offset)}) begin
        fail($sformatf("lane %0d calibration %0d reads %h after a reset %0.1f ns into its write, neither old nor new",
                       lane, address, rdata, delay));
      end else if (!error && !aborted) begin
        fail($sformatf("calibration write answered without PSLVERR, yet it did not land (reset %0d, %0.1f ns)",
                       which, delay));
      end else begin
        // Refused and not written: the shadow keeps the old value
        lane_model[lane].offset[address] = old_offset;
        lane_model[lane].gain[address] = old_gain;
      end
    end
  end
  note($sformatf("calibration writes that landed although the reset took their answer: %0d with rst_core_n, %0d with rst_sensor_n, %0d with rst_apb_n",
                 landed_refused[0], landed_refused[1], landed_refused[2]));

  // Traffic after all of it
  enable_lanes(8'hFF);
  clear_status();
  swath_and_settle(8);
  check_status("reset_min");
endtask

// 6: FRAMING
task automatic test_framing();
  int lines_before;
  int aligned_before;
  int base;
  int counts [$];
  init_block(COLUMNS_FEW);
  enable_lanes(8'hFF);
  apb_write(ADDR_IRQ_EN, 32'h19);

  // One word lost in row 7 on every lane
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(10, PATTERN_MIXED, 1, 8'hFF, 9, 7, 20);
  queue_idle(40);
  settle();
  expect_lines(lines_before, 2, "word lost in row 7");
  check_status("word lost in row 7");
  check_irq("framing interrupt");
  if (!apb_irq)
    fail("apb_irq low with framing flags set and enabled");
  clear_status();
  check_irq("framing cleared");

  // One word added in row 7 on lane 5 alone; the next swath starts where the others still hold a line
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(10, PATTERN_MIXED, 2, 8'h20, 9, 7, 10);
  queue_idle(40);
  settle();
  expect_lines(lines_before, 2, "word added in row 7 on lane 5");
  check_status("word added in row 7 on lane 5");
  check_lane_status(5, "word added in row 7 on lane 5");
  check_lane_status(4, "word added in row 7 on lane 5");
  clear_status();

  // One word lost in row 3 on lane 2
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(10, PATTERN_MIXED, 1, 8'h04, 8, 3, 33);
  queue_idle(40);
  settle();
  check_status("word lost in row 3 on lane 2");
  check_irq("alignment and overflow interrupt");
  clear_status();

  // One word added in row 2 on every lane
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(10, PATTERN_MIXED, 2, 8'hFF, 9, 2, 63);
  queue_idle(40);
  settle();
  check_status("word added in row 2");
  clear_status();
  lines_before = lines_sent;
  swath_and_settle(9);
  expect_lines(lines_before, 2, "swath after the framing errors");

  // Lane 3 goes idle at the boundary before line-time 9 and goes on without sol. The other lanes still hold
  // line-time 9, so the first line of the next swath is discarded for its tags.
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(10, PATTERN_MIXED, 4, 8'h08, 9, 0, 0);
  queue_idle(40);
  settle();
  expect_lines(lines_before, 2, "word without sol after an idle cycle on lane 3");
  check_lane_status(3, "word without sol after an idle cycle on lane 3");
  lines_before = lines_sent;
  swath_and_settle(9);
  expect_lines(lines_before, 1, "swath after the framing error on lane 3");
  check_status("swath after the framing error on lane 3");
  clear_status();

  // A short swath, one idle cycle, a swath, many idle cycles, a swath
  lines_before = lines_sent;
  queue_idle(16);
  queue_swath(5);
  queue_idle(1);
  queue_swath(8);
  queue_idle(300);
  queue_swath(8);
  queue_idle(40);
  settle();
  expect_lines(lines_before, 0 + 1 + 1, "swaths separated by idle cycles");
  check_status("framing");
  apb_write(ADDR_IRQ_EN, 32'h0);

  // Lane 1 loses word 511 of line-time 9 to an idle cycle, drops that line and restarts at the sol of line-time 10,
  // so its parity runs one swath start ahead of lane 0's. Lane 0 still holds line-time 9 when swath 2 begins. The
  // first line of swath 2 is discarded for its tags, and the next one realigns the parities and is sent.
  clear_status();
  enable_lanes(8'h03);
  counts = '{2, 4, 5, 5};
  aligned_before = lines_aligned_seen;
  queue_idle(16, 8'h03);
  queue_swath(14, PATTERN_MIXED, 5, 8'h02, 9, 7, 63, 8'h03);
  for (int n = 0; n < 3; n++) begin
    queue_idle(5 + random_below(26), 8'h03);
    base = queue_end();
    queue_swath(12, PATTERN_MIXED, 0, 0, 0, 0, 0, 8'h03);
    mark_at(700 + n, base, 4, 0, 0);
  end
  queue_idle(40, 8'h03);
  count_swath_lines(700, counts, "idle cycle for word 511 on lane 1");
  if (lines_aligned_seen - aligned_before != 1)
    fail($sformatf("idle cycle for word 511 on lane 1: %0d lines discarded for their tags, expected 1",
                   lines_aligned_seen - aligned_before));
  check_status("idle cycle for word 511 on lane 1");
  check_lane_status(1, "idle cycle for word 511 on lane 1");

  // Lane 1's second swath starts without sol. Its parity still counts that swath start, but lane 0 holds a line of
  // swath 2 when swath 3 begins, so the first line of swath 3 meets an older tag and is discarded. rst_sensor_n
  // first puts both lanes back to parity 0.
  clear_status();
  sensor_reset(SENSOR_RESET_MIN);
  counts = '{3, 0, 1, 1, 1};
  aligned_before = lines_aligned_seen;
  queue_idle(16, 8'h03);
  queue_swath(10, PATTERN_MIXED, 0, 0, 0, 0, 0, 8'h03);
  for (int n = 0; n < 4; n++) begin
    queue_idle(5 + random_below(26), 8'h03);
    base = queue_end();
    if (n == 0)
      queue_swath(8, PATTERN_MIXED, 6, 8'h02, 0, 0, 0, 8'h03);
    else
      queue_swath((n == 1) ? 9 : 8, PATTERN_MIXED, 0, 0, 0, 0, 0, 8'h03);
    mark_at(710 + n, base, 4, 0, 0);
  end
  queue_idle(40, 8'h03);
  count_swath_lines(710, counts, "first word without sol on lane 1");
  if (lines_aligned_seen - aligned_before != 1)
    fail($sformatf("first word without sol on lane 1: %0d lines discarded for their tags, expected 1",
                   lines_aligned_seen - aligned_before));
  check_status("first word without sol on lane 1");
  check_lane_status(1, "first word without sol on lane 1");
endtask

// 6b: A LINE HELD ACROSS SWATHS
// Lane 0 holds a line of line-time 7 that lane 1 never gives, through swaths that give no line, until lane 1 gives
// a line of the same tag in a later swath. Those two lines must never be summed: the held line is discarded with
// the alignment flag, which costs the first line of the next swath that gives lines, and the lines after it go
// out. Each case is counted per swath, besides the scoreboard's check of every line.
task automatic test_held();
  int aligned_before;
  int base;
  int length;
  int counts [$];
  init_block(COLUMNS_FEW);
  apb_write(ADDR_IRQ_EN, 32'h0);

  // Case A, no fault: lane 1 is enabled in line-time 3 of swath 1 and joins at swath 2, which has 3 line-times.
  // Lane 0 holds line-time 7 of swath 1, whose tag lane 1's line-time 7 of swath 3 carries again.
  enable_lanes(8'h01);
  clear_status();
  aligned_before = lines_aligned_seen;
  queue_idle(16);
  base = queue_end();
  queue_swath(12);
  mark_at(800, base, 3, 2, 0);
  for (int n = 0; n < 3; n++) begin
    queue_idle(5 + random_below(26));
    base = queue_end();
    queue_swath((n == 0) ? 3 : 12);
    mark_at(801 + n, base, (n == 0) ? 2 : 4, 4, 0);
  end
  queue_idle(40);
  wait_marker(800);
  apb_write(ADDR_LANE_EN, 32'h03);
  counts = '{0, 0, 4, 5};
  count_swath_lines(801, counts, "lane 1 enabled in swath 1, no line in swath 2");
  if (lines_aligned_seen - aligned_before != 1)
    fail($sformatf("lane 1 enabled in swath 1, no line in swath 2: %0d lines discarded for their tags, expected 1",
                   lines_aligned_seen - aligned_before));
  check_status("lane 1 enabled in swath 1, no line in swath 2");
  check_lane_status(0, "lane 1 enabled in swath 1, no line in swath 2");
  check_lane_status(1, "lane 1 enabled in swath 1, no line in swath 2");

  // Case B: sol on word 5 of line-time 4 of swath 1 on lane 1, a framing error; swath 2 has 2 line-times
  clear_status();
  aligned_before = lines_aligned_seen;
  queue_idle(16);
  queue_swath(12, PATTERN_MIXED, 7, 8'h02, 4, 0, 5);
  for (int n = 0; n < 3; n++) begin
    queue_idle(5 + random_below(26));
    base = queue_end();
    queue_swath((n == 0) ? 2 : 12);
    mark_at(810 + n, base, (n == 0) ? 1 : 4, 4, 0);
  end
  queue_idle(40);
  counts = '{0, 0, 4, 5};
  count_swath_lines(810, counts, "framing error in line-time 4 on lane 1, no line in swath 2");
  if (lines_aligned_seen - aligned_before != 1)
    fail($sformatf("framing error in line-time 4 on lane 1: %0d lines discarded for their tags, expected 1",
                   lines_aligned_seen - aligned_before));
  check_status("framing error in line-time 4 on lane 1, no line in swath 2");
  check_lane_status(1, "framing error in line-time 4 on lane 1, no line in swath 2");

  // Case C: an idle cycle for word 511 of line-time 7 on lane 1, which then counts a swath start of its own at the
  // sol of line-time 8; swath 1 has 9 to 14 line-times, so lane 1 gives no line in it
  clear_status();
  aligned_before = lines_aligned_seen;
  length = 9 + random_below(6);
  queue_idle(16);
  queue_swath(length, PATTERN_MIXED, 5, 8'h02, 7, 7, 63);
  for (int n = 0; n < 3; n++) begin
    queue_idle(5 + random_below(26));
    base = queue_end();
    queue_swath(12);
    mark_at(820 + n, base, 4, 4, 0);
  end
  queue_idle(40);
  counts = '{0, 4, 5, 5};
  count_swath_lines(820, counts, $sformatf("idle cycle for word 511 of line-time 7 on lane 1, swath of %0d", length));
  if (lines_aligned_seen - aligned_before != 1)
    fail($sformatf("idle cycle for word 511 of line-time 7 on lane 1: %0d lines discarded for their tags, expected 1",
                   lines_aligned_seen - aligned_before));
  check_status("idle cycle for word 511 of line-time 7 on lane 1");
  check_lane_status(1, "idle cycle for word 511 of line-time 7 on lane 1");
endtask

// 7: RST_SENSOR_N RELEASE AROUND A MID-SWATH SOL, WITH LANE SKEW
// A release offset cycles after lane 0's sol is driven: lane k takes its sol in lane cycle skew[k] - offset + 1
// after the release. Every lane must see it before the pin rises or at least SENSOR_SOL_GAP cycles after it,
// since a lane that takes a sol as its first word starts a swath and the lanes would disagree on the parity.
function automatic int release_offset(int skew [LANES]);
  int least;
  int most;
  int allowed [$];
  least = skew[0];
  most = skew[0];
  for (int k = 1; k < lane_limit; k++) begin
    least = (skew[k] < least) ? skew[k] : least;
    most = (skew[k] > most) ? skew[k] : most;
  end
  for (int offset = -16; offset <= 8; offset++)
    if (offset >= most + 1 || least - offset + 1 >= SENSOR_SOL_GAP)
      allowed.push_back(offset);
  return allowed[random_below(allowed.size())];
endfunction

task automatic test_release();
  int skew [LANES];
  int base;
  int lines_before;
  init_block(COLUMNS_FEW);
  enable_lanes(8'hFF);
  for (int k = 0; k < lane_limit; k++) begin
    skew[k] = random_below(3);
    queue_idle(skew[k], 8'(1 << k));
  end
  note($sformatf("lane skew %0d %0d %0d %0d %0d %0d %0d %0d", skew[0], skew[1], skew[2], skew[3], skew[4], skew[5],
                 skew[6], skew[7]));
  for (int n = 0; n < release_limit; n++) begin
    int offset;
    queue_idle(16);
    base = queue_end();
    queue_swath(10);
    mark_at(40 + n, base, 8, 6, 0);
    mark_at(50 + n, base, 8, 7, 48);
    queue_idle(40);
    lines_before = lines_sent;
    wait_marker(40 + n);
    sensor_reset_assert();
    wait_marker(50 + n);
    // Lane 0's sol of line-time 9 is driven 16 cycles after the marker, lane k's skew[k] cycles later
    offset = release_offset(skew);
    repeat (16 + offset) @(negedge clk_hs);
    #(0.2);
    note($sformatf("rst_sensor_n released %0d lane cycles from a mid-swath sol", offset));
    sensor_reset_release();
    settle();
    expect_lines(lines_before, 1, "swath with a release around a mid-swath sol");
  end
  lines_before = lines_sent;
  swath_and_settle(9);
  expect_lines(lines_before, 2, "swath after the releases");
  check_status("release");
endtask

// 8: LANE ENABLES
task automatic test_enables();
  int lines_before;
  int base;
  realtime queued;
  realtime header_delay;
  int delay_cycles;
  realtime clear_time;
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int cycles;
  int column;
  int alternate_before;
  int outcomes [3];
  init_block(COLUMNS_FEW);

  // LANE_EN zero: no line at all
  enable_lanes(8'h00);
  expect_silence = 1;
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_silence = 0;
  expect_lines(lines_before, 0, "LANE_EN zero");
  check_lane_status(0, "LANE_EN zero");

  // Lane 3 masked for one swath: the sum of the other seven; then back
  enable_lanes(8'hF7);
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "lane 3 masked");
  check_lane_status(3, "lane 3 masked");
  check_lane_status(4, "lane 3 masked");
  // Queued on a pclk edge, to time the header of the swath's line from the edge
  enable_lanes(8'hFF);
  lines_before = lines_sent;
  @(posedge pclk);
  queued = $realtime;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "lane 3 back");
  header_delay = header_times[header_times.size() - 1] - queued;

  // LANE_EN cleared mid-swath while lanes 0 to 6 hold a line that waits for lane 7
  queue_idle(16);
  base = queue_end();
  queue_swath(12, PATTERN_MIXED, 3, 8'h80, 8, 2, 10);
  mark_at(60, base, 10, 4, 0);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(60);
  apb_write(ADDR_LANE_EN, 0);
  settle();
  expect_lines(lines_before, 1, "LANE_EN cleared with lines waiting");
  check_status("LANE_EN cleared with lines waiting");
  enable_lanes(8'hFF);
  clear_status();
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath after LANE_EN set again");

  // Only the waiting lane cleared: the line of lanes 0 to 6 goes out, later lines follow
  queue_idle(16);
  base = queue_end();
  queue_swath(12, PATTERN_MIXED, 3, 8'h80, 8, 2, 10);
  mark_at(61, base, 10, 4, 0);
  queue_idle(40);
  lines_before = lines_sent;
  wait_marker(61);
  apb_write(ADDR_LANE_EN, 32'h7F);
  settle();
  expect_lines(lines_before, 1 + 1 + 2, "lane 7 cleared with lines waiting");
  enable_lanes(8'hFF);
  clear_status();

  // LANE_EN cleared in the cycle of column 2's rd_start and set again 20 ns later. The header is sampled 11
  // clk_core cycles after the first rd_start, and LANE_EN reaches a lane's core side on the second clk_core edge
  // after its pclk edge, which here comes 0.2 ns before a clk_core edge. The swath is therefore delayed so that a
  // pclk edge falls 11.2 ns before the header. Columns 0 to 2 read their line and column 3 reads nothing. Every
  // lane must release its line, or the next swath's line would meet an old one.
  delay_cycles = (int'(11.2 - header_delay) % 10 + 10) % 10;
  lines_before = lines_sent;
  @(posedge pclk);
  queued = $realtime;
  queue_idle(16 + delay_cycles);
  queue_swath(8);
  queue_idle(40);
  clear_time = queued + delay_cycles * 2.0 * HS_HALF + header_delay - 11.2;

  // The setup phase of the clearing write meets the pclk edge 10 ns before the clear
  #(clear_time - 15.0 - $realtime);
  foreach (started[n])
    started[n].maybe_damaged = 1;
  apb_transfer(ADDR_LANE_EN, 1, 32'h00, 1, rdata, error, cycles, aborted);
  check_answer(ADDR_LANE_EN, 1, rdata, error, aborted, 0);
  apb_write(ADDR_LANE_EN, 32'hFF);
  settle();
  expect_lines(lines_before, 1, "LANE_EN cleared at a rd_start");

  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath after LANE_EN cleared at a rd_start");
  check_status("enables");

  // LANE_EN goes from 0x03 to 0x01 in a write that starts at the commit of the swath's only line. Each swath is
  // queued on a pclk edge with one more idle cycle than the one before, so the commit moves over three pclk periods
  // in lane cycle steps. The line must come out whole from both lanes, or from lane 0 alone if the controller
  // already saw the write, and never damaged.
  column = -1;
  for (int c = 0; c < word_limit && column < 0; c++)
    if (COLUMNS_FEW[c] && weight_of(active_bank, map_shift_reg, 32'(map_rows[0]) << map_shift_reg, c, 1) > 0)
      column = c;
  if (column < 0)
    fail("bench: no calibrated word of the map row is weighted in lane 1, so its words cannot be seen");
  clear_status();
  enable_lanes(8'h03);
  outcomes = '{0, 0, 0};
  for (int n = 0; n < commit_limit; n++) begin
    @(posedge pclk);
    queue_idle(16 + n, 8'h03);
    base = queue_end();
    queue_swath(8, PATTERN_MIXED, 0, 0, 0, 0, 0, 8'h03);
    queue_idle(8, 8'h03);
    mark_at(600 + n, base, 8, 0, 0);
    lines_before = lines_sent;
    alternate_before = alternate_lines;
    wait_marker(600 + n);
    apb_transfer(ADDR_LANE_EN, 1, 32'h01, 1, rdata, error, cycles, aborted);
    check_answer(ADDR_LANE_EN, 1, rdata, error, aborted, 0);
    wait_sensor_drained();
    wait_output_done();
    expect_lines(lines_before, 1, $sformatf("LANE_EN cleared %0d lane cycles into the sweep", n));

    // Clear the damaged flag after each point, so that every damaged line is counted once
    apb_read(ADDR_STATUS, rdata);
    if (rdata[2]) begin
      outcomes[2]++;
      fail($sformatf("LANE_EN cleared %0d lane cycles into the sweep: STATUS damaged is set", n));
      apb_write(ADDR_STATUS, 32'h4);
    end else if (alternate_lines != alternate_before) begin
      outcomes[1]++;
    end else begin
      outcomes[0]++;
    end
    apb_write(ADDR_LANE_EN, 32'h03);
  end
  note($sformatf("LANE_EN cleared at the commit: %0d lines from lanes 0 and 1, %0d from lane 0 alone, %0d damaged",
                 outcomes[0], outcomes[1], outcomes[2]));
  check_status("LANE_EN cleared at the commit");
endtask

// 9: APB
task automatic test_apb();
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int cycles;
  int base;
  int lines_before;
  int refused;
  logic [15:0] unmapped [$];
  logic [15:0] locals [$];
  power_on();
  check_identity();

  // Local registers answer in the first access cycle
  locals = '{ADDR_ID, ADDR_LANE_EN, ADDR_RATE, ADDR_MAP_SHIFT, ADDR_IRQ_EN};
  foreach (locals[n]) begin
    apb_transfer(locals[n], 0, 0, 0, rdata, error, cycles, aborted);
    if (cycles != 1 || error)
      fail($sformatf("local register %h answered after %0d access cycles, PSLVERR %0d", locals[n], cycles, error));
  end

  // Every register; reserved bits read as zero, and writes to read-only bits are ignored and answered normally
  apb_write(ADDR_LANE_EN, 32'hA5);
  apb_check(ADDR_LANE_EN, 32'hFFFF_FFFF, 32'hA5);
  apb_write(ADDR_LANE_EN, 32'hFFFF_FFFF);
  apb_check(ADDR_LANE_EN, 32'hFFFF_FFFF, 32'hFF);
  apb_write(ADDR_LANE_EN, 0);
  apb_write(ADDR_RATE, 1);
  apb_check(ADDR_RATE, 32'hFFFF_FFFF, 32'h1);
  apb_write(ADDR_RATE, 32'hFFFF_FFFE);
  apb_check(ADDR_RATE, 32'hFFFF_FFFF, 0);
  apb_write(ADDR_MAP_SHIFT, 32'hFFFF_FFFF);
  apb_check(ADDR_MAP_SHIFT, 32'hFFFF_FFFF, 32'h1F);
  apb_write(ADDR_MAP_SHIFT, 32'h0);
  apb_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
  apb_check(ADDR_IRQ_EN, 32'hFFFF_FFFF, 32'h1F);
  check_irq("no flag set");
  apb_write(ADDR_IRQ_EN, 32'hFFFF_FFE0);
  apb_check(ADDR_IRQ_EN, 32'hFFFF_FFFF, 0);
  apb_write(ADDR_ID, 32'hFFFF_FFFF);
  apb_check(ADDR_ID, 32'hFFFF_FFFF, {8'h4C, 8'h53, 8'(regions), 8'h01});
  apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
  apb_check(ADDR_STATUS, 32'hFFFF_FFFF, 0);
  apb_write(ADDR_SWAP, 32'hFFFF_FFFE);
  apb_check(ADDR_SWAP, 32'hFFFF_FFFF, 0);
  apb_check(ADDR_STATUS, 32'hFFFF_FFFF, 0);

  write_map_entry(0, 64'h0123_4567_89AB_CDEF);
  write_map_entry(255, 64'hFEDC_BA98_7654_3210);
  apb_check(ADDR_MAP, 32'hFFFF_FFFF, 32'h89AB_CDEF);
  apb_check(ADDR_MAP + 4, 32'hFFFF_FFFF, 32'h0123_4567);
  apb_check(ADDR_MAP + 16'h7F8, 32'hFFFF_FFFF, 32'h7654_3210);
  apb_check(ADDR_MAP + 16'h7FC, 32'hFFFF_FFFF, 32'hFEDC_BA98);
  apb_write(ADDR_REGION, 32'hFFFF_FFFF);
  write_weight(regions - 1, 7, 32'h5A5);
  apb_check(ADDR_REGION, 32'hFFFF_FFFF, 32'hFFF);
  apb_check(ADDR_REGION + 16'(4 * (8 * (regions - 1) + 7)), 32'hFFFF_FFFF, 32'h5A5);

  unmapped = '{16'h001C, 16'h0FFC, 16'h1800, 16'h1FFC, 16'(ADDR_REGION + 32 * regions), 16'h7FFC,
               lane_address(3, 'h101), lane_address(6, 'h3FF)};
  foreach (unmapped[n]) begin
    apb_read(unmapped[n], rdata, 1);
    apb_write(unmapped[n], 32'hFFFF_FFFF, 1);
  end
  apb_check(ADDR_MAP, 32'hFFFF_FFFF, 32'h89AB_CDEF);
  apb_check(ADDR_REGION + 16'(4 * (8 * (regions - 1) + 7)), 32'hFFF, 32'h5A5);

  for (int k = 0; k < lane_limit; k++) begin
    apb_write(lane_address(k, 255), 32'hFFED_C123);
    apb_check(lane_address(k, 255), 32'hFFFF_FFFF, 32'h0FED_C123);
    apb_write(lane_address(k, LANE_STATUS_WORD), 32'hFFFF_FFFF);
    apb_check(lane_address(k, LANE_STATUS_WORD), 32'hFFFF_FFFF, 0);
  end

  // Region table: every entry of both banks with its own value, each bank read back after the other was written
  for (int pass = 0; pass < 4; pass++) begin
    for (int r = 0; r < regions; r++)
      for (int s = 0; s < lane_limit; s++)
        if (pass < 2)
          write_weight(r, s, region_test_value(1 - active_bank, r, s));
        else
          apb_check(ADDR_REGION + 16'(4 * (8 * r + s)), 32'hFFFF_FFFF, region_test_value(1 - active_bank, r, s));
    apb_write(ADDR_SWAP, 1);

    // With no line under way the swap is done before the SWAP write is answered, so the next
    // access already meets the new shadow bank, in each column
    if (pass > 0)
      for (int s = pass % 2; s < lane_limit; s += 2)
        apb_check(ADDR_REGION + 16'(4 * (8 * (regions - 1) + s)), 32'hFFFF_FFFF,
                  region_test_value(1 - active_bank, regions - 1, s));
    wait_swap_done();
  end

  // Calibration SRAMs: an address walk with a word of its own at each address, in every lane and pixel
  for (int pass = 0; pass < 2; pass++)
    for (int k = 0; k < lane_limit; k++)
      for (int i = 0; i < pixel_limit; i++)
        for (int bit_index = -1; bit_index < 6; bit_index++) begin
          int address;
          int unsigned h;
          address = 64 * i + ((bit_index < 0) ? 0 : (1 << bit_index));
          h = mix(seed, 32'(k), 32'(address), 32'd55);
          if (pass == 0)
            write_calibration(k, address, int'(h[11:0]), int'(h[27:12]));
          else
            apb_check(lane_address(k, address), 32'hFFFF_FFFF, {4'd0, h[27:0]});
        end
  map_code_limit = regions;

  // Traffic set-up; the swaps below make both banks live in turn
  program_recipe(1, 1);
  program_calibration(COLUMNS_FEW);
  apb_write(ADDR_MAP_SHIFT, 32'd6);
  pos_next = random_pos();
  pos_pending = 1;
  enable_lanes(8'hFF);

  // Calibration refused mid-swath, then served once lane 4 is disabled
  queue_idle(16);
  base = queue_end();
  queue_swath(10);
  mark_at(70, base, 7, 2, 0);
  mark_at(71, base, 8, 2, 0);
  queue_idle(40);
  wait_marker(70);
  apb_write(lane_address(2, 3), 32'h0000_1001, 1);
  apb_read(lane_address(2, 0), rdata, 1);
  check_lane_status(2, "mid-swath");
  wait_marker(71);
  apb_write(ADDR_LANE_EN, 32'hEF);
  do
    apb_read(lane_address(4, LANE_STATUS_WORD), rdata);
  while (rdata[2]);
  for (int i = 0; i < pixel_limit; i++)
    write_calibration(4, 64 * i, 3 * i, 20000 + i);
  apb_check(lane_address(4, 64 * 3), 32'h0FFF_FFFF, {4'd0, 16'(20003), 12'(9)});
  settle();
  enable_lanes(8'hFF);
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath with the new calibration of lane 4");

  // Writes while a swap is pending: SWAP just after a line start, then a map write at once.
  // Each line is checked against the bank it started with, the lines near a swap against either.
  refused = 0;
  queue_idle(16);
  base = queue_end();
  queue_swath(8 + sweep_limit);
  for (int n = 0; n < sweep_limit; n++)
    mark_at(80 + n, base, 7 + n, 7, 40);
  queue_idle(40);
  for (int n = 0; n < sweep_limit; n++) begin
    int entry;
    wait_marker(80 + n);
    #(20.0 + 5.0 * n);
    apb_write(ADDR_SWAP, 1);
    entry = map_rows[0] * 8 + random_below(8);
    apb_transfer(ADDR_MAP + 16'(entry * 8), 1, 32'h0101_0101, 0, rdata, error, cycles, aborted);
    if (error) begin
      refused++;
      if (!in_swap_window())
        fail("map write refused with no swap pending");
    end
    apb_transfer(ADDR_REGION + 16'(4 * (8 * 2 + n % 8)), 1, 32'h100, 0, rdata, error, cycles, aborted);
    if (error)
      refused++;
    wait_swap_done();
  end
  settle();
  note($sformatf("%0d shadow writes refused while a swap was pending", refused));
  if (refused == 0)
    fail("no shadow write met a pending swap, so the refusal went unchecked");

  // Region writes at a line end with a swap pending. Each swath is queued on a pclk edge, the second
  // after one more idle cycle, and a line-time is 512 ns, so the lines end at all ten phases against
  // pclk in 1 ns steps. The first write thus reaches the hub in each cycle from four before the line end
  // to five after it, once for each column. A write that arrives before the swap is refused and
  // repeated, and an accepted one must land in the new shadow bank. The delays of this sweep and the
  // next one hold the windows on the line end and the line start only for the present line timing.
  for (int group = 0; group < 2; group++) begin
    @(posedge pclk);
    queue_idle(16 + group);
    base = queue_end();
    queue_swath(7 + boundary_limit);
    for (int n = 0; n < boundary_limit; n++)
      mark_at(400 + n, base, 7 + n, 7, 40);
    queue_idle(40);
    for (int n = 0; n < boundary_limit; n++) begin
      realtime marked;
      logic [15:0] address;
      logic [31:0] value;
      int attempts;
      wait_marker(400 + n);
      marked = $realtime;
      #(40.0);
      apb_write(ADDR_SWAP, 1);
      if ($realtime < marked + boundary_delay)
        #(marked + boundary_delay - $realtime);
      address = ADDR_REGION + 16'(4 * (8 * (group + 2) + 2 * (n / 5) + n % 2));
      value = 32'(12'h400 + 12'(37 * n + group));
      attempts = 0;
      do begin
        apb_transfer(address, 1, value, 0, rdata, error, cycles, aborted);
        attempts++;
      end while (error && !aborted && attempts < 20);
      if (aborted || error)
        fail($sformatf("region write %h after a swap: aborted %0d, still refused after %0d tries", address, aborted,
                       attempts));
      wait_swap_done();
      apb_check(address, 32'hFFFF_FFFF, value);
    end
    settle();
  end

  // SWAP written while no line is under way, timed around a line start. With the same phases the swap
  // falls in each cycle from five before a line is admitted to four after it, once in the admission
  // cycle itself. Each line near a swap must match one bank or the other over all its beats.
  for (int group = 0; group < 2; group++) begin
    @(posedge pclk);
    queue_idle(16 + group);
    base = queue_end();
    queue_swath(7 + start_limit);
    for (int n = 0; n < start_limit; n++)
      mark_at(500 + n, base, 7 + n, 7, 40);
    queue_idle(40);
    for (int n = 0; n < start_limit; n++) begin
      wait_marker(500 + n);
      #(start_delay);
      apb_write(ADDR_SWAP, 1);
      wait_swap_done();
    end
    settle();
  end

  // The bank written in the sweep goes live, so a write refused but landed would show in the lines
  apb_write(ADDR_SWAP, 1);
  wait_swap_done();
  lines_before = lines_sent;
  swath_and_settle(9);
  expect_lines(lines_before, 2, "swath after the sweep");
  check_status("apb");
  scan_mode();
endtask

// Under test_mode every flop runs on scan_clk and every synchronized reset follows its pin, so right after the
// pin rises a local register answers in its first access cycle, and clk_core registers and lanes are served
task automatic scan_mode();
  logic [31:0] rdata;
  bit error;
  bit aborted;
  int cycles;
  core_reset_assert();
  sensor_reset_assert();
  apb_reset_assert();
  #(APB_RESET_MIN);
  test_mode = 1;
  #(APB_RESET_MIN);
  core_reset_release();
  sensor_reset_release();
  @(negedge pclk);
  rst_apb_n = 1;
  apb_transfer(ADDR_ID, 0, 0, 1, rdata, error, cycles, aborted);
  if (aborted || error || cycles != 1)
    fail($sformatf("test_mode: ID right after rst_apb_n answered after %0d access cycles, PSLVERR %0d", cycles, error));
  apb_check(ADDR_STATUS, 32'hFFFF_FFFF, 0);
  apb_check(lane_address(6, LANE_STATUS_WORD), 32'hFFFF_FFFF, 0);
  apb_write(ADDR_MAP_SHIFT, 32'd9);
  apb_check(ADDR_MAP_SHIFT, 32'hFFFF_FFFF, 32'd9);

  // Back to the functional clocks from a full reset
  core_reset_assert();
  sensor_reset_assert();
  apb_reset_assert();
  #(APB_RESET_MIN);
  test_mode = 0;
  power_on();
  check_identity();
endtask

function automatic int region_test_value(int bank, int region, int sector);
  int unsigned h;
  h = mix(seed, 32'(bank), 32'(region * 8 + sector), 32'd33);
  return int'(h[11:0]);
endfunction

// 10: RST_SENSOR_N DURING A LINE READ
task automatic test_damaged();
  int base;
  int lines_before;
  init_block(COLUMNS_SPREAD);
  enable_lanes(8'hFF);
  apb_write(ADDR_IRQ_EN, 32'h4);
  for (int n = 0; n < round_limit; n++) begin
    queue_idle(16);
    base = queue_end();
    queue_swath(9);
    mark_at(90 + n, base, 8, 0, 0);
    queue_idle(40);
    lines_before = lines_sent;
    wait_marker(90 + n);
    if (n == 2)
      ready_stall = 1;
    #(45.0 + 12.0 * n);
    sensor_reset(SENSOR_RESET_MIN + 2.0 * n);
    #(150.0);
    ready_stall = 0;
    settle();
    expect_lines(lines_before, 1, "swath with rst_sensor_n during a read");
    check_status("after a damaged line");
  end
  lines_before = lines_sent;
  swath_and_settle(8);
  expect_lines(lines_before, 1, "swath after the damaged line");
  if (damaged_lines == 0)
    fail("no line came out damaged, so the damaged flag went unchecked");
  check_irq("damaged interrupt");
  clear_status();
  check_irq("damaged cleared");
  check_status("damaged");
endtask

// 11: PYTHON MODEL VECTORS, ROW IDENTIFICATION AND SATURATION
localparam int VECTOR_WORDS = 60000;
logic [63:0] vectors [VECTOR_WORDS];

task automatic test_vectors();
  int column;
  int map_shift;
  int linetimes;
  int lines;
  int entries;
  int codes;
  int calibrations;
  int at;
  int lines_before;
  for (int n = 0; n < VECTOR_WORDS; n++)
    vectors[n] = 64'hDEAD;
  $readmemh("tests/cases/lsa_directed.hex", vectors);
  if (vectors[0] != 64'h4C53_4156_0000_0001) begin
    fail("tests/cases/lsa_directed.hex is missing or has another format");
    return;
  end
  map_shift = int'(vectors[1]);
  linetimes = int'(vectors[2]);
  lines = int'(vectors[3]);
  entries = int'(vectors[4]);
  codes = int'(vectors[5]);
  calibrations = int'(vectors[6]);
  at = 7;

  power_on();
  check_identity();
  for (int n = 0; n < calibrations; n++) begin
    apb_write(lane_address(int'(vectors[at][10:8]), int'(vectors[at][7:0])), vectors[at + 1][31:0]);
    at += 2;
  end
  map_rows.delete();
  for (int n = 0; n < entries; n++) begin
    write_map_entry(int'(vectors[at]), vectors[at + 1]);
    at += 2;
  end
  for (int code = 0; code < codes; code++)
    for (int s = 0; s < lane_limit; s++) begin
      write_weight(code, s, int'(vectors[at]));
      at++;
    end
  apb_write(ADDR_SWAP, 1);
  wait_swap_done();
  apb_write(ADDR_MAP_SHIFT, 32'(map_shift));
  vector_pos = new[linetimes];
  for (int t = 0; t < linetimes; t++) begin
    vector_pos[t] = vectors[at][31:0];
    at++;
  end
  pos_from_vectors = 1;
  pos_marks = 0;
  pos_next = vector_pos[0];
  pos_pending = 1;
  enable_lanes(8'hFF);
  for (int k = 0; k < lane_limit; k++) begin
    queue_idle(16, 8'(1 << k));
    for (int w = 0; w < linetimes * LINE_WORDS; w++) begin
      logic [63:0] entry;
      entry = {14'd0, 1'b1, vectors[at][48:0]};
      if (k == 0 && w % LINE_WORDS == 4 * WORDS)
        entry[63] = 1;
      stimulus.queue[k].push_back(entry);
      at++;
    end
  end
  for (int line = 0; line < lines; line++)
    for (int b = 0; b < word_limit + 1; b++) begin
      vector_expect[line * 65 + b] = vectors[at];
      at++;
    end
  if (vectors[at] != 64'h4C53_4156_0000_00FF)
    fail("vector file does not end where its counts say");

  vector_check = 1;
  queue_idle(40);
  lines_before = lines_sent;
  settle();
  expect_lines(lines_before, lines, "vector file");
  if (vector_lines_checked != lines)
    fail($sformatf("%0d lines checked against the vector file, expected %0d", vector_lines_checked, lines));
  vector_check = 0;
  pos_from_vectors = 0;
  map_rows.delete();
  map_rows.push_back(int'((vector_pos[linetimes - 1] >> map_shift) % 32));
  check_status("vectors");

  // Bright swath: every pixel at 4095, sums past 16 bits saturate. The first word that every lane weights gets
  // an offset of 4064 and a gain of 24575 in each pixel. (4095 - 4064) * 24575 + 8192 lies 31 below a multiple
  // of 16384, and the word's sums stay far from saturation, so a carry lost or added in the gain multiply shows.
  column = -1;
  for (int c = 1; c < word_limit && column < 0; c++) begin
    bit weighted;
    weighted = 1;
    for (int k = 0; k < lane_limit; k++)
      if (weight_of(active_bank, map_shift_reg, 32'(map_rows[0]) << map_shift_reg, c, k) <= 0)
        weighted = 0;
    if (weighted)
      column = c;
  end
  if (column < 0) begin
    fail("no word of the vector file's last map row is weighted in every lane");
  end else begin
    enable_lanes(8'h00);
    for (int k = 0; k < lane_limit; k++)
      for (int i = 0; i < pixel_limit; i++)
        write_calibration(k, 64 * i + column, 4064, 24575);
    enable_lanes(8'hFF);
  end
  lines_before = lines_sent;
  swath_and_settle(8, PATTERN_BRIGHT);
  expect_lines(lines_before, 1, "bright swath");
endtask

// 12: RANDOM MIX
task automatic test_random();
  int base;
  logic [7:0] lanes;
  init_block(COLUMNS_SPREAD, 1, 2);
  lanes = 8'hFF;
  enable_lanes(lanes);
  for (int n = 0; n < random_limit; n++) begin
    int length;
    int choice;
    int mutate;
    // Between swaths
    choice = random_below(10);
    if (choice < 2) begin
      lanes = 8'($urandom) | 8'h01;
      enable_lanes(lanes);
    end else if (choice < 4 && lanes != 8'hFF) begin
      lanes = 8'hFF;
      enable_lanes(lanes);
    end
    if (random_below(4) == 0) begin
      apb_write(ADDR_RATE, 32'(!rate_reg));
      #(100.0);
    end
    if (random_below(5) == 0) begin
      apb_write(ADDR_MAP_SHIFT, 32'(random_below(28)));
      pos_next = random_pos();
      pos_pending = 1;
      #(10.0);
    end
    ready_percent = (random_below(3) == 0) ? 50 + random_below(50) : 100;
    ready_alternate = (random_below(6) == 0);

    // The swath and its events
    length = 8 + random_below(4);
    mutate = (random_below(5) == 0) ? 1 + random_below(3) : 0;
    queue_idle(16 + random_below(100));
    base = queue_end();
    queue_swath(length, PATTERN_MIXED, mutate, 8'($urandom), 7 + random_below(length - 7), random_below(8),
                random_below(64));
    queue_idle(40);
    choice = random_below(8);
    note($sformatf("random swath %0d: %0d line-times, lanes %h, rate %0d, mutation %0d, event %0d", n, length, lanes,
                   rate_reg, mutate, choice));
    if (choice == 0) begin
      mark_at(200 + n, base, length - 2, 4, 0);
      wait_marker(200 + n);
      apb_write(ADDR_SWAP, 1);
      wait_swap_done();
    end else if (choice == 1) begin
      mark_at(200 + n, base, 6, 4, 0);
      mark_at(300 + n, base, length - 1, 6, 0);
      wait_marker(200 + n);
      ready_stall = 1;
      wait_marker(300 + n);
      ready_stall = 0;
    end else if (choice == 2) begin
      mark_at(200 + n, base, length - 2, 3, 0);
      wait_marker(200 + n);
      core_reset(CORE_RESET_MIN + random_below(20));
    end else if (choice == 3) begin
      mark_at(200 + n, base, length - 2, 3, 0);
      wait_marker(200 + n);
      sensor_reset(SENSOR_RESET_MIN + random_below(20));
    end
    settle();
    ready_stall = 0;
    ready_alternate = 0;
    if (choice == 0)
      program_shadow(1 - active_bank);
  end
  ready_percent = 100;
  enable_lanes(8'hFF);
  apb_write(ADDR_RATE, 0);
  #(100.0);
  swath_and_settle(8);
  check_status("random");
endtask
