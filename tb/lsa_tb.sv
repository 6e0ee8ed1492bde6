module lsa_tb;
  import lsa_tb_pkg::*;

  // CLOCKS
  localparam realtime CORE_HALF = 0.5;
  localparam realtime HS_HALF = 0.5;
  localparam realtime HR_HALF = 0.8;
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime SCAN_HALF = 5.0;
  localparam realtime HR_DRIVE_DELAY = 0.4;

  logic clk_core = 0;
  logic clk_hs = 0;
  logic clk_hr = 0;
  logic pclk = 0;
  logic scan_clk = 0;

  initial forever #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #0.23;
    forever #(HS_HALF) clk_hs = ~clk_hs;
  end
  initial begin
    #0.37;
    forever #(HR_HALF) clk_hr = ~clk_hr;
  end
  initial begin
    #1.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // scan_clk rises 0.5 ns after pclk, so the APB master on pclk also serves a slave that test_mode puts on scan_clk
  initial begin
    #1.8;
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // DUT PORTS
  // Resets start deasserted, so power_on asserts them with an edge at time 0. Without it an asynchronous clear
  // waits for a clock edge, and a lane's reset synchronizer on the stopped lane clock keeps its power-up value.
  logic        rst_core_n = 1'b1;
  logic        rst_sensor_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic [47:0] sensor_data [LANES];
  logic        sensor_valid [LANES];
  logic        sensor_sol [LANES];
  logic [31:0] pos_value;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic        out_ready;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        test_mode;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  lsa dut (
    .clk_core     (clk_core),
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_sensor_n (rst_sensor_n),
    .rst_apb_n    (rst_apb_n),
    .sensor0_data (sensor_data[0]),
    .sensor0_valid(sensor_valid[0]),
    .sensor0_sol  (sensor_sol[0]),
    .sensor1_data (sensor_data[1]),
    .sensor1_valid(sensor_valid[1]),
    .sensor1_sol  (sensor_sol[1]),
    .sensor2_data (sensor_data[2]),
    .sensor2_valid(sensor_valid[2]),
    .sensor2_sol  (sensor_sol[2]),
    .sensor3_data (sensor_data[3]),
    .sensor3_valid(sensor_valid[3]),
    .sensor3_sol  (sensor_sol[3]),
    .sensor4_data (sensor_data[4]),
    .sensor4_valid(sensor_valid[4]),
    .sensor4_sol  (sensor_sol[4]),
    .sensor5_data (sensor_data[5]),
    .sensor5_valid(sensor_valid[5]),
    .sensor5_sol  (sensor_sol[5]),
    .sensor6_data (sensor_data[6]),
    .sensor6_valid(sensor_valid[6]),
    .sensor6_sol  (sensor_sol[6]),
    .sensor7_data (sensor_data[7]),
    .sensor7_valid(sensor_valid[7]),
    .sensor7_sol  (sensor_sol[7]),
    .pos_value    (pos_value),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (out_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LANE_EN = 16'h0004;
  localparam logic [15:0] ADDR_RATE = 16'h0008;
  localparam logic [15:0] ADDR_MAP_SHIFT = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_EN = 16'h0010;
  localparam logic [15:0] ADDR_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_SWAP = 16'h0018;
  localparam logic [15:0] ADDR_MAP = 16'h1000;
  localparam logic [15:0] ADDR_REGION = 16'h2000;
  localparam logic [15:0] ADDR_LANE = 16'h8000;
  localparam int LANE_STATUS_WORD = 'h100;

  // Minimum reset lengths, in ns
  localparam realtime CORE_RESET_MIN = 20.0;
  localparam realtime SENSOR_RESET_MIN = 20.0;
  // Lines of one line-time are committed within 64 lane cycles of one another and lines of two line-times at least
  // 448 apart, so lines committed 256 clk_core cycles or more apart are of two line-times (Line controller).
  localparam realtime OLD_SPREAD = 256.0 * 2.0 * CORE_HALF;
  localparam realtime APB_RESET_MIN = 40.0;

  // Reset ends, counted from the rising pin (interface note, Resets): the sensor input in lane cycles, APB access
  // to clk_core registers in pclk cycles, and lane registers after both
  localparam int SENSOR_WAKE = 8;
  localparam int CORE_WAKE_PCLK = 4;

  // Least distance in lane cycles from the rise of rst_sensor_n to the first sol, unless the input is idle
  localparam int SENSOR_SOL_GAP = 12;

  // Loop bounds held in variables keep Verilator from unrolling the long loops
  int lane_limit = LANES;
  int word_limit = WORDS;
  int pixel_limit = PIXELS;
  int entry_limit = 8;
  int code_used_limit = 3;
  int map_code_limit = 3;
  int subset_limit = 256;

  // RUN CONTROL
  string test_name;
  int unsigned seed;
  bit verbose;
  int errors = 0;
  bit finished = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : ($urandom % limit);
  endfunction

  // STATE OF THE BLOCK AS THE BENCH SET IT
  int regions;
  logic [63:0] map_shadow [2][256];
  bit map_known [2][256];
  int weight_shadow [2][32][LANES];
  bit weight_known [2][32][LANES];
  int active_bank;
  realtime swap_time;
  bit swap_window;
  logic [7:0] lane_en_reg;
  bit rate_reg;
  int map_shift_reg;
  logic [4:0] irq_en_reg;
  int map_rows [$];

  LaneModel lane_model [LANES];

  // Sticky flags of STATUS [2:0] as the scoreboard expects them
  byte status_alignment;
  byte status_drop;
  byte status_damaged;

  // LINE CONTROLLER SCOREBOARD
  StartedLine started [$];
  int line_counter;
  bit core_quiet;                 // rst_core_n in effect, as far as the scoreboard knows
  int outstanding;                // admitted lines not yet fully sent
  realtime last_free_time;
  int lines_sent;
  int checked_beats;
  int lines_dropped_seen;
  int lines_aligned_seen;
  int damaged_lines;
  int alternate_lines;            // lines read whole from the mask of a LANE_EN write that met their start
  realtime header_times [$];
  int header_numbers [$];

  // Discard events not yet reported in a header: time and whether a header may already have shown it
  realtime drop_events [$];
  bit drop_maybe [$];
  realtime align_events [$];
  bit align_maybe [$];
  byte damaged_next;

  // Parity flip bit of each lane, and a line discarded for unequal tags as the last decision
  bit parity_flip [LANES];
  bit realign;

  // OUTPUT CHECKER STATE
  StartedLine current;
  int beat_index;
  bit in_line;
  logic [31:0] current_pos;
  bit match_bank [2];
  bit match_alternate [2];
  bit line_damaged;
  bit previous_valid;
  bit previous_ready;
  logic [63:0] previous_data;
  bit previous_last;
  int core_reset_cycles;
  bit expect_silence;
  bit resync_numbers;

  // Vector file lines: the Python model's expected beats, checked by line number
  logic [63:0] vector_expect [int];     // key: line number * 65 + beat, header first
  bit vector_check;
  int vector_lines_checked;

  // STIMULUS
  Stimulus stimulus;
  bit drive_hr;
  int sensor_edges;               // lane clock edges since rst_sensor_n rose
  event sensor_driven;
  bit sensor_in_reset;
  int marker_seen [int];
  event marker_event;

  // Position values and when they were applied
  logic [31:0] pos_history_value [$];
  realtime pos_history_time [$];
  bit pos_pending;
  logic [31:0] pos_next;
  logic [31:0] vector_pos [];
  bit pos_from_vectors;
  int pos_marks;

  // out_ready control
  int ready_percent;
  bit ready_stall;
  bit ready_alternate;

  // FIGURES
  realtime workload_start;

  // APB MASTER
  // One process drives every transfer, so the transfer code exists once; tasks hand it requests.
  typedef struct {
    logic [15:0] address;
    bit write;
    logic [31:0] data;
    bit now;
  } apb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    int cycles;
    bit aborted;
  } apb_answer_t;

  apb_request_t apb_requests [$];
  apb_answer_t apb_answers [int];
  int apb_issued = 0;
  int apb_served = 0;
  event apb_kick;
  event apb_done;

  initial begin
    apb_request_t request;
    apb_answer_t answer;
    int waited;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    forever begin
      while (apb_requests.size() == 0)
        @(apb_kick);
      request = apb_requests.pop_front();
      answer.aborted = 0;
      answer.error = 0;
      answer.rdata = 0;
      answer.cycles = 0;
      // With now set, the setup phase is driven at once, so its first edge is the next pclk edge
      if (!request.now)
        @(negedge pclk);
      apb_paddr = request.address;
      apb_pwrite = request.write;
      apb_pwdata = request.write ? request.data : $urandom;
      apb_psel = 1;
      apb_penable = 0;
      @(posedge pclk);
      if (!rst_apb_n)
        answer.aborted = 1;
      if (!answer.aborted) begin
        @(negedge pclk);
        apb_penable = 1;
        waited = 0;
        forever begin
          @(posedge pclk);
          answer.cycles++;
          if (!rst_apb_n) begin
            answer.aborted = 1;
            break;
          end
          if (apb_pready) begin
            answer.rdata = apb_prdata;
            answer.error = apb_pslverr;
            break;
          end
          waited++;
          if (waited > 200) begin
            fail($sformatf("APB transfer to %h never answered", request.address));
            answer.aborted = 1;
            break;
          end
        end
      end
      if (request.write && !answer.aborted)
        after_write(request.address, request.data, answer.error);
      #1;
      apb_psel = 0;
      apb_penable = 0;
      apb_pwrite = 0;
      apb_paddr = $urandom;
      apb_answers[apb_served] = answer;
      apb_served++;
      ->apb_done;
    end
  end

  task automatic apb_transfer(input logic [15:0] address, input bit write, input logic [31:0] data, input bit now,
                              output logic [31:0] rdata, output bit error, output int cycles, output bit aborted);
    apb_request_t request;
    int ticket;
    request.address = address;
    request.write = write;
    request.data = data;
    request.now = now;
    if (write && address == ADDR_SWAP && data[0])
      announce_swap();
    ticket = apb_issued++;
    apb_requests.push_back(request);
    ->apb_kick;
    while (apb_served <= ticket)
      @(apb_done);
    rdata = apb_answers[ticket].rdata;
    error = apb_answers[ticket].error;
    cycles = apb_answers[ticket].cycles;
    aborted = apb_answers[ticket].aborted;
    apb_answers.delete(ticket);
  endtask

  // Plain accesses, checked for the expected PSLVERR
  task automatic apb_access(input logic [15:0] address, input bit write, input logic [31:0] data, output logic [31:0] rdata,
                            input bit expect_error);
    bit error;
    bit aborted;
    int cycles;
    apb_transfer(address, write, data, 0, rdata, error, cycles, aborted);
    check_answer(address, write, rdata, error, aborted, expect_error);
  endtask

  function automatic void check_answer(logic [15:0] address, bit write, logic [31:0] rdata, bit error, bit aborted,
                                       bit expect_error);
    if (aborted)
      fail($sformatf("APB %s %h aborted", write ? "write to" : "read of", address));
    else if (error != expect_error)
      fail($sformatf("APB %s %h: PSLVERR %0d, expected %0d", write ? "write to" : "read of", address, error, expect_error));
    if (!write && error && rdata != 0)
      fail($sformatf("APB read of %h refused with read data %h, expected zero", address, rdata));
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    apb_access(address, 1, data, rdata, expect_error);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, input bit expect_error = 0);
    apb_access(address, 0, 0, rdata, expect_error);
  endtask

  task automatic apb_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] wanted);
    logic [31:0] rdata;
    apb_access(address, 0, 0, rdata, 0);
    if ((rdata & mask) !== (wanted & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, rdata, wanted, mask));
  endtask

  // Shadow update after an accepted write
  function automatic void after_write(logic [15:0] address, logic [31:0] data, bit error);
    int lane;
    int word;
    if (error)
      return;
    case (address)
      ADDR_LANE_EN: set_lane_enable(data[7:0]);
      ADDR_RATE: begin
        rate_reg = data[0];
        drive_hr = data[0];
      end
      ADDR_MAP_SHIFT: map_shift_reg = int'(data[4:0]);
      ADDR_IRQ_EN: irq_en_reg = data[4:0];
      ADDR_STATUS: begin
        if (data[0]) status_alignment = FLAG_CLEAR;
        if (data[1]) status_drop = FLAG_CLEAR;
        if (data[2]) status_damaged = FLAG_CLEAR;
      end
      ADDR_SWAP: if (data[0]) request_swap();
      default: begin
        if (address >= ADDR_MAP && address < ADDR_MAP + 16'h0800) begin
          int entry;
          entry = (address - ADDR_MAP) >> 3;
          if (address[2])
            map_shadow[1 - active_bank][entry][63:32] = data;
          else
            map_shadow[1 - active_bank][entry][31:0] = data;
          map_known[1 - active_bank][entry] = 1;
        end else if (address >= ADDR_REGION && address < ADDR_REGION + 16'h0400) begin
          int index;
          index = (address - ADDR_REGION) >> 2;
          if (index / 8 < 32) begin
            weight_shadow[1 - active_bank][index / 8][index % 8] = int'(data[11:0]);
            weight_known[1 - active_bank][index / 8][index % 8] = 1;
          end
        end else if (address >= ADDR_LANE) begin
          lane = address[14:12];
          word = address[11:2];
          if (word < 256) begin
            lane_model[lane].offset[word] = int'(data[11:0]);
            lane_model[lane].gain[word] = int'(data[27:12]);
            lane_model[lane].known[word] = 1;
          end else if (word == LANE_STATUS_WORD) begin
            if (data[0]) lane_model[lane].framing = FLAG_CLEAR;
            if (data[1]) lane_model[lane].overflow = FLAG_CLEAR;
          end
        end
      end
    endcase
  endfunction

  // A line whose header is not out yet may have been started with the old mask or with the new one
  function automatic void set_lane_enable(logic [7:0] mask);
    lane_en_reg = mask;
    for (int k = 0; k < lane_limit; k++)
      lane_model[k].set_enable(mask[k]);
    foreach (started[n])
      if ((started[n].mask & ~int'(mask)) != 0 && (started[n].mask & int'(mask)) != 0)
        started[n].alternate_mask = started[n].mask & int'(mask);
  endfunction

  // A SWAP write on its way: lines near it may use either bank until the swap is seen done
  function automatic void announce_swap();
    swap_time = $realtime;
    swap_window = 1;
    for (int n = 0; n < started.size(); n++)
      if (started[n].start_time > $realtime - 150.0)
        started[n].bank_either = 1;
    if (current != null && current.start_time > $realtime - 150.0)
      current.bank_either = 1;
  endfunction

  function automatic void request_swap();
    active_bank = 1 - active_bank;
    announce_swap();
  endfunction

  function automatic bit in_swap_window();
    return swap_window && ($realtime - swap_time < 200.0);
  endfunction

  // Calibration, map and region table writes that keep the shadows
  task automatic write_calibration(int lane, int address, int offset, int gain);
    apb_write(ADDR_LANE + 16'(lane * 'h1000) + 16'(address * 4), {4'd0, 16'(gain), 12'(offset)});
  endtask

  task automatic write_map_entry(int entry, logic [63:0] value);
    apb_write(ADDR_MAP + 16'(entry * 8), value[31:0]);
    apb_write(ADDR_MAP + 16'(entry * 8 + 4), value[63:32]);
  endtask

  task automatic write_weight(int region, int sector, int weight);
    apb_write(ADDR_REGION + 16'(4 * (8 * region + sector)), 32'(weight));
  endtask

  task automatic wait_swap_done();
    logic [31:0] rdata;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_STATUS, rdata);
      tries++;
    end while (rdata[24] && tries < 100);
    if (rdata[24])
      fail("swap still pending after 100 STATUS reads");
    swap_window = 0;
  endtask

  // STATUS against the scoreboard
  task automatic check_status(string where);
    logic [31:0] rdata;
    apb_read(ADDR_STATUS, rdata);
    check_flag(status_alignment, rdata[0], {where, ": STATUS alignment"});
    check_flag(status_drop, rdata[1], {where, ": STATUS drop"});
    check_flag(status_damaged, rdata[2], {where, ": STATUS damaged"});
    for (int k = 0; k < lane_limit; k++) begin
      check_flag(lane_model[k].framing, rdata[8 + k], $sformatf("%s: STATUS framing of lane %0d", where, k));
      check_flag(lane_model[k].overflow, rdata[16 + k], $sformatf("%s: STATUS overflow of lane %0d", where, k));
    end
    if (!in_swap_window() && rdata[24])
      fail({where, ": STATUS swap pending with no swap requested"});
  endtask

  function automatic void check_flag(byte wanted, bit seen, string what);
    if (wanted == FLAG_SET && !seen)
      fail({what, " is clear, expected set"});
    else if (wanted == FLAG_CLEAR && seen)
      fail({what, " is set, expected clear"});
  endfunction

  task automatic clear_status();
    apb_write(ADDR_STATUS, 32'h7);
    for (int k = 0; k < lane_limit; k++)
      apb_write(ADDR_LANE + 16'(k * 'h1000) + 16'(LANE_STATUS_WORD * 4), 32'h3);
    status_alignment = FLAG_CLEAR;
    status_drop = FLAG_CLEAR;
    status_damaged = FLAG_CLEAR;
  endtask

  task automatic check_lane_status(int lane, string where);
    logic [31:0] rdata;
    apb_read(ADDR_LANE + 16'(lane * 'h1000) + 16'(LANE_STATUS_WORD * 4), rdata);
    check_flag(lane_model[lane].framing, rdata[0], $sformatf("%s: LANE_STATUS framing of lane %0d", where, lane));
    check_flag(lane_model[lane].overflow, rdata[1], $sformatf("%s: LANE_STATUS overflow of lane %0d", where, lane));
    if (rdata[2] != lane_en_reg[lane])
      fail($sformatf("%s: LANE_STATUS of lane %0d says reads calibration %0d with LANE_EN bit %0d",
                     where, lane, rdata[2], lane_en_reg[lane]));
  endtask

  // OR of two three-valued flags
  function automatic byte merge_flag(byte a, byte b);
    if (a == FLAG_SET || b == FLAG_SET)
      return FLAG_SET;
    if (a == FLAG_EITHER || b == FLAG_EITHER)
      return FLAG_EITHER;
    return FLAG_CLEAR;
  endfunction

  // apb_irq against IRQ_EN and the flags, where no flag is in doubt
  task automatic check_irq(string where);
    bit wanted;
    bit doubt;
    byte flags [5];
    flags[0] = status_alignment;
    flags[1] = status_drop;
    flags[2] = status_damaged;
    flags[3] = FLAG_CLEAR;
    flags[4] = FLAG_CLEAR;
    for (int k = 0; k < lane_limit; k++) begin
      flags[3] = merge_flag(flags[3], lane_model[k].framing);
      flags[4] = merge_flag(flags[4], lane_model[k].overflow);
    end
    wanted = 0;
    doubt = 0;
    for (int b = 0; b < 5; b++) begin
      if (irq_en_reg[b] && flags[b] == FLAG_SET) wanted = 1;
      if (irq_en_reg[b] && flags[b] == FLAG_EITHER) doubt = 1;
    end
    repeat (4) @(posedge pclk);
    if (wanted ? !apb_irq : (!doubt && apb_irq))
      fail($sformatf("%s: apb_irq is %0d, expected %0d (IRQ_EN %b)", where, apb_irq, wanted, irq_en_reg));
  endtask

  // SENSOR DRIVERS
  // Words change on the falling edge of clk_hs, half a cycle before the lane samples them. On clk_hr they change
  // 0.4 ns after the falling edge, so that a lane clocked on the wrong edge takes other words after a reset.
  function automatic void drive_lane(int k);
    logic [63:0] entry;
    bit valid;
    bit sol;
    if (stimulus.queue[k].size() > 0)
      entry = stimulus.queue[k].pop_front();
    else
      entry = 0;
    valid = entry[49];
    sol = entry[48];
    sensor_valid[k] = valid;
    sensor_sol[k] = sol;
    sensor_data[k] = valid ? entry[47:0] : {$urandom, $urandom};
    // The word driven now is taken at the next lane clock edge
    if (!sensor_in_reset && sensor_edges + 1 >= SENSOR_WAKE)
      lane_model[k].alive = 1;
    void'(lane_model[k].step(valid, sol, entry[47:0], $realtime));
    if (entry[63]) begin
      pos_pending = 1;
      pos_next = pos_from_vectors ? vector_pos[pos_marks] : random_pos();
      pos_marks++;
    end
    if (entry[50]) begin
      marker_seen[int'(entry[62:51])] = 1;
      ->marker_event;
    end
  endfunction

  initial begin
    for (int k = 0; k < lane_limit; k++) begin
      sensor_valid[k] = 0;
      sensor_sol[k] = 0;
      sensor_data[k] = 0;
    end
    forever begin
      if (drive_hr) begin
        @(negedge clk_hr);
        #(HR_DRIVE_DELAY);
      end else begin
        @(negedge clk_hs);
      end
      for (int k = 0; k < lane_limit; k++)
        drive_lane(k);
      ->sensor_driven;
    end
  end

  function automatic void count_sensor_edge();
    if (!sensor_in_reset && sensor_edges < SENSOR_WAKE)
      sensor_edges++;
  endfunction

  always @(posedge clk_hs)
    if (!drive_hr)
      count_sensor_edge();

  always @(posedge clk_hr)
    if (drive_hr)
      count_sensor_edge();

  task automatic wait_marker(int id);
    while (!marker_seen.exists(id))
      @(marker_event);
    marker_seen.delete(id);
  endtask

  // Pixel patterns
  localparam int PATTERN_MIXED = 0;
  localparam int PATTERN_BRIGHT = 1;
  localparam int PATTERN_NOISY = 3;

  function automatic void queue_swath(int linetimes, int pattern = PATTERN_MIXED, int mutate = 0,
                                      logic [7:0] mutate_mask = 0, int mutate_t = 0, int mutate_row = 0,
                                      int mutate_column = 0, logic [7:0] lanes = 8'hFF);
    stimulus.add_swath(linetimes, pattern, mutate, mutate_mask, mutate_t, mutate_row, mutate_column, lanes);
  endfunction

  function automatic void queue_idle(int cycles, logic [7:0] lanes = 8'hFF);
    stimulus.add_idle(cycles, lanes);
  endfunction

  function automatic void mark_at(int id, int base, int t, int r, int c);
    stimulus.mark(id, base + t * LINE_WORDS + r * WORDS + c);
  endfunction

  function automatic int queue_end();
    return stimulus.queue[0].size();
  endfunction

  task automatic wait_sensor_drained();
    do
      repeat (16) @(negedge clk_core);
    while (!stimulus.empty());
    repeat (20) @(negedge clk_core);
  endtask

  task automatic wait_output_done(realtime limit = 4000.0);
    realtime start;
    start = $realtime;
    while ((pending_admitted() > 0 || in_line) && $realtime - start < limit)
      repeat (16) @(negedge clk_core);
    if (pending_admitted() > 0 || in_line) begin
      fail($sformatf("%0d expected lines never came out", pending_admitted()));
      // Start afresh, so one miss is reported once: the next header sets the line numbers again
      started.delete();
      outstanding = 0;
      in_line = 0;
      resync_numbers = 1;
    end
    repeat (10) @(negedge clk_core);
  endtask

  function automatic int pending_admitted();
    int count;
    count = 0;
    foreach (started[n])
      if (started[n].tags_equal && !started[n].drop_expected && !started[n].either_drop && !started[n].optional)
        count++;
    return count;
  endfunction

  // POSITION
  function automatic logic [31:0] random_pos();
    logic [31:0] value;
    int row;
    value = $urandom;
    row = map_rows[random_below(map_rows.size())];
    for (int b = 0; b < 5; b++)
      if (map_shift_reg + b < 32)
        value[map_shift_reg + b] = row[b];
    return value;
  endfunction

  function automatic void apply_pos();
    if (pos_pending) begin
      pos_pending = 0;
      pos_value = pos_next;
      pos_history_value.push_back(pos_next);
      pos_history_time.push_back($realtime);
      while (pos_history_time.size() > 64) begin
        void'(pos_history_time.pop_front());
        void'(pos_history_value.pop_front());
      end
    end
  endfunction

  // Whether pos was on pos_value at some time between from and now
  function automatic bit pos_seen(logic [31:0] pos, realtime from);
    int n;
    n = pos_history_value.size();
    for (int j = 0; j < n; j++) begin
      realtime applied_until;
      applied_until = (j + 1 < n) ? pos_history_time[j + 1] : $realtime;
      if (pos_history_value[j] == pos && applied_until >= from)
        return 1;
    end
    return 0;
  endfunction

  // OUT_READY
  function automatic void drive_ready();
    if (ready_stall)
      out_ready = 0;
    else if (ready_alternate)
      out_ready = !out_ready;
    else if (ready_percent >= 100)
      out_ready = 1;
    else
      out_ready = (random_below(100) < ready_percent);
  endfunction

  always @(negedge clk_core) begin
    apply_pos();
    drive_ready();
  end

  // LINE CONTROLLER SCOREBOARD
  // A line starts once every enabled lane holds a committed line. Each lane's parity is seen through its flip bit,
  // and the lowest enabled lane gives the reference.

  function automatic void controller_step();
    StartedLine line;
    int mask;
    int lowest;
    bit seen [LANES];
    bit index_equal;
    bit parity_equal;
    realtime first_commit;
    realtime last_commit;
    mask = lane_en_reg;
    if (mask == 0)
      return;
    for (int k = 0; k < lane_limit; k++)
      if (mask[k] && lane_model[k].fifo == null)
        return;
    line = new();
    line.number = line_counter;
    line_counter = (line_counter + 1) & 16'hFFFF;
    line.mask = mask;
    line.start_time = $realtime;
    line.bank = active_bank;
    line.bank_either = in_swap_window();
    line.shift = map_shift_reg;
    lowest = first_lane(mask);
    index_equal = 1;
    parity_equal = 1;
    first_commit = lane_model[lowest].fifo.commit_time;
    last_commit = first_commit;
    for (int k = 0; k < lane_limit; k++) begin
      if (mask[k]) begin
        line.lines[k] = lane_model[k].take();
        if (line.lines[k].commit_time < first_commit)
          first_commit = line.lines[k].commit_time;
        if (line.lines[k].commit_time > last_commit)
          last_commit = line.lines[k].commit_time;
        if (line.lines[k].uncertain)
          line.optional = 1;
        seen[k] = line.lines[k].tag[3] ^ parity_flip[k];
        if (line.lines[k].tag[2:0] != line.lines[lowest].tag[2:0])
          index_equal = 0;
        if (seen[k] != seen[lowest])
          parity_equal = 0;
      end
    end

    // A line held while another lane's line of a later line-time came is discarded as if its tags were unequal.
    // After a discard for unequal tags, the first line with equal line-time indices is taken as equal.
    line.old = last_commit - first_commit >= OLD_SPREAD;
    if (realign && index_equal && !parity_equal && !line.old)
      for (int k = 0; k < lane_limit; k++)
        if (mask[k])
          parity_flip[k] = parity_flip[k] ^ seen[k] ^ seen[lowest];
    line.tags_equal = index_equal && (parity_equal || realign) && !line.old;
    line.tag = {seen[lowest], line.lines[lowest].tag[2:0]};
    realign = !line.tags_equal;

    if (!line.tags_equal) begin
      status_alignment = FLAG_SET;
    end else if (outstanding >= 2) begin
      // A slot that frees near the start leaves the outcome to timing. The scoreboard starts a line at its
      // commit, up to about 40 ns before the line controller does.
      line.drop_expected = 1;
      line.either_drop = ($realtime - last_free_time < 40.0) || (in_line && beat_index >= 20);
      if (status_drop != FLAG_SET)
        status_drop = line.either_drop ? FLAG_EITHER : FLAG_SET;
    end else begin
      outstanding++;
      if (outstanding == 2 && ($realtime - last_free_time < 40.0)) begin
        line.either_drop = 1;
        if (status_drop != FLAG_SET)
          status_drop = FLAG_EITHER;
      end
    end
    started.push_back(line);
  endfunction

  // OUTPUT CHECKER
  always @(posedge clk_core) begin
    monitor_output();
    if (!core_quiet)
      controller_step();
  end

  function automatic void monitor_output();
    if (!rst_core_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 1 && (out_valid || out_last))
        fail("out_valid or out_last high while rst_core_n is asserted");
      in_line = 0;
      previous_valid = 0;
    end else begin
      core_reset_cycles = 0;
      if (previous_valid && !previous_ready) begin
        if (!out_valid)
          fail("out_valid fell while out_ready was low");
        else if (out_data !== previous_data || out_last !== previous_last)
          fail($sformatf("out_data changed from %h to %h while out_ready was low", previous_data, out_data));
      end
      if (out_valid && out_ready)
        accept_beat(out_data, out_last);
      previous_valid = out_valid;
      previous_ready = out_ready;
      previous_data = out_data;
      previous_last = out_last;
    end
  endfunction

  function automatic void accept_beat(logic [63:0] beat, bit last);
    if (!in_line) begin
      if (last)
        fail("out_last high on a header beat");
      accept_header(beat);
    end else begin
      check_data_beat(beat);
      if (last != (beat_index == WORDS - 1))
        fail($sformatf("out_last is %0d on data beat %0d of line %0d", last, beat_index,
                       (current == null) ? -1 : current.number));
      beat_index++;
      if (beat_index == WORDS)
        finish_line();
    end
  endfunction

  function automatic void renumber_after_skip();
    foreach (started[n])
      started[n].number = (started[n].number + 16'hFFFF) & 16'hFFFF;
    line_counter = (line_counter + 16'hFFFF) & 16'hFFFF;
  endfunction

  function automatic void accept_header(logic [63:0] beat);
    logic [31:0] pos;
    int number;
    logic [3:0] tag;
    bit drop;
    bit alignment;
    bit damaged;
    StartedLine head;
    pos = beat[31:0];
    number = int'(beat[47:32]);
    tag = beat[51:48];
    drop = beat[52];
    alignment = beat[53];
    damaged = beat[54];
    if (beat[63:55] != 0)
      fail($sformatf("header %h has nonzero bits [63:55]", beat));
    if (expect_silence)
      fail($sformatf("a line came out where none may: header %h", beat));
    current = null;
    while (started.size() > 0) begin
      head = started[0];
      if (head.optional && !(head.tags_equal && !head.drop_expected && head.tag == tag && number == head.number
                             && pos_seen(pos, head.start_time - 2.0))) begin
        void'(started.pop_front());
        if (head.tags_equal && !head.drop_expected)
          outstanding--;
        renumber_after_skip();
        continue;
      end
      if (!head.tags_equal) begin
        void'(started.pop_front());
        align_events.push_back(head.start_time);
        align_maybe.push_back(0);
        lines_aligned_seen++;
        continue;
      end
      if (head.either_drop && number != head.number) begin
        void'(started.pop_front());
        if (!head.drop_expected)
          outstanding--;
        drop_events.push_back(head.start_time);
        drop_maybe.push_back(0);
        lines_dropped_seen++;
        continue;
      end
      if (head.drop_expected && !head.either_drop) begin
        void'(started.pop_front());
        drop_events.push_back(head.start_time);
        drop_maybe.push_back(0);
        lines_dropped_seen++;
        continue;
      end
      current = started.pop_front();
      if (current.drop_expected)
        outstanding++;
      break;
    end
    if (current == null) begin
      fail($sformatf("line %0d (tag %h) came out with no line expected", number, tag));
      in_line = 1;
      beat_index = 0;
      return;
    end
    if (resync_numbers) begin
      int shift_by;
      shift_by = (number - current.number) & 16'hFFFF;
      foreach (started[n])
        started[n].number = (started[n].number + shift_by) & 16'hFFFF;
      line_counter = (line_counter + shift_by) & 16'hFFFF;
      current.number = number;
      resync_numbers = 0;
    end
    if (number != current.number)
      fail($sformatf("header line number %0d, expected %0d (tag %h)", number, current.number, current.tag));
    if (tag != current.tag)
      fail($sformatf("line %0d header tag %h, expected %h", number, tag, current.tag));
    if (!pos_seen(pos, current.start_time - 2.0))
      fail($sformatf("line %0d header position %h was not on pos_value since the line could start", number, pos));
    check_event_flag(drop, drop_events, drop_maybe, current.start_time, $sformatf("line %0d drop flag", number));
    check_event_flag(alignment, align_events, align_maybe, current.start_time, $sformatf("line %0d alignment flag", number));
    if (damaged_next == FLAG_SET && !damaged)
      fail($sformatf("line %0d header lacks the damaged flag after a damaged line", number));
    if (damaged_next == FLAG_CLEAR && damaged)
      fail($sformatf("line %0d header has the damaged flag, but the previous line was whole", number));
    damaged_next = FLAG_CLEAR;
    if (vector_check && vector_expect.exists(number * 65) && beat != vector_expect[number * 65])
      fail($sformatf("line %0d header %h, the vector file expects %h", number, beat, vector_expect[number * 65]));
    current_pos = pos;
    match_bank[0] = 1;
    match_bank[1] = 1;
    match_alternate[0] = current.alternate_mask != 0;
    match_alternate[1] = current.alternate_mask != 0;
    line_damaged = 0;
    in_line = 1;
    beat_index = 0;
    header_times.push_back($realtime);
    header_numbers.push_back(number);
    if (verbose)
      note($sformatf("line %0d header %h, %0.1f ns after its start", number, beat, $realtime - current.start_time));
  endfunction

  // A flag must show discards from before the line started, and may show those up to the header.
  function automatic void check_event_flag(bit seen, ref realtime events [$], ref bit maybe [$], input realtime start,
                                           input string what);
    bit must;
    bit may;
    must = 0;
    may = 0;
    foreach (events[n]) begin
      if (!maybe[n] && events[n] < start) must = 1;
      if (events[n] <= $realtime) may = 1;
    end
    if (must && !seen)
      fail({what, " is clear after a discarded line"});
    if (!may && seen)
      fail({what, " is set with no discarded line"});
    if (seen) begin
      for (int n = events.size() - 1; n >= 0; n--) begin
        if (events[n] < start) begin
          events.delete(n);
          maybe.delete(n);
        end else begin
          maybe[n] = 1;
        end
      end
    end else begin
      for (int n = events.size() - 1; n >= 0; n--) begin
        if (maybe[n]) begin
          events.delete(n);
          maybe.delete(n);
        end
      end
    end
  endfunction

  // Weight of lane k for word k of a line; -1 where the bench never wrote it
  function automatic int weight_of(int bank, int shift, logic [31:0] pos, int word, int lane);
    int row;
    int entry;
    int code;
    row = int'((pos >> shift) % 32);
    entry = row * 8 + word / 8;
    if (!map_known[bank][entry])
      return -1;
    code = int'(map_shadow[bank][entry][8 * (word % 8) +: 8]);
    if (code >= regions)
      return 0;
    if (!weight_known[bank][code][lane])
      return -1;
    return weight_shadow[bank][code][lane];
  endfunction

  // Expected beat over the lanes in present; care clears the pixels that an unwritten calibration leaves open
  function automatic logic [63:0] expected_beat(StartedLine line, int bank, logic [31:0] pos, int word, int present,
                                                output logic [63:0] care);
    logic [63:0] beat;
    care = '1;
    for (int i = 0; i < pixel_limit; i++) begin
      int total;
      total = 0;
      for (int k = 0; k < lane_limit; k++) begin
        if (line.mask[k] && present[k]) begin
          int value;
          int weight;
          value = line.lines[k].values[word][i];
          weight = weight_of(bank, line.shift, pos, word, k);
          if (weight < 0) begin
            if (value != 0 || line.lines[k].unknown[word][i])
              fail($sformatf("bench: recipe for word %0d of line %0d was never written", word, line.number));
            weight = 0;
          end
          if (weight != 0 && line.lines[k].unknown[word][i])
            care[16*i +: 16] = 0;
          total += product(value, weight);
        end
      end
      beat[16*i +: 16] = 16'(output_pixel(total));
    end
    return beat & care;
  endfunction

  function automatic void check_data_beat(logic [63:0] beat);
    logic [63:0] wanted [2];
    logic [63:0] alternate [2];
    logic [63:0] care;
    logic [63:0] care_alternate;
    bit any;
    if (current == null)
      return;
    for (int b = 0; b < 2; b++) begin
      int bank;
      bank = (b == 0) ? current.bank : 1 - current.bank;
      if (b == 1 && !current.bank_either) begin
        match_bank[1] = 0;
        match_alternate[1] = 0;
        continue;
      end
      if (current.alternate_mask != 0) begin
        alternate[b] = expected_beat(current, bank, current_pos, beat_index, current.alternate_mask, care_alternate);
        if ((beat & care_alternate) != alternate[b])
          match_alternate[b] = 0;
      end
      wanted[b] = expected_beat(current, bank, current_pos, beat_index, 255, care);
      if ((beat & care) != wanted[b])
        match_bank[b] = 0;
    end
    if (care == '1)
      checked_beats++;
    if (vector_check && vector_expect.exists(current.number * 65) && beat != vector_expect[current.number * 65 + beat_index + 1])
      fail($sformatf("line %0d beat %0d is %h, the vector file expects %h", current.number, beat_index, beat,
                     vector_expect[current.number * 65 + beat_index + 1]));
    if (match_bank[0] || match_bank[1] || match_alternate[0] || match_alternate[1])
      return;
    if (current.maybe_damaged) begin
      // Words lost to a lane reset count as zero: some subset of the lanes must explain the beat
      any = 0;
      for (int present = 0; present < subset_limit && !any; present++)
        if ((present & current.mask) == present
            && expected_beat(current, current.bank, current_pos, beat_index, present, care) == (beat & care))
          any = 1;
      if (any) begin
        if (!line_damaged && verbose)
          note($sformatf("line %0d damaged from beat %0d", current.number, beat_index));
        line_damaged = 1;
        return;
      end
    end
    if (current.bank_either)
      fail($sformatf("line %0d beat %0d is %h, expected %h with bank %0d or %h with bank %0d (%s)", current.number,
                     beat_index, beat, wanted[0], current.bank, wanted[1], 1 - current.bank,
                     current.lines[first_lane(current.mask)].name()));
    else if (current.alternate_mask != 0)
      fail($sformatf("line %0d beat %0d is %h, expected %h from lanes %h or %h from lanes %h (%s)", current.number,
                     beat_index, beat, wanted[0], current.mask, alternate[0], current.alternate_mask,
                     current.lines[first_lane(current.mask)].name()));
    else
      fail($sformatf("line %0d beat %0d is %h, expected %h (%s)", current.number, beat_index, beat, wanted[0],
                     current.lines[first_lane(current.mask)].name()));
    match_bank[0] = 1;
    match_bank[1] = 1;
    match_alternate[0] = current.alternate_mask != 0;
    match_alternate[1] = current.alternate_mask != 0;
  endfunction

  function automatic int first_lane(int mask);
    for (int k = 0; k < lane_limit; k++)
      if (mask[k])
        return k;
    return 0;
  endfunction

  function automatic void finish_line();
    in_line = 0;
    // A line that came out with none expected was reported at its header
    if (current == null)
      return;
    lines_sent++;
    outstanding--;
    last_free_time = $realtime;
    if (vector_check && vector_expect.exists(current.number * 65))
      vector_lines_checked++;
    if (current.alternate_mask != 0 && !match_bank[0] && !match_bank[1] && !line_damaged) begin
      alternate_lines++;
      if (verbose)
        note($sformatf("line %0d was read from lanes %h alone", current.number, current.alternate_mask));
    end
    if (line_damaged) begin
      damaged_next = FLAG_SET;
      status_damaged = FLAG_SET;
      damaged_lines++;
    end else if (current.maybe_damaged) begin
      if (verbose)
        note($sformatf("line %0d came out whole although a reset met its read", current.number));
      damaged_next = FLAG_EITHER;
      if (status_damaged != FLAG_SET)
        status_damaged = FLAG_EITHER;
    end else begin
      damaged_next = FLAG_CLEAR;
    end
    current = null;
  endfunction

  // RESETS
  task automatic core_reset(realtime length);
    rst_core_n = 0;
    core_quiet = 1;
    flush_core();
    #(length);
    rst_core_n = 1;
    for (int k = 0; k < lane_limit; k++)
      lane_model[k].uncertain_until = $realtime + 40.0;
    #(6.0);
    core_quiet = 0;
  endtask

  function automatic void flush_core();
    started.delete();
    line_counter = 0;
    outstanding = 0;
    drop_events.delete();
    drop_maybe.delete();
    align_events.delete();
    align_maybe.delete();
    damaged_next = FLAG_CLEAR;
    status_alignment = FLAG_CLEAR;
    status_drop = FLAG_CLEAR;
    status_damaged = FLAG_CLEAR;
    realign = 0;
    for (int k = 0; k < lane_limit; k++)
      parity_flip[k] = 0;
    active_bank = 0;
    swap_window = 0;
    current = null;
    for (int k = 0; k < lane_limit; k++) begin
      lane_model[k].reset_fifo();
      lane_model[k].uncertain_until = 1.0e12;
    end
  endfunction

  task automatic sensor_reset(realtime length);
    sensor_reset_assert();
    #(length);
    sensor_reset_release();
  endtask

  function automatic void sensor_reset_assert();
    rst_sensor_n = 0;
    sensor_in_reset = 1;
    for (int k = 0; k < lane_limit; k++) begin
      lane_model[k].reset_sensor();
      parity_flip[k] = 0;
    end
    // A line whose read may be under way is completed with zeros; one not yet started may never start.
    // The scoreboard starts a line at its commit, about 30 ns ahead of the first rd_start.
    foreach (started[n]) begin
      if (started[n].start_time >= $realtime - 45.0) begin
        started[n].optional = 1;
        started[n].maybe_damaged = 1;
      end else if (started[n].start_time >= $realtime - 140.0) begin
        started[n].maybe_damaged = 1;
      end
    end
    if (current != null && $realtime - current.start_time < 140.0)
      current.maybe_damaged = 1;
  endfunction

  function automatic void sensor_reset_release();
    rst_sensor_n = 1;
    sensor_in_reset = 0;
    sensor_edges = 0;
  endfunction

  task automatic apb_reset(realtime length);
    apb_reset_assert();
    #(length);
    rst_apb_n = 1;
  endtask

  function automatic void apb_reset_assert();
    rst_apb_n = 0;
    set_lane_enable(0);
    rate_reg = 0;
    drive_hr = 0;
    map_shift_reg = 0;
    irq_en_reg = 0;
  endfunction

  // While rst_apb_n is asserted the slave is silent
  // Checked half a cycle after each edge, so a reset that falls on an edge meets no race
  bit apb_reset_at_edge;

  always @(posedge pclk)
    apb_reset_at_edge = !rst_apb_n;

  always @(negedge pclk) begin
    #0.1;
    if (!rst_apb_n && $realtime > 1.0) begin
      if (apb_pready || apb_pslverr)
        fail("apb_pready or apb_pslverr high while rst_apb_n is asserted");
      if (apb_irq && apb_reset_at_edge)
        fail("apb_irq still high a pclk edge after rst_apb_n was asserted");
    end
  end

  // INITIALISATION
  task automatic power_on();
    rst_core_n = 0;
    rst_sensor_n = 0;
    rst_apb_n = 0;
    sensor_in_reset = 1;
    core_quiet = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    pos_value = 0;
    out_ready = 1;
    drive_hr = 0;
    for (int k = 0; k < lane_limit; k++)
      lane_model[k].reset_sensor();
    set_lane_enable(0);
    rate_reg = 0;
    map_shift_reg = 0;
    irq_en_reg = 0;
    flush_core();
    #(50.0);
    rst_apb_n = 1;
    #(3.1);
    sensor_reset_release();
    #(2.3);
    rst_core_n = 1;
    for (int k = 0; k < lane_limit; k++)
      lane_model[k].uncertain_until = 0;
    #(6.0);
    core_quiet = 0;
    repeat (2) @(posedge pclk);
  endtask

  // Reset values and ID, as the first accesses of every run
  task automatic check_identity();
    logic [31:0] rdata;
    apb_read(ADDR_ID, rdata);
    if (rdata[31:24] != 8'h4C || rdata[23:16] != 8'h53 || rdata[7:0] != 8'h01)
      fail($sformatf("ID reads %h", rdata));
    regions = int'(rdata[15:8]);
    if (regions < 8 || regions > 24) begin
      fail($sformatf("ID gives REGIONS %0d, outside 8 to 24", regions));
      regions = 16;
    end
    apb_check(ADDR_LANE_EN, 32'hFFFF_FFFF, 0);
    apb_check(ADDR_RATE, 32'hFFFF_FFFF, 0);
    apb_check(ADDR_MAP_SHIFT, 32'hFFFF_FFFF, 0);
    apb_check(ADDR_IRQ_EN, 32'hFFFF_FFFF, 0);
    apb_check(ADDR_STATUS, 32'hFFFF_FFFF, 0);
    apb_check(ADDR_SWAP, 32'h0000_0001, 0);
  endtask

  // Recipe: codes 0 to 2 weighted (code 1 at 2735), or every region once the whole table was written, and codes
  // of REGIONS or above, which weigh zero.
  // One word in eight gets a zero weight, so most calibrated columns are seen in most lines.
  function automatic logic [63:0] map_value(int bank, int row, int entry);
    logic [63:0] value;
    for (int j = 0; j < 8; j++) begin
      int unsigned h;
      h = mix(seed, 32'(bank * 4096 + row * 64 + entry), 32'(j), 32'd77);
      if (h[7:4] == 0)
        value[8*j +: 8] = 8'(regions + int'(h[1:0]));
      else if (h[7:4] == 1)
        value[8*j +: 8] = 8'hFF;
      else
        value[8*j +: 8] = 8'(int'(h[12:8]) % map_code_limit);
    end
    return value;
  endfunction

  function automatic int weight_value(int bank, int code, int sector);
    int unsigned h;
    if (code == 0 && bank == 1)
      return 2048;
    if (code == 1)
      return 2735;
    h = mix(seed, 32'(bank), 32'(code * 8 + sector), 32'd91);
    return int'(h[11:0]);
  endfunction

  task automatic program_shadow(int bank);
    foreach (map_rows[n])
      for (int e = 0; e < entry_limit; e++)
        write_map_entry(map_rows[n] * 8 + e, map_value(bank, map_rows[n], e));
    for (int code = 0; code < code_used_limit; code++)
      for (int s = 0; s < lane_limit; s++)
        write_weight(code, s, weight_value(bank, code, s));
  endtask

  // Active bank 0 after reset: fill bank 1 and swap; with both set, fill bank 0 as well for runs with rst_core_n
  task automatic program_recipe(int rows, bit both);
    map_rows.delete();
    while (map_rows.size() < rows) begin
      int row;
      bit fresh;
      row = random_below(32);
      fresh = 1;
      foreach (map_rows[n])
        if (map_rows[n] == row)
          fresh = 0;
      if (fresh)
        map_rows.push_back(row);
    end
    program_shadow(1);
    apb_write(ADDR_SWAP, 1);
    wait_swap_done();
    if (both)
      program_shadow(0);
  endtask

  // Calibrated columns. Each calibration write costs about 60 ns of simulated time, so most runs write few
  // columns and drive zero pixels in the others.
  localparam logic [63:0] COLUMNS_FEW = 64'h8000_0000_0000_0001;
  localparam logic [63:0] COLUMNS_SPREAD = 64'h8000_0400_0020_0001;

  // Calibration of every lane: identity in column 0, random beyond
  task automatic program_calibration(logic [63:0] columns, logic [7:0] lanes = 8'hFF);
    for (int k = 0; k < lane_limit; k++) begin
      if (!lanes[k])
        continue;
      for (int c = 0; c < word_limit; c++) begin
        if (!columns[c])
          continue;
        for (int i = 0; i < pixel_limit; i++) begin
          int unsigned h;
          int offset;
          int gain;
          h = mix(seed, 32'(k), 32'(c), 32'(i + 1000));
          if (c == 0) begin
            offset = 0;
            gain = 16384;
          end else begin
            offset = int'(h[8:0]);
            gain = 8192 + int'(h[30:16]);
            if (h[31:29] == 0)
              gain = 65535;
            if (h[31:29] == 1)
              offset = 4095;
          end
          write_calibration(k, i * 64 + c, offset, gain);
        end
      end
    end
  endtask

  task automatic init_block(logic [63:0] columns, bit both = 0, int rows = 1);
    power_on();
    check_identity();
    program_recipe(rows, both);
    program_calibration(columns);
    apb_write(ADDR_MAP_SHIFT, 32'(3 + random_below(20)));
    pos_next = random_pos();
    pos_pending = 1;
    @(negedge clk_core);
  endtask

  task automatic enable_lanes(logic [7:0] mask);
    apb_write(ADDR_LANE_EN, {24'd0, mask});
    #(30.0);
  endtask

  // Finish a phase: sensor queues empty, every expected line out
  task automatic settle();
    if (verbose)
      note("settle: sensor queues");
    wait_sensor_drained();
    #(200.0);
    if (verbose)
      note("settle: output");
    wait_output_done();
  endtask

  `include "lsa_tb_tests.svh"

  // MAIN
  initial begin
    for (int k = 0; k < lane_limit; k++)
      lane_model[k] = new(k);
    stimulus = new();
    for (int k = 0; k < lane_limit; k++)
      stimulus.lanes[k] = lane_model[k];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    ready_percent = 100;
    ready_stall = 0;
    ready_alternate = 0;
    expect_silence = 0;
    resync_numbers = 0;
    vector_check = 0;
    vector_lines_checked = 0;
    pos_from_vectors = 0;
    for (int b = 0; b < 2; b++) begin
      for (int e = 0; e < 256; e++)
        map_known[b][e] = 0;
      for (int r = 0; r < 32; r++)
        for (int k = 0; k < lane_limit; k++)
          weight_known[b][r][k] = 0;
    end
    pos_marks = 0;
    stimulus.seed = seed;
    lines_sent = 0;
    checked_beats = 0;
    damaged_lines = 0;
    alternate_lines = 0;
    lines_dropped_seen = 0;
    lines_aligned_seen = 0;
    in_line = 0;
    swap_window = 0;
    pos_pending = 0;
    core_reset_cycles = 0;
    last_free_time = 0;
    note($sformatf("test %s seed %0d", test_name, seed));
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "framing": begin
        test_framing();
        test_held();
      end
      "release": test_release();
      "enables": test_enables();
      "apb": test_apb();
      "damaged": test_damaged();
      "vectors": test_vectors();
      "random": test_random();
      default: fail({"unknown test ", test_name});
    endcase
    wait_output_done();
    if (pending_admitted() != 0)
      fail($sformatf("%0d lines expected but never sent", pending_admitted()));
    note($sformatf("lines sent %0d, beats checked whole %0d, dropped %0d, misaligned %0d, damaged %0d",
                   lines_sent, checked_beats, lines_dropped_seen, lines_aligned_seen, damaged_lines));
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    realtime limit;
    if (!$value$plusargs("limit_us=%f", limit))
      limit = 400.0;
    #(limit * 1000.0);
    if (!finished) begin
      $display("ERROR: watchdog expired after %0.0f us in test %s", limit, test_name);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

endmodule
