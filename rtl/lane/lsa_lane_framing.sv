// Sensor input register, swath framing and line decisions of the lane.
module lsa_lane_framing (
  input  logic        clk,
  input  logic        rst_n,              // lane sensor reset
  input  logic        fifo_rst_n,         // FIFO write side reset, includes rst_n
  input  logic [47:0] sensor_data,
  input  logic        sensor_valid,
  input  logic        sensor_sol,
  input  logic        lane_enable,        // lane_en seen on the lane clock
  input  logic        fifo_empty,         // no line in the FIFO as seen by the write side
  output logic        cal_read,
  output logic [5:0]  cal_column,
  output logic        word_valid,
  output logic [47:0] word_data,
  output logic [5:0]  word_column,
  output logic [2:0]  word_accumulator,
  output logic        word_open,          // row 0
  output logic        word_close,         // row 7
  output logic        word_push,          // row 7 word that goes to the FIFO
  output logic        line_commit,
  output logic [3:0]  line_tag,
  output logic        tracking,
  output logic        framing_event,
  output logic        overflow_event
);

  logic [47:0] data_s0;
  logic        valid_s0;
  logic        sol_s0;
  logic        valid_prev;

  logic [5:0]  next_column;
  logic [2:0]  next_row;
  logic [2:0]  next_time;
  logic        parity;
  logic [7:0]  opened;                    // accumulator valid flags
  logic        pushing;

  logic        swath_start;
  logic        swath_seen;                // a swath start since rst_n, so the position counts hold
  logic        swath_boundary;
  logic        at_boundary;
  logic        checking;
  logic        sol_error;
  logic        missing_sol;
  logic        idle_error;
  logic        framing_error;
  logic        start;
  logic        accept;
  logic [5:0]  column;
  logic [2:0]  row;
  logic [2:0]  line_time;
  logic [2:0]  close_accumulator;
  logic        row_start;
  logic        close_start;
  logic        line_ready;
  logic        push;
  logic        commit;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    data_s0 <= sensor_data;
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      sol_s0 <= 1'b0;
      valid_prev <= 1'b0;
    end else begin
      valid_s0 <= sensor_valid;
      sol_s0 <= sensor_sol;
      valid_prev <= valid_s0;
    end
  end

  // POSITION OF THE WORD
  assign swath_start = valid_s0 && sol_s0 && !valid_prev;
  assign at_boundary = (next_column == 6'd0) && (next_row == 3'd0);
  assign column = swath_start ? 6'd0 : next_column;
  assign row = swath_start ? 3'd0 : next_row;
  assign line_time = swath_start ? 3'd0 : next_time;

  // SWATH PARITY
  // The parity counts every valid word after an idle cycle that carries
  // sensor_sol, and, once the position counts hold, every one at a line-time
  // boundary without it: the idle cycle ended a swath there, so a first word
  // that lacks sensor_sol is a framing error of a swath that has started.
  assign swath_boundary = valid_s0 && !valid_prev && (sol_s0 || (swath_seen && at_boundary));

  // FRAMING CHECK
  assign checking = tracking && lane_enable;
  assign sol_error = valid_s0 && sol_s0 && !swath_start && !at_boundary;
  assign missing_sol = valid_s0 && !sol_s0 && at_boundary;
  assign idle_error = !valid_s0 && !at_boundary;
  assign framing_error = checking && (sol_error || missing_sol || idle_error);
  assign framing_event = framing_error;

  assign start = swath_start && lane_enable;
  assign accept = valid_s0 && (start || (checking && !framing_error));

  // LINE DECISIONS
  // Row 7 reads accumulator (t - 7) mod 8, which is (t + 1) mod 8.
  assign close_accumulator = line_time + 3'd1;
  assign row_start = accept && (column == 6'd0);
  assign close_start = row_start && (row == 3'd7);
  assign line_ready = opened[close_accumulator];
  assign push = close_start && line_ready && fifo_empty;
  assign overflow_event = close_start && line_ready && !fifo_empty;
  assign commit = pushing && checking && at_boundary && !framing_error;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= 6'd0;
      next_row <= 3'd0;
      next_time <= 3'd0;
      parity <= 1'b0;
      swath_seen <= 1'b0;
    end else begin
      if (valid_s0) begin
        next_column <= column + 6'd1;
        if (column == 6'd63) begin
          next_row <= row + 3'd1;
        end else begin
          next_row <= row;
        end
        if ((column == 6'd63) && (row == 3'd7)) begin
          next_time <= line_time + 3'd1;
        end else begin
          next_time <= line_time;
        end
      end
      if (swath_boundary) begin
        parity <= !parity;
      end
      if (swath_start) begin
        swath_seen <= 1'b1;
      end
    end
  end

  // SWATH STATE AND ACCUMULATOR FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || !lane_enable) begin
      tracking <= 1'b0;
      opened <= 8'd0;
    end else if (start) begin
      tracking <= 1'b1;
      opened <= 8'd1;
    end else if (framing_error) begin
      tracking <= 1'b0;
      opened <= 8'd0;
    end else if (row_start && (row == 3'd0)) begin
      opened[line_time] <= 1'b1;
    end
  end

  // LINE PUSH AND TAG
  always_ff @(posedge clk) begin
    if (!fifo_rst_n || !lane_enable || framing_error) begin
      pushing <= 1'b0;
    end else if (close_start) begin
      pushing <= push;
    end else if (commit) begin
      pushing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      line_tag <= 4'd0;
    end else if (push) begin
      line_tag <= {parity, line_time};
    end
  end

  // CALIBRATION READ
  assign cal_read = accept;
  assign cal_column = column;

  // WORD TO THE CORRECTION PIPELINE
  always_ff @(posedge clk) begin
    word_data <= data_s0;
    word_column <= column;
    word_accumulator <= line_time - row;
    word_open <= row == 3'd0;
    word_close <= row == 3'd7;
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_push <= 1'b0;
    end else begin
      word_valid <= accept;
      word_push <= accept && (row == 3'd7) && (close_start ? push : pushing);
    end
    if (!fifo_rst_n) begin
      line_commit <= 1'b0;
    end else begin
      line_commit <= commit;
    end
  end

endmodule
