// Register behind its own clock gate, for values that load rarely.
module lsa_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clock;

  // The gate also opens during reset, so the synchronous reset takes effect.
  lsa_clock_gate u_gate (
    .clk        (clock),
    .enable     (load || !rst_n),
    .test_enable(scan_en),
    .gclk       (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
