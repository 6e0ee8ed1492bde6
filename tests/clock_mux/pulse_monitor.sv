`timescale 1fs/1fs

// Times are integer femtoseconds, which keeps the edge check cheap on eight lane clocks.
module pulse_monitor #(
  parameter string NAME = "lane clock",
  parameter longint LIMIT = 450_000,
  parameter longint HS_PERIOD = 1_000_000,
  parameter longint HR_PERIOD = 1_600_000
) (
  input logic clock,
  input logic armed,
  input logic window,                // longest low pulse is kept while high
  input logic stop_on_error
);

  localparam longint HS_LOW = HS_PERIOD * 9 / 10;
  localparam longint HS_HIGH = HS_PERIOD * 11 / 10;
  localparam longint HR_LOW = HR_PERIOD * 9 / 10;
  localparam longint HR_HIGH = HR_PERIOD * 11 / 10;

  longint last_edge = 0;
  longint last_rise = 0;
  logic   reference_valid = 1'b0;
  logic   rise_valid = 1'b0;
  longint width;
  longint period;

  int     short_pulses = 0;
  int     unknown_values = 0;
  longint min_high = 64'sd1 << 60;
  longint min_low = 64'sd1 << 60;
  int     rate_class = -1;           // 0 HS, 1 HR, -1 neither yet
  int     switches = 0;
  longint window_max_low = 0;

  // Rearming drops the reference edge, so a stopped clock is not measured as one long pulse.
  always @(posedge armed) begin
    reference_valid = 1'b0;
    rise_valid = 1'b0;
  end

  always @(posedge window) begin
    window_max_low = 0;
  end

  // EDGE CHECK
  always @(clock) begin
    if (armed) begin
      if (clock === 1'b1 || clock === 1'b0) begin
        if (reference_valid) begin
          width = $time - last_edge;
          if (clock) begin
            if (width < min_low) begin
              min_low = width;
            end
            if (window && width > window_max_low) begin
              window_max_low = width;
            end
          end else if (width < min_high) begin
            min_high = width;
          end
          if (width < LIMIT) begin
            short_pulses++;
            if (clock) begin
              $display("MONITOR ERROR: short low pulse of %0.1f ps on %s ending at %0.3f ns",
                       width / 1000.0, NAME, $time / 1.0e6);
            end else begin
              $display("MONITOR ERROR: short high pulse of %0.1f ps on %s ending at %0.3f ns",
                       width / 1000.0, NAME, $time / 1.0e6);
            end
            if (stop_on_error) begin
              $fatal(1, "MONITOR ERROR: stopping at the first short pulse");
            end
          end
        end
        last_edge = $time;
        reference_valid = 1'b1;

        // RATE TRACKING
        if (clock) begin
          if (rise_valid) begin
            period = $time - last_rise;
            if (period > HS_LOW && period < HS_HIGH) begin
              switches += rate_class == 1;
              rate_class = 0;
            end else if (period > HR_LOW && period < HR_HIGH) begin
              switches += rate_class == 0;
              rate_class = 1;
            end
          end
          last_rise = $time;
          rise_valid = 1'b1;
        end
      end else begin
        unknown_values++;
        reference_valid = 1'b0;
        rise_valid = 1'b0;
        $display("MONITOR ERROR: %s is %b at %0.3f ns", NAME, clock, $time / 1.0e6);
        if (stop_on_error) begin
          $fatal(1, "MONITOR ERROR: stopping at the first unknown lane clock value");
        end
      end
    end
  end

endmodule
