// Offset, gain and accumulation datapath for one pixel of the lane word.
module lsa_lane_pixel (
  input  logic        clk,
  input  logic [11:0] raw,                // S2
  input  logic [27:0] calibration,        // S2, SRAM output, gain in [27:12], offset in [11:0]
  input  logic [15:0] accumulator,        // S7, registered register file word
  input  logic        open,               // S7, row 0 starts the sum
  output logic [15:0] sum                 // S8
);

  logic [11:0] raw_s3;
  logic [27:0] calibration_s3;
  logic [12:0] difference;
  logic [11:0] difference_s4;
  logic [15:0] gain_s4;
  logic [27:0] product_sum;
  logic [27:0] product_carry;
  logic [27:0] product_sum_s5;
  logic [27:0] product_carry_s5;
  logic [27:0] total;
  logic [13:0] scaled;
  logic [11:0] corrected;
  logic [11:0] corrected_s6;
  logic [11:0] corrected_s7;

  // CALIBRATION REGISTER
  // The SRAM has typical timing only, so its output goes straight into flops.
  always_ff @(posedge clk) begin
    raw_s3 <= raw;
    calibration_s3 <= calibration;
  end

  // OFFSET SUBTRACT
  assign difference = {1'b0, raw_s3} - {1'b0, calibration_s3[11:0]};

  always_ff @(posedge clk) begin
    difference_s4 <= difference[12] ? 12'd0 : difference[11:0];
    gain_s4 <= calibration_s3[27:12];
  end

  // GAIN MULTIPLY
  // The gain has 14 fraction bits, so 8192 enters the product to round it.
  lsa_lane_multiply u_multiply (
    .multiplicand(gain_s4),
    .multiplier  (difference_s4),
    .addend      (28'd8192),
    .sum         (product_sum),
    .carry       (product_carry)
  );

  always_ff @(posedge clk) begin
    product_sum_s5 <= product_sum;
    product_carry_s5 <= product_carry;
  end

  // ROUND AND SATURATE
  assign total = product_sum_s5 + product_carry_s5;
  assign scaled = 14'(total >> 14);
  assign corrected = (scaled > 14'd4095) ? 12'd4095 : scaled[11:0];

  always_ff @(posedge clk) begin
    corrected_s6 <= corrected;
    corrected_s7 <= corrected_s6;
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (open) begin
      sum <= {4'd0, corrected_s7};
    end else begin
      sum <= accumulator + {4'd0, corrected_s7};
    end
  end

endmodule
