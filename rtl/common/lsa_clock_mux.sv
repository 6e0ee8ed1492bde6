// Static clock multiplexer from kit cells, selecting clk1 when select is high.
module lsa_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_invert (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
