// Core-side line read and weight multiply of the lane FIFO.
module lsa_lane_read (
  input  logic        clk,
  input  logic        rst_n,              // FIFO read side reset
  input  logic        scan_en,
  input  logic        lane_enable,        // rd_enable from the line controller
  input  logic        write_pointer,      // FIFO line pointer of the write side
  input  logic [3:0]  line_tag,           // held by the write side while the line waits
  input  logic        rd_start,
  input  logic [11:0] rd_weight,
  input  logic [63:0] fifo_read_data,
  output logic        fifo_read_enable,
  output logic [5:0]  fifo_read_address,
  output logic        read_pointer,
  output logic        rd_avail,
  output logic [3:0]  rd_tag,
  output logic [79:0] rd_data,
  output logic        rd_valid
);

  logic        write_pointer_seen;
  logic        line_waiting;
  logic        accept;
  logic        finish;
  logic        discard;
  logic        avail_next;
  logic        data_valid;                // FIFO word on fifo_read_data
  logic        product_valid;
  logic        pipeline_enable;
  logic        pipeline_clock;
  logic [27:0] product_sum [4];
  logic [27:0] product_carry [4];
  logic [79:0] product;

  // LINE STATE
  lsa_sync u_write_pointer_sync (
    .clk(clk),
    .d  (write_pointer),
    .q  (write_pointer_seen)
  );

  assign line_waiting = write_pointer_seen != read_pointer;
  assign accept = rd_start && rd_avail;
  assign finish = fifo_read_enable && (fifo_read_address == 6'd63);
  assign discard = line_waiting && !lane_enable && !fifo_read_enable && !accept;
  assign avail_next = line_waiting && lane_enable && !fifo_read_enable && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      rd_avail <= 1'b0;
      rd_tag <= 4'd0;
    end else begin
      if (finish || discard) begin
        read_pointer <= !read_pointer;
      end
      rd_avail <= avail_next;
      if (avail_next) begin
        rd_tag <= line_tag;
      end
    end
  end

  // FIFO READ ADDRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read_enable <= 1'b0;
      fifo_read_address <= 6'd0;
    end else if (accept) begin
      fifo_read_enable <= 1'b1;
      fifo_read_address <= 6'd0;
    end else if (fifo_read_enable) begin
      fifo_read_enable <= !finish;
      fifo_read_address <= fifo_read_address + 6'd1;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      product_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      data_valid <= fifo_read_enable;
      product_valid <= data_valid;
      rd_valid <= product_valid;
    end
  end

  // READOUT CLOCK GATE
  // The product registers load only during a line read and one cycle after
  // it, which clears rd_data; reset keeps the gate open.
  assign pipeline_enable = data_valid || product_valid || rd_valid || !rst_n;

  lsa_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gclk       (pipeline_clock)
  );

  // WEIGHT PARTIAL PRODUCTS
  // The products are kept in carry-save form, so the register file output
  // and rd_weight pass only the reduction tree in this cycle.
  for (genvar i = 0; i < 4; i++) begin : gen_weight
    logic [27:0] partial_sum;
    logic [27:0] partial_carry;
    logic [27:0] total;

    lsa_lane_multiply u_multiply (
      .multiplicand(fifo_read_data[16*i+15:16*i]),
      .multiplier  (rd_weight),
      .addend      (28'd0),
      .sum         (partial_sum),
      .carry       (partial_carry)
    );

    always_ff @(posedge pipeline_clock) begin
      product_sum[i] <= partial_sum;
      product_carry[i] <= partial_carry;
    end

    assign total = product_sum[i] + product_carry[i];
    assign product[20*i+19:20*i] = 20'(total >> 8);
  end

  // PRODUCT REGISTER
  always_ff @(posedge pipeline_clock) begin
    if (!rst_n || !product_valid) begin
      rd_data <= 80'd0;
    end else begin
      rd_data <= product;
    end
  end

endmodule
