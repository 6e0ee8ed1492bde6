// Reset synchronizer with asynchronous assertion and release after three clock edges.
module lsa_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_meta;
  logic stage2;
  logic stage3;

  // RELEASE CHAIN
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_meta <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage1_meta <= 1'b1;
      stage2 <= stage1_meta;
      stage3 <= stage2;
    end
  end

  // Scan drives the reset straight from the port, so the chain is bypassed in test.
  assign rst_n = test_mode ? arst_n : stage3;

endmodule
