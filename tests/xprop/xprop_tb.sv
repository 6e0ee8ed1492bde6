`timescale 1ns/1fs

module xprop_tb;

  localparam real RESET_START = 1.0;
  localparam real CORE_RESET_MIN = 20.0;
  localparam real SENSOR_RESET_MIN = 20.0;
  localparam real APB_RESET_MIN = 40.0;

  // RUN OPTIONS
  int unsigned seed;
  int          cycles;
  string       skip_reset;

  logic [63:0] random_state;

  function automatic real uniform();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return real'(random_state >> 11) / (2.0 ** 53);
  endfunction

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_hs = 1'b0;
  logic clk_hr = 1'b0;
  logic pclk = 1'b0;
  logic scan_clk = 1'b0;

  real  phase [0:4];
  event clocks_chosen;

  initial begin
    @(clocks_chosen);
    #(phase[0]);
    forever begin
      clk_core = ~clk_core;
      #0.5;
    end
  end

  initial begin
    @(clocks_chosen);
    #(phase[1]);
    forever begin
      clk_hs = ~clk_hs;
      #0.5;
    end
  end

  initial begin
    @(clocks_chosen);
    #(phase[2]);
    forever begin
      clk_hr = ~clk_hr;
      #0.8;
    end
  end

  initial begin
    @(clocks_chosen);
    #(phase[3]);
    forever begin
      pclk = ~pclk;
      #5.0;
    end
  end

  initial begin
    @(clocks_chosen);
    #(phase[4]);
    forever begin
      scan_clk = ~scan_clk;
      #5.0;
    end
  end

  // DUT
  logic        rst_core_n = 1'b1;
  logic        rst_sensor_n = 1'b1;
  logic        rst_apb_n = 1'b1;
  logic [63:0] out_data;
  logic        out_valid;
  logic        out_last;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  wire  [17:0] scan_out;       // a net: a netlist drives each bit from its own cell

  lsa dut (
    .clk_core     (clk_core),
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .pclk         (pclk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_sensor_n (rst_sensor_n),
    .rst_apb_n    (rst_apb_n),
    .sensor0_data (48'h0),
    .sensor0_valid(1'b0),
    .sensor0_sol  (1'b0),
    .sensor1_data (48'h0),
    .sensor1_valid(1'b0),
    .sensor1_sol  (1'b0),
    .sensor2_data (48'h0),
    .sensor2_valid(1'b0),
    .sensor2_sol  (1'b0),
    .sensor3_data (48'h0),
    .sensor3_valid(1'b0),
    .sensor3_sol  (1'b0),
    .sensor4_data (48'h0),
    .sensor4_valid(1'b0),
    .sensor4_sol  (1'b0),
    .sensor5_data (48'h0),
    .sensor5_valid(1'b0),
    .sensor5_sol  (1'b0),
    .sensor6_data (48'h0),
    .sensor6_valid(1'b0),
    .sensor6_sol  (1'b0),
    .sensor7_data (48'h0),
    .sensor7_valid(1'b0),
    .sensor7_sol  (1'b0),
    .pos_value    (32'h0),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_last     (out_last),
    .out_ready    (1'b0),
    .apb_paddr    (16'h0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (18'h0),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUT CHECK
  logic checking = 1'b0;
  int   samples = 0;
  int   bad_samples = 0;
  int   reported = 0;
  int   unknown_count [6];  // out_valid, out_last, apb_pready, apb_pslverr, apb_irq, scan_out

  function automatic logic known(input logic [63:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Outputs are sampled in the middle of the core cycle, away from the edges of every clock
  // that runs at the core rate.
  always @(negedge clk_core) begin
    logic       good;
    logic [5:0] outputs_known;
    if (checking) begin
      samples++;
      outputs_known = {known(scan_out, 18), known(apb_irq, 1), known(apb_pslverr, 1),
                       known(apb_pready, 1), known(out_last, 1), known(out_valid, 1)};
      for (int i = 0; i < 6; i++) begin
        if (!outputs_known[i]) begin
          unknown_count[i]++;
        end
      end
      good = &outputs_known;
      if (!good) begin
        bad_samples++;
        if (reported < 10) begin
          reported++;
          $display("XPROP ERROR at %0.3f ns: out_valid %b out_last %b apb_pready %b apb_pslverr %b apb_irq %b scan_out %b",
                   $realtime, out_valid, out_last, apb_pready, apb_pslverr, apb_irq, scan_out);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 400;
    end
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end
    random_state = {32'h2545f491, seed} ^ 64'h9e3779b97f4a7c15;
    repeat (16) begin
      void'(uniform());
    end
    phase[0] = 0.5 * uniform();
    phase[1] = 0.5 * uniform();
    phase[2] = 0.8 * uniform();
    phase[3] = 5.0 * uniform();
    phase[4] = 5.0 * uniform();
    $display("xprop: seed %0d, clock phases core %0.3f hs %0.3f hr %0.3f pclk %0.3f ns, reset left out: %s",
             seed, phase[0], phase[1], phase[2], phase[3], skip_reset);
    -> clocks_chosen;

    // RESETS AT THEIR MINIMUM LENGTH
    #(RESET_START);
    if (skip_reset != "core") begin
      rst_core_n = 1'b0;
    end
    if (skip_reset != "sensor") begin
      rst_sensor_n = 1'b0;
    end
    if (skip_reset != "apb") begin
      rst_apb_n = 1'b0;
    end
    fork
      begin
        #(CORE_RESET_MIN);
        rst_core_n = 1'b1;
      end
      begin
        #(SENSOR_RESET_MIN);
        rst_sensor_n = 1'b1;
      end
      begin
        #(APB_RESET_MIN);
        rst_apb_n = 1'b1;
      end
    join

    // CHECK WINDOW
    @(posedge clk_core);
    checking = 1'b1;
    repeat (cycles) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    checking = 1'b0;

    $display("XPROP %s: seed %0d, %0d samples over %0d clk_core cycles after the last reset release, %0d with an unknown control output",
             bad_samples == 0 && samples > 0 ? "PASS" : "FAIL", seed, samples, cycles, bad_samples);
    if (samples > 0) begin
      $display("XPROP unknown samples by output: out_valid %0d out_last %0d apb_pready %0d apb_pslverr %0d apb_irq %0d scan_out %0d",
               unknown_count[0], unknown_count[1], unknown_count[2], unknown_count[3], unknown_count[4],
               unknown_count[5]);
    end
    if (bad_samples != 0 || samples == 0) begin
      $fatal(1, "xprop: unknown control outputs");
    end
    $finish;
  end

endmodule
