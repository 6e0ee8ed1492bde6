// Lane clock from a glitch-free choice of the two sensor clocks, with scan bypass.
module lsa_lane_clock (
  input  logic clk_hs,
  input  logic clk_hr,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_sensor_n,
  input  logic clk_sel,
  output logic lane_clock
);

  logic hs_clock;
  logic hr_clock;
  logic hs_rst_n;
  logic hr_rst_n;
  logic select_hs;            // clk_sel seen on the HS branch
  logic select_hr;            // clk_sel seen on the HR branch
  logic hs_enable;
  logic hr_enable;
  logic hs_enable_seen;       // HS gate enable seen on the HR branch
  logic hr_enable_seen;       // HR gate enable seen on the HS branch
  logic hr_gate_enable;
  logic hs_gated;
  logic hr_gated;

  // TEST MUXES
  lsa_clock_mux u_test_hs (
    .clk0   (clk_hs),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(hs_clock)
  );

  lsa_clock_mux u_test_hr (
    .clk0   (clk_hr),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(hr_clock)
  );

  // RESETS PER SOURCE CLOCK
  lsa_reset_sync u_reset_hs (
    .clk      (hs_clock),
    .arst_n   (rst_sensor_n),
    .test_mode(test_mode),
    .rst_n    (hs_rst_n)
  );

  lsa_reset_sync u_reset_hr (
    .clk      (hr_clock),
    .arst_n   (rst_sensor_n),
    .test_mode(test_mode),
    .rst_n    (hr_rst_n)
  );

  // SELECT SYNCHRONIZERS
  lsa_sync u_select_hs (
    .clk(hs_clock),
    .d  (clk_sel),
    .q  (select_hs)
  );

  lsa_sync u_select_hr (
    .clk(hr_clock),
    .d  (clk_sel),
    .q  (select_hr)
  );

  // CROSS-COUPLED ENABLE SYNCHRONIZERS
  lsa_sync u_hr_seen (
    .clk(hs_clock),
    .d  (hr_enable),
    .q  (hr_enable_seen)
  );

  lsa_sync u_hs_seen (
    .clk(hr_clock),
    .d  (hs_enable),
    .q  (hs_enable_seen)
  );

  // GATE ENABLES
  // Each enable opens only after the other branch is seen closed, and the
  // gate latch passes whole source pulses, so no short pulse reaches the join.
  always_ff @(posedge hs_clock) begin
    if (!hs_rst_n) begin
      hs_enable <= 1'b0;
    end else begin
      hs_enable <= !select_hs && !hr_enable_seen;
    end
  end

  always_ff @(posedge hr_clock) begin
    if (!hr_rst_n) begin
      hr_enable <= 1'b0;
    end else begin
      hr_enable <= select_hr && !hs_enable_seen;
    end
  end

  // GATES AND JOIN
  // Under test_mode the HS gate is held open by its test enable and the HR
  // gate is forced shut, so the lane clock is scan_clk.
  assign hr_gate_enable = hr_enable && !test_mode;

  lsa_clock_gate u_gate_hs (
    .clk        (hs_clock),
    .enable     (hs_enable),
    .test_enable(test_mode),
    .gclk       (hs_gated)
  );

  lsa_clock_gate u_gate_hr (
    .clk        (hr_clock),
    .enable     (hr_gate_enable),
    .test_enable(1'b0),
    .gclk       (hr_gated)
  );

  lsa_clock_or u_join (
    .a(hs_gated),
    .b(hr_gated),
    .y(lane_clock)
  );

endmodule
