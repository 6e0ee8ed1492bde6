// Correction and TDI accumulation stages of the lane, with the FIFO write side.
module lsa_lane_pipeline (
  input  logic         clk,
  input  logic         rst_n,             // lane sensor reset
  input  logic         fifo_rst_n,        // FIFO write side reset, includes rst_n
  input  logic         lane_enable,
  input  logic         word_valid,        // S2 word from framing
  input  logic [47:0]  word_data,
  input  logic [5:0]   word_column,
  input  logic [2:0]   word_accumulator,
  input  logic         word_open,
  input  logic         word_close,
  input  logic         word_push,
  input  logic         line_commit,
  input  logic [111:0] cal_read_data,     // pixel i in [28i+27:28i]
  input  logic [255:0] acc_read_data,     // register file j in [64j+63:64j]
  input  logic         read_pointer,      // FIFO line pointer of the read side
  output logic [3:0]   acc_read_enable,
  output logic [6:0]   acc_read_address,
  output logic [3:0]   acc_write_enable,
  output logic [6:0]   acc_write_address,
  output logic [63:0]  acc_write_data,
  output logic         fifo_write_enable,
  output logic [5:0]   fifo_write_address,
  output logic [63:0]  fifo_write_data,
  output logic         write_pointer,
  output logic         fifo_empty
);

  // Stage registers, indexed by the stage that uses them.
  logic        valid [3:8];
  logic [5:0]  column [3:8];
  logic [2:0]  accumulator [3:8];
  logic        open [3:7];
  logic        close [3:8];
  logic        push [3:8];
  logic        commit [3:8];
  logic [63:0] accumulator_word;
  logic [63:0] accumulator_word_s7;
  logic [63:0] sum_s8;
  logic        read_pointer_seen;

  // CONTROL PIPELINE
  // Clearing lane_en stops the words in flight, so no accumulator is read
  // after the disable reaches the lane.
  always_ff @(posedge clk) begin
    column[3] <= word_column;
    accumulator[3] <= word_accumulator;
    open[3] <= word_open;
    close[3] <= word_close;
    for (int k = 4; k <= 8; k++) begin
      column[k] <= column[k-1];
      accumulator[k] <= accumulator[k-1];
      close[k] <= close[k-1];
    end
    for (int k = 4; k <= 7; k++) begin
      open[k] <= open[k-1];
    end
    if (!rst_n) begin
      for (int k = 3; k <= 8; k++) begin
        valid[k] <= 1'b0;
        push[k] <= 1'b0;
      end
    end else begin
      valid[3] <= word_valid && lane_enable;
      push[3] <= word_push && lane_enable;
      for (int k = 4; k <= 8; k++) begin
        valid[k] <= valid[k-1] && lane_enable;
        push[k] <= push[k-1] && lane_enable;
      end
    end
  end

  // PIXEL DATAPATHS
  for (genvar i = 0; i < 4; i++) begin : gen_pixel
    lsa_lane_pixel u_pixel (
      .clk        (clk),
      .raw        (word_data[12*i+11:12*i]),
      .calibration(cal_read_data[28*i+27:28*i]),
      .accumulator(accumulator_word_s7[16*i+15:16*i]),
      .open       (open[7]),
      .sum        (sum_s8[16*i+15:16*i])
    );
  end

  // ACCUMULATOR READ
  // Accumulator a lives in register file a / 2 at 64 * (a mod 2) + column.
  // The read word is registered before the add to keep the macro output
  // path short.
  for (genvar j = 0; j < 4; j++) begin : gen_acc_read
    assign acc_read_enable[j] = valid[5] && !open[5] && (accumulator[5][2:1] == j[1:0]);
  end

  assign acc_read_address = {accumulator[5][0], column[5]};
  assign accumulator_word = acc_read_data[64*accumulator[6][2:1]+:64];

  always_ff @(posedge clk) begin
    accumulator_word_s7 <= accumulator_word;
  end

  // ACCUMULATOR WRITE
  // Row 7 only reads, so row 0 of the next line-time can reopen the same
  // accumulator 64 cycles later.
  for (genvar j = 0; j < 4; j++) begin : gen_acc_write
    assign acc_write_enable[j] = valid[8] && !close[8] && (accumulator[8][2:1] == j[1:0]);
  end

  assign acc_write_address = {accumulator[8][0], column[8]};
  assign acc_write_data = sum_s8;

  // FIFO WRITE
  assign fifo_write_enable = push[8];
  assign fifo_write_address = column[8];
  assign fifo_write_data = sum_s8;

  // LINE POINTERS
  // The commit trails the last row 7 word by one stage, so the line is
  // complete in the FIFO before the read side can see the new pointer.
  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      for (int k = 3; k <= 8; k++) begin
        commit[k] <= 1'b0;
      end
      write_pointer <= 1'b0;
    end else begin
      commit[3] <= line_commit;
      for (int k = 4; k <= 8; k++) begin
        commit[k] <= commit[k-1];
      end
      write_pointer <= write_pointer ^ commit[8];
    end
  end

  lsa_sync u_read_pointer_sync (
    .clk(clk),
    .d  (read_pointer),
    .q  (read_pointer_seen)
  );

  assign fifo_empty = write_pointer == read_pointer_seen;

endmodule
