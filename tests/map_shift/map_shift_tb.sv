// Map rows of lines decided while a MAP_SHIFT write crosses into clk_core.
`timescale 1ns/1ps

module map_shift_tb;

  // A line's rd_avail rises START_FIRST to START_LAST clk_core edges after the pclk edge two
  // periods before the write. Its decision step then comes from six cycles before the first
  // that can see a new synchronized bit to three cycles after the first that must see the new
  // shift through the agreement stage, so lines on both sides of the crossing are checked.
  localparam int START_FIRST = 15;
  localparam int START_LAST = 27;
  localparam int PAIRS = 6;
  localparam int REPORT_LIMIT = 5;

  // RUN OPTIONS
  integer seed;
  int     lines;
  logic   options_ready = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("lines=%d", lines)) begin
      lines = 2000;
    end
    options_ready = 1'b1;
  end

  function automatic int draw(input int range);
    return int'($unsigned($random(seed)) % range);
  endfunction

  // CLOCKS
  // pclk keeps at least 50 ps from every rising clk_core edge, at a phase chosen by the seed.
  logic clock = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase;

  always #0.5 clock = ~clock;

  initial begin
    wait (options_ready);
    pclk_phase = 0.55 + draw(10) + 0.9 * draw(1000) / 1000.0;
    #(pclk_phase);
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  // CONTROLLER
  logic            rst_n = 1'b0;
  logic [4:0]      map_shift = 5'd7;
  logic [7:0]      rd_avail = 8'h00;
  logic [7:0][3:0] rd_tag = '0;
  logic [31:0]     pos_value = '0;
  logic            map_read;
  logic [7:0]      map_address;
  logic [63:0]     map_data;
  logic            line_busy;

  // lane_start stays low, so the latency check never arms. The controller before efab77d has
  // no sensor_rst_n; run.sh defines SENSOR_RESET_PORT when the compiled file declares it.
  lsa_line_controller dut (
    .clock       (clock),
    .rst_n       (rst_n),
`ifdef SENSOR_RESET_PORT
    .sensor_rst_n(rst_n),
`endif
    .scan_en     (1'b0),
    .lane_en     (8'hFF),
    .map_shift   (map_shift),
    .rd_avail    (rd_avail),
    .rd_tag      (rd_tag),
    .pos_value   (pos_value),
    .map_read    (map_read),
    .map_address (map_address),
    .map_data    (map_data),
    .line_missing(1'b0),
    .slot_free   (1'b1),
    .line_busy   (line_busy),
    .lane_start  (8'h00),
    .output_clear(1'b0),
    .out_valid   (1'b0),
    .out_ready   (1'b0),
    .out_header  (1'b0)
  );

  // MAP BANK
  always @(posedge clock) begin
    if (map_read) begin
      map_data <= {8{map_address}} ^ 64'h0123_4567_89AB_CDEF;
    end
  end

  // MAP READ MONITOR
  // Sampled on the falling edge, clear of the controller's updates.
  int         reads;
  logic [4:0] read_row [8];
  logic [2:0] read_index [8];

  always @(negedge clock) begin
    if (map_read) begin
      if (reads < 8) begin
        read_row[reads] = map_address[7:3];
        read_index[reads] = map_address[2:0];
      end
      reads++;
    end
  end

  // SHIFT PAIRS
  // Every pair differs in four or five bits.
  function automatic logic [4:0] pair_value(input int pair, input bit high);
    case (pair)
      0: return high ? 5'd8 : 5'd7;
      1: return high ? 5'd16 : 5'd15;
      2: return high ? 5'd28 : 5'd3;
      3: return high ? 5'd26 : 5'd5;
      4: return high ? 5'd31 : 5'd0;
      default: return high ? 5'd19 : 5'd12;
    endcase
  endfunction

  // LINE RESULTS
  int old_rows = 0;
  int new_rows = 0;
  int alike_rows = 0;
  int mixed_rows = 0;
  int read_errors = 0;

  function automatic string shifts_of_row(input logic [31:0] pos, input logic [4:0] row);
    string shifts = "";
    for (int s = 0; s < 32; s++) begin
      if (5'(pos >> s) == row) begin
        shifts = {shifts, $sformatf(" %0d", s)};
      end
    end
    if (shifts == "") begin
      shifts = " none";
    end
    return $sformatf("row %0d is that of shift%s", row, shifts);
  endfunction

  task automatic check_line(input int number, input logic [4:0] old_shift, input logic [4:0] new_shift);
    logic [4:0] old_row;
    logic [4:0] new_row;
    logic [4:0] row;
    bit         consistent;

    old_row = 5'(pos_value >> old_shift);
    new_row = 5'(pos_value >> new_shift);
    row = read_row[0];
    consistent = reads == 8;
    for (int i = 0; i < 8 && consistent; i++) begin
      consistent = !$isunknown(read_row[i]) && read_row[i] == row && read_index[i] == 3'(i);
    end

    if (!consistent) begin
      read_errors++;
      if (read_errors <= REPORT_LIMIT) begin
        $display("BENCH ERROR line %0d: %0d map reads, rows %p, entries %p", number, reads, read_row, read_index);
      end
    end else if (row == old_row && row == new_row) begin
      alike_rows++;
    end else if (row == old_row) begin
      old_rows++;
    end else if (row == new_row) begin
      new_rows++;
    end else begin
      mixed_rows++;
      if (mixed_rows <= REPORT_LIMIT) begin
        $display("MIXED line %0d: pos_value 0x%08h, MAP_SHIFT %0d -> %0d, row %0d read, %0d or %0d expected; %s",
                 number, pos_value, old_shift, new_shift, row, old_row, new_row, shifts_of_row(pos_value, row));
      end
    end
  endtask

  // LINES
  initial begin
    int         pair;
    int         start;
    logic [4:0] old_shift;
    logic [4:0] new_shift;

    wait (options_ready);
    repeat (20) @(posedge clock);
    rst_n <= 1'b1;
    repeat (40) @(posedge clock);

    for (int number = 0; number < lines; number++) begin
      pair = draw(PAIRS);
      if (map_shift != pair_value(pair, 0) && map_shift != pair_value(pair, 1)) begin
        @(posedge pclk);
        map_shift <= pair_value(pair, draw(2) == 1);
        repeat (3) @(posedge pclk);
      end
      old_shift = map_shift;
      new_shift = old_shift == pair_value(pair, 0) ? pair_value(pair, 1) : pair_value(pair, 0);
      pos_value = $random(seed);
      rd_tag = {8{4'(number)}};
      reads = 0;
      start = START_FIRST + draw(START_LAST - START_FIRST + 1);

      @(posedge pclk);
      fork
        begin
          repeat (2) @(posedge pclk);
          map_shift <= new_shift;
        end
        begin
          repeat (start) @(posedge clock);
          rd_avail <= 8'hFF;
          @(posedge line_busy);
          @(posedge clock);
          rd_avail <= 8'h00;
        end
      join

      @(negedge line_busy);
      check_line(number, old_shift, new_shift);
      repeat (2) @(posedge clock);
    end

    // VERDICT
    // A run in which no line took the old row, or none the new, missed the crossing.
    $display("BENCH lines %0d: %0d old rows, %0d new rows, %0d alike under both, %0d mixed rows, %0d read errors",
             lines, old_rows, new_rows, alike_rows, mixed_rows, read_errors);
    if (mixed_rows == 0 && read_errors == 0 && old_rows > 0 && new_rows > 0) begin
      $display("BENCH PASS: %0d lines, %0d mixed rows", lines, mixed_rows);
    end else begin
      $display("BENCH FAIL: %0d lines, %0d mixed rows", lines, mixed_rows);
    end
    $finish;
  end

  // TIME-OUT
  initial begin
    wait (options_ready);
    #(lines * 400.0 + 1000.0);
    $display("BENCH FAIL: time-out after %0d old, %0d new, %0d alike and %0d mixed rows", old_rows, new_rows,
             alike_rows, mixed_rows);
    $finish;
  end

endmodule
