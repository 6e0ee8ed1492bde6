// Clock OR gate from the kit cell.
module lsa_clock_or (
  input  logic a,
  input  logic b,
  output logic y
);

  OR2x2_ASAP7_75t_R u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
