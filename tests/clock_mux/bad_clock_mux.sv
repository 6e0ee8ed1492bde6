// Test-only lane clock with a plain combinational select, used to show that the pulse monitor fails.
module lsa_lane_clock (
  input  logic clk_hs,
  input  logic clk_hr,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_sensor_n,
  input  logic clk_sel,
  output logic lane_clock
);

  assign lane_clock = test_mode ? scan_clk : (clk_sel ? clk_hr : clk_hs);

endmodule
