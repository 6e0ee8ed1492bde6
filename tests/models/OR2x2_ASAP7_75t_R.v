// Behavioural model of the kit OR gate for Icarus runs.
module OR2x2_ASAP7_75t_R (
  input  A,
  input  B,
  output Y
);

  assign Y = A | B;

endmodule
