// Line controller: admission, map row read, lane start sequence and line flags.
module lsa_line_controller (
  input  logic            clock,
  input  logic            rst_n,
  input  logic            sensor_rst_n,       // rst_sensor_n on clk_core
  input  logic            scan_en,
  input  logic [7:0]      lane_en,            // LANE_EN on pclk
  input  logic [4:0]      map_shift,          // MAP_SHIFT on pclk

  // LANES
  output logic [7:0]      rd_enable,
  input  logic [7:0]      rd_avail,
  input  logic [7:0][3:0] rd_tag,
  input  logic [31:0]     pos_value,

  // ACTIVE MAP BANK
  output logic            map_read,
  output logic [7:0]      map_address,
  input  logic [63:0]     map_data,

  // COLUMNS
  output logic [3:0]      launch,
  output logic [7:0]      lane_mask,
  output logic [7:0]      code,
  input  logic            line_missing,

  // OUTPUT BUFFER
  input  logic            slot_free,
  output logic            claim,
  output logic [54:0]     header,
  output logic            write_go,

  // HUB
  output logic            line_busy,
  output logic            event_align,
  output logic            event_drop,
  output logic            event_damaged,

  // LATENCY CHECK
  input  logic [7:0]      lane_start,
  input  logic            output_clear,
  input  logic            out_valid,
  input  logic            out_ready,
  input  logic            out_header
);

  // Steps count cycles from the admission. The map row is read in steps 2 to
  // 9, its data lands in steps 3 to 10, and code k leaves in step 11 + k, which
  // puts rd_start of columns 0 and 1 in step 14 (cycle 0 of the read). The
  // output buffer write of word 0 is cycle 8 of the read, and column 3 has
  // seen its last word by step 84.
  localparam logic [6:0] STEP_DECIDE = 7'd1;
  localparam logic [6:0] STEP_MAP_FIRST = 7'd2;
  localparam logic [6:0] STEP_MAP_LAST = 7'd9;
  localparam logic [6:0] STEP_FILL_FIRST = 7'd3;
  localparam logic [6:0] STEP_CODE_FIRST = 7'd10;
  localparam logic [6:0] STEP_LAUNCH = 7'd12;
  localparam logic [6:0] STEP_WRITE = 7'd21;
  localparam logic [6:0] STEP_LAST = 7'd84;

  // A line that has been available for STALE_CYCLES cycles is stale. The
  // lanes' line-time boundaries lie within 64 words of one another, so the
  // same line becomes available in every lane within 64 lane clock cycles
  // (102.4 ns at clk_hr), while a line of any other line-time is committed at
  // another boundary, at least 448 lane clock cycles (448 ns at clk_hs) away.
  localparam logic [8:0] STALE_CYCLES = 9'd256;

  logic [7:0]       enable_seen;
  logic [4:0]       shift_sync;
  logic [4:0]       shift_sync_q;
  logic [4:0]       shift_seen;
  logic [7:0]       avail_q;
  logic [7:0][3:0]  tag_q;
  logic [7:0][8:0]  wait_q;
  logic [7:0]       arrive;
  logic [7:0]       stale;
  logic [7:0]       old_q;
  logic [7:0]       old;
  logic             old_line;
  logic [7:0]       parity_flip;
  logic [7:0][3:0]  tag_seen;
  logic [7:0]       parity_seen;
  logic [3:0]       tag_ones;
  logic [3:0]       tag_zeros;
  logic             reference_parity;
  logic             index_equal;
  logic             parity_equal;
  logic             realign_q;
  logic             admit;
  logic             sample_clock;
  logic [31:0]      pos_q;
  logic [3:0]       line_tag_q;
  logic             tags_equal_q;
  logic             free_q;
  logic [6:0]       step_q;
  logic             decide;
  logic             send;
  logic             send_q;
  logic [15:0]      line_number_q;
  logic             pending_drop;
  logic             pending_align;
  logic             pending_damaged;
  logic [4:0]       row_q;
  logic [2:0]       map_index;
  logic [5:0]       code_index;
  logic [63:0]      entry_q [8];
  logic             first_start;
  logic [1:0]       start_idle_q;      // no rd_start one and two cycles ago
  logic [9:0]       first_start_q;
  logic [9:0]       ready_history_q;
  logic             beat_due_q;

  // CONFIGURATION
  lsa_sync #(.WIDTH(8)) u_lane_en_sync (
    .clk(clock),
    .d  (lane_en),
    .q  (enable_seen)
  );

  // MAP_SHIFT changes only by a write or rst_apb_n, at least two pclk cycles
  // apart. Each bit passes its own synchronizer and may come out one cycle
  // later than the others, so the five bits are taken only when they agree in
  // two successive cycles, and a mix of old and new bits is never used.
  lsa_sync #(.WIDTH(5)) u_map_shift_sync (
    .clk(clock),
    .d  (map_shift),
    .q  (shift_sync)
  );

  always_ff @(posedge clock) begin
    shift_sync_q <= shift_sync;
    if (shift_sync == shift_sync_q) begin
      shift_seen <= shift_sync;
    end
  end

  // READ SIDE ENABLES
  // Each lane's read side releases its waiting line when its rd_enable is low.
  // The bit follows LANE_EN as seen here, except while a line that includes
  // the lane is in progress, so the lanes agree with every sampled mask.
  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      if (!line_busy || !lane_mask[k]) begin
        rd_enable[k] <= enable_seen[k];
      end
    end
  end

  // LANE STATE
  always_ff @(posedge clock) begin
    avail_q <= rd_avail;
    tag_q <= rd_tag;
  end

  // STALE LINES
  // Each lane's count runs from the first cycle in which its line is
  // available and rests at STALE_CYCLES. A stale line is old when a line of
  // another enabled lane becomes available after it, since the two cannot be
  // of one line-time: a line that starts with an old line in its mask is
  // discarded for unequal tags. Lines that have all waited, for a lane that
  // has none, are of one line-time and go on.
  for (genvar k = 0; k < 8; k++) begin : gen_wait
    always_ff @(posedge clock) begin
      if (!rst_n || !avail_q[k]) begin
        wait_q[k] <= 9'd0;
        old_q[k] <= 1'b0;
      end else begin
        if (!stale[k]) begin
          wait_q[k] <= wait_q[k] + 9'd1;
        end
        old_q[k] <= old[k];
      end
    end

    assign arrive[k] = avail_q[k] && (wait_q[k] == 9'd0) && enable_seen[k];
    assign stale[k] = wait_q[k] == STALE_CYCLES;
    assign old[k] = old_q[k] || (stale[k] && (arrive != 8'd0));
  end

  assign old_line = (old & enable_seen) != 8'd0;

  // ADMISSION
  // A lane's swath parity is taken through its flip bit. Tags are equal when
  // every tag bit is one, or zero, in all enabled lanes. The reference parity
  // is that of the lowest enabled lane.
  for (genvar k = 0; k < 8; k++) begin : gen_tag
    assign parity_seen[k] = tag_q[k][3] ^ parity_flip[k];
    assign tag_seen[k] = {parity_seen[k], tag_q[k][2:0]};
  end

  always_comb begin
    tag_ones = 4'hF;
    tag_zeros = 4'hF;
    reference_parity = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      tag_ones = tag_ones & (tag_seen[k] | {4{!enable_seen[k]}});
      tag_zeros = tag_zeros & (~tag_seen[k] | {4{!enable_seen[k]}});
      if (enable_seen[k]) begin
        reference_parity = parity_seen[k];
      end
    end
  end

  assign index_equal = (tag_ones[2:0] | tag_zeros[2:0]) == 3'h7;
  assign parity_equal = tag_ones[3] || tag_zeros[3];

  // REALIGNMENT
  // After a line discarded for unequal tags the lanes are in step again (the
  // lane that lost a line has restarted at a swath start, and every FIFO has
  // been emptied), but a framing fault may have left a lane's parity counting
  // one swath start more or fewer. At the next line whose line-time indices
  // all agree and none is old, the flip bits are set so that every enabled
  // lane's parity equals the reference, and that line is sent. rst_core_n and
  // rst_sensor_n clear the flip bits.
  always_ff @(posedge clock) begin
    if (!rst_n || !sensor_rst_n) begin
      parity_flip <= 8'd0;
    end else if (admit && realign_q && index_equal && !parity_equal && !old_line) begin
      for (int k = 0; k < 8; k++) begin
        if (enable_seen[k]) begin
          parity_flip[k] <= parity_flip[k] ^ parity_seen[k] ^ reference_parity;
        end
      end
    end
  end

  assign admit = !line_busy && (enable_seen != 8'd0) && ((avail_q & enable_seen) == enable_seen);

  lsa_clock_gate u_gate_sample (
    .clk        (clock),
    .enable     (admit),
    .test_enable(scan_en),
    .gclk       (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    pos_q <= pos_value;
    lane_mask <= enable_seen;
    line_tag_q <= {reference_parity, tag_ones[2:0]};
    tags_equal_q <= index_equal && (parity_equal || realign_q) && !old_line;
    free_q <= slot_free;
  end

  // LINE SEQUENCE
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      line_busy <= 1'b0;
      step_q <= 7'd0;
    end else if (admit) begin
      line_busy <= 1'b1;
      step_q <= 7'd1;
    end else if (line_busy) begin
      line_busy <= step_q != STEP_LAST;
      step_q <= (step_q == STEP_LAST) ? 7'd0 : step_q + 7'd1;
    end
  end

  // DECISION
  assign decide = line_busy && (step_q == STEP_DECIDE);
  assign send = decide && tags_equal_q && free_q;
  assign claim = send;
  assign event_align = decide && !tags_equal_q;
  assign event_drop = decide && tags_equal_q && !free_q;
  assign event_damaged = line_busy && (step_q == STEP_LAST) && send_q && line_missing;

  assign header = {pending_damaged, pending_align, pending_drop, line_tag_q, line_number_q, pos_q};

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      send_q <= 1'b0;
      line_number_q <= 16'd0;
      pending_drop <= 1'b0;
      pending_align <= 1'b0;
      pending_damaged <= 1'b0;
      realign_q <= 1'b0;
    end else begin
      if (decide) begin
        realign_q <= !tags_equal_q;
        send_q <= send;
        line_number_q <= line_number_q + 16'd1;
      end
      if (send) begin
        pending_drop <= 1'b0;
        pending_align <= 1'b0;
        pending_damaged <= 1'b0;
      end
      if (event_drop) begin
        pending_drop <= 1'b1;
      end
      if (event_align) begin
        pending_align <= 1'b1;
      end
      if (event_damaged) begin
        pending_damaged <= 1'b1;
      end
    end
  end

  // MAP ROW READ
  always_ff @(posedge clock) begin
    if (decide) begin
      row_q <= 5'(pos_q >> shift_seen);
    end
  end

  assign map_index = 3'(step_q - STEP_MAP_FIRST);
  assign map_read = line_busy && (step_q >= STEP_MAP_FIRST) && (step_q <= STEP_MAP_LAST);
  assign map_address = {row_q, map_index};

  // CODE REGISTER
  // Each map entry lands in its own 64-bit row, loaded once per line.
  for (genvar e = 0; e < 8; e++) begin : gen_entry
    logic        entry_enable;
    logic        entry_clock;
    logic [63:0] entry_row_q;

    assign entry_enable = line_busy && (step_q == STEP_FILL_FIRST + 7'(e));

    lsa_clock_gate u_gate_entry (
      .clk        (clock),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gclk       (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row_q <= map_data;
    end

    assign entry_q[e] = entry_row_q;
  end

  assign code_index = 6'(step_q - STEP_CODE_FIRST);

  always_ff @(posedge clock) begin
    code <= entry_q[code_index[5:3]][8*code_index[2:0] +: 8];
  end

  // LANE START
  // Columns 2 and 3 start one and two cycles after columns 0 and 1.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      launch <= 4'd0;
    end else begin
      launch[0] <= line_busy && (step_q == STEP_LAUNCH);
      launch[1] <= line_busy && (step_q == STEP_LAUNCH);
      launch[2] <= line_busy && (step_q == STEP_LAUNCH + 7'd1);
      launch[3] <= line_busy && (step_q == STEP_LAUNCH + 7'd2);
    end
  end

  assign write_go = line_busy && (step_q == STEP_WRITE) && send_q;

  // LATENCY CHECK
  // A line sent into an idle output shows its first data beat at most 11
  // cycles after its first rd_start, while out_ready stays high. Icarus has
  // neither $past nor implication, so the history is kept in registers that
  // only the assertion reads and synthesis removes. An unknown condition
  // before reset skips the check.
  assign first_start = (lane_start != 8'd0) && (start_idle_q == 2'b11) && send_q && output_clear;

  always_ff @(posedge clock) begin
    start_idle_q <= {start_idle_q[0], lane_start == 8'd0};
    first_start_q <= {first_start_q[8:0], first_start};
    ready_history_q <= {ready_history_q[8:0], out_ready};
    beat_due_q <= rst_n && first_start_q[9] && out_ready && (ready_history_q == 10'h3FF);
    if (rst_n && beat_due_q) begin
      assert (out_valid && !out_header);
    end
  end

endmodule
