// Lane-side register access: calibration SRAMs and LANE_STATUS.
module lsa_lane_config_lane (
  input  logic         clk,
  input  logic         rst_n,             // lane sensor reset
  input  logic         link_rst_n,        // lane reset or core reset seen on the lane clock
  input  logic         request,           // core side, level
  input  logic         request_write,     // held by the core side with request
  input  logic [9:0]   request_address,
  input  logic [27:0]  request_data,
  output logic         answer,
  output logic         answer_error,
  output logic [27:0]  answer_data,
  input  logic         lane_enable,
  input  logic         tracking,
  input  logic         framing_event,
  input  logic         overflow_event,
  output logic         framing_flag,
  output logic         overflow_flag,
  input  logic         pipeline_read,
  input  logic [5:0]   pipeline_column,
  output logic [3:0]   cal_enable,
  output logic         cal_write,
  output logic [5:0]   cal_address,
  output logic [27:0]  cal_write_data,
  input  logic [111:0] cal_read_data
);

  logic       request_seen;
  logic       reading;                    // calibration read in the SRAM
  logic       serve;
  logic       calibration;
  logic       status;
  logic       reads_calibration;
  logic       cal_access;
  logic       status_clear;
  logic [1:0] pixel;

  // DECODE
  lsa_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_seen)
  );

  assign serve = request_seen && !answer && !reading;
  assign calibration = request_address[9:8] == 2'd0;
  assign status = request_address == 10'h100;
  assign pixel = request_address[7:6];

  // The pipeline reads calibration only while lane_en is seen set, so an
  // access granted here never meets a pipeline read in the same cycle.
  assign reads_calibration = lane_enable || tracking;
  assign cal_access = serve && calibration && !reads_calibration;
  assign status_clear = serve && status && request_write;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      answer <= 1'b0;
      reading <= 1'b0;
    end else if (serve) begin
      answer <= !(cal_access && !request_write);
      reading <= cal_access && !request_write;
    end else if (reading) begin
      answer <= 1'b1;
      reading <= 1'b0;
    end else if (!request_seen) begin
      answer <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (serve) begin
      answer_error <= !(cal_access || status);
      if (status && !request_write) begin
        answer_data <= {25'd0, reads_calibration, overflow_flag, framing_flag};
      end else begin
        answer_data <= 28'd0;
      end
    end else if (reading) begin
      answer_data <= cal_read_data[28*pixel+:28];
    end
  end

  // LANE STATUS
  // A new event in the cycle of a write-1-to-clear keeps the flag set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_flag <= 1'b0;
      overflow_flag <= 1'b0;
    end else begin
      framing_flag <= framing_event || (framing_flag && !(status_clear && request_data[0]));
      overflow_flag <= overflow_event || (overflow_flag && !(status_clear && request_data[1]));
    end
  end

  // CALIBRATION SRAM PORTS
  for (genvar k = 0; k < 4; k++) begin : gen_cal_enable
    assign cal_enable[k] = pipeline_read || (cal_access && (pixel == k[1:0]));
  end

  assign cal_write = cal_access && request_write;
  assign cal_address = cal_access ? request_address[5:0] : pipeline_column;
  assign cal_write_data = request_data;

endmodule
