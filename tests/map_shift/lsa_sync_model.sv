// Two-flop synchronizer whose first stage takes each new bit one edge late at random.
module lsa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1_meta;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] late;
  integer           seed;

  // SEED
  // Each instance draws its own sequence, so the lane enable and MAP_SHIFT synchronizers do
  // not resolve in step.
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    seed = seed * 7919 + WIDTH;
    late = '0;
  end

  // RESOLUTION
  // A bit whose input differs from its first stage is either taken at this edge or held for
  // one edge and taken at the next, the choice made once per change.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] === stage1_meta[i]) begin
        late[i] <= 1'b0;
      end else if (late[i]) begin
        stage1_meta[i] <= d[i];
        late[i] <= 1'b0;
      end else if (($random(seed) & 1) != 0) begin
        late[i] <= 1'b1;
      end else begin
        stage1_meta[i] <= d[i];
      end
    end
    stage2 <= stage1_meta;
  end

  assign q = stage2;

endmodule
