// Two-flop synchronizer for a level that crosses into the clk domain.
module lsa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_meta;
  logic [WIDTH-1:0] stage2;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    stage1_meta <= d;
    stage2 <= stage1_meta;
  end

  assign q = stage2;

endmodule
