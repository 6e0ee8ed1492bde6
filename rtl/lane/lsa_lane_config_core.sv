// Core-side end of the lane register handshake and the status synchronizers.
module lsa_lane_config_core (
  input  logic        clk,
  input  logic        core_rst_n,         // lane core reset
  input  logic        link_rst_n,         // core reset or lane side seen in reset
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [27:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [27:0] request_data,
  input  logic        answer,             // lane side, level
  input  logic        answer_error,       // held by the lane side with answer
  input  logic [27:0] answer_data,
  input  logic        framing_flag,       // lane side sticky flags
  input  logic        overflow_flag,
  output logic        stat_framing,
  output logic        stat_overflow
);

  logic       answer_seen;
  logic       start;
  logic       capture;
  logic       refuse;
  logic       config_enable;
  logic       config_clock;
  logic [1:0] flags_seen;

  // HANDSHAKE
  // A transfer starts only after the previous answer has been withdrawn, so
  // the four phases never overlap.
  lsa_sync u_answer_sync (
    .clk(clk),
    .d  (answer),
    .q  (answer_seen)
  );

  assign start = cfg_req && !cfg_ack && !request && !answer_seen && link_rst_n;
  assign capture = request && answer_seen;
  assign refuse = cfg_req && !cfg_ack && !link_rst_n;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (capture) begin
      request <= 1'b0;
    end
  end

  // ANSWER
  // While the lane side is in reset the request is refused at once.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      cfg_ack <= refuse || capture;
      cfg_err <= refuse || (capture && answer_error);
    end
  end

  // HELD REQUEST AND READ DATA
  assign config_enable = start || capture || cfg_ack || !core_rst_n;

  lsa_clock_gate u_gate_config (
    .clk        (clk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gclk       (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (start) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  always_ff @(posedge config_clock) begin
    if (!core_rst_n || !capture) begin
      cfg_rdata <= 32'd0;
    end else begin
      cfg_rdata <= {4'd0, answer_data};
    end
  end

  // STATUS FLAGS
  lsa_sync #(.WIDTH(2)) u_status_sync (
    .clk(clk),
    .d  ({overflow_flag, framing_flag}),
    .q  (flags_seen)
  );

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stat_framing <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_framing <= flags_seen[0];
      stat_overflow <= flags_seen[1];
    end
  end

endmodule
