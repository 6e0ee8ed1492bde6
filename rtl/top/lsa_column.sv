// Spine logic above one lane column: weights, two-lane sum, chain stage and cfg hop.
module lsa_column #(
  parameter int COLUMN  = 0,
  parameter int REGIONS = 16
) (
  input  logic             clock,
  input  logic             rst_n,
  input  logic             scan_en,

  // ACTIVE BANK SPINE
  input  logic             bank_in,           // from the east
  output logic             bank_out,          // to the west, this column's copy

  // LINE START
  input  logic             launch,            // start this column's lanes next cycle
  input  logic [1:0]       lane_mask,         // lanes of this column in the line
  output logic [1:0]       rd_start,
  output logic             missing,           // an expected word did not arrive

  // REGION CODE SPINE
  input  logic [7:0]       code_in,           // from the east
  output logic [7:0]       code_out,          // to the west
  output logic [1:0][11:0] rd_weight,

  // SUM CHAIN
  input  logic [1:0][79:0] rd_data,
  input  logic [1:0]       rd_valid,
  input  logic [87:0]      partial_in,        // from the west
  output logic [87:0]      partial_out,       // to the east

  // CFG BUS HOP
  input  logic             bus_start_in,
  input  logic             bus_region_in,
  input  logic [2:0]       bus_target_in,
  input  logic             bus_write_in,
  input  logic [9:0]       bus_addr_in,
  input  logic [31:0]      bus_wdata_in,
  output logic             bus_start_out,
  output logic             bus_region_out,
  output logic [2:0]       bus_target_out,
  output logic             bus_write_out,
  output logic [9:0]       bus_addr_out,
  output logic [31:0]      bus_wdata_out,
  input  logic             return_ack_in,
  input  logic             return_err_in,
  input  logic [31:0]      return_rdata_in,
  output logic             return_ack_out,
  output logic             return_err_out,
  output logic [31:0]      return_rdata_out,

  // LANE CFG PORTS
  output logic [1:0]       cfg_req,
  output logic             cfg_write,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [1:0]       cfg_ack,
  input  logic [1:0]       cfg_err,
  input  logic [1:0][31:0] cfg_rdata
);

  // Columns 2 and 3 start one and two cycles after columns 0 and 1, while the
  // code reaches column j after 4 - j hops, so each column delays its code by
  // j plus its start offset to present word k's weight in its cycle k+2.
  localparam int START_OFFSET = (COLUMN > 0) ? COLUMN - 1 : 0;
  localparam int CODE_DELAY = COLUMN + START_OFFSET;
  localparam logic [6:0] WINDOW_FIRST = 7'd4;   // rd_data of word 0
  localparam logic [6:0] WINDOW_LAST = 7'd67;   // rd_data of word 63
  localparam logic [6:0] CHAIN_LAST = 7'd68;    // chain register of word 63

  logic                  started;
  logic [1:0]            mask_q;
  logic [6:0]            count_q;             // cycles since rd_start, 0 when idle
  logic                  expect_window;
  logic                  chain_enable;
  logic                  chain_clock;
  logic [7:0]            line_code;
  logic [1:0][11:0]      weight;
  logic [11:0]           shadow_weight;
  logic [1:0][79:0]      lane_word;
  logic [3:0][20:0]      pair_sum;
  logic                  hop_clock;
  logic                  column_hit;
  logic                  lane_hit;
  logic                  region_hit;
  logic [31:0]           region_rdata;

  // LINE START
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      started <= 1'b0;
      rd_start <= 2'b00;
    end else begin
      started <= launch;
      rd_start <= launch ? lane_mask : 2'b00;
    end
  end

  always_ff @(posedge clock) begin
    if (launch) begin
      mask_q <= lane_mask;
    end
  end

  // READ WINDOW
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      count_q <= 7'd0;
    end else if (started) begin
      count_q <= 7'd1;
    end else if (count_q == CHAIN_LAST) begin
      count_q <= 7'd0;
    end else if (count_q != 7'd0) begin
      count_q <= count_q + 7'd1;
    end
  end

  assign expect_window = (count_q >= WINDOW_FIRST) && (count_q <= WINDOW_LAST);
  assign chain_enable = (count_q >= WINDOW_FIRST) && (count_q <= CHAIN_LAST);

  // MISSING WORDS
  always_ff @(posedge clock) begin
    if (!rst_n || started) begin
      missing <= 1'b0;
    end else if (expect_window && ((mask_q & ~rd_valid) != 2'b00)) begin
      missing <= 1'b1;
    end
  end

  // ACTIVE BANK SPINE
  // One register per column keeps the hub's bank register from reaching across
  // the die in one cycle. The copies form a chain, because synthesis merges
  // registers that load the same signal. Column j follows a swap 4 - j cycles
  // late, but a region access decoded after the swap reaches it two cycles
  // after its copy, and a new line's first weight ten cycles after.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bank_out <= 1'b0;
    end else begin
      bank_out <= bank_in;
    end
  end

  // REGION CODE SPINE
  always_ff @(posedge clock) begin
    code_out <= code_in;
  end

  if (CODE_DELAY == 0) begin : gen_code_direct
    assign line_code = code_out;
  end else begin : gen_code_delay
    logic [7:0] delay_q [CODE_DELAY];

    always_ff @(posedge clock) begin
      delay_q[0] <= code_out;
      for (int i = 1; i < CODE_DELAY; i++) begin
        delay_q[i] <= delay_q[i-1];
      end
    end

    assign line_code = delay_q[CODE_DELAY-1];
  end

  // WEIGHTS
  lsa_region_slice #(
    .REGIONS(REGIONS)
  ) u_regions (
    .clock        (clock),
    .scan_en      (scan_en),
    .bank         (bank_out),
    .line_code    (line_code),
    .access_region(bus_addr_out[4:0]),
    .access_side  (bus_target_out[0]),
    .write        (region_hit && bus_write_out),
    .write_data   (bus_wdata_out[11:0]),
    .weight       (weight),
    .shadow_weight(shadow_weight)
  );

  always_ff @(posedge clock) begin
    rd_weight <= weight;
  end

  // COLUMN SUM
  // Words of lanes outside the line, and words that did not arrive, count as zero.
  for (genvar i = 0; i < 2; i++) begin : gen_lane_word
    assign lane_word[i] = rd_data[i] & {80{rd_valid[i] && mask_q[i]}};
  end

  for (genvar p = 0; p < 4; p++) begin : gen_pair_sum
    assign pair_sum[p] = {1'b0, lane_word[0][20*p+19:20*p]} + {1'b0, lane_word[1][20*p+19:20*p]};
  end

  // CHAIN STAGE
  // The chain registers load only while this column's line words pass.
  lsa_clock_gate u_gate_chain (
    .clk        (clock),
    .enable     (chain_enable),
    .test_enable(scan_en),
    .gclk       (chain_clock)
  );

  if (COLUMN == 0) begin : gen_chain_first
    logic [87:0] partial_q;

    // The west end takes the rounding constant in on partial_in.
    always_ff @(posedge chain_clock) begin
      for (int p = 0; p < 4; p++) begin
        partial_q[22*p +: 22] <= {1'b0, pair_sum[p]} + partial_in[22*p +: 22];
      end
    end

    assign partial_out = partial_q;
  end else if (COLUMN < 3) begin : gen_chain_middle
    logic [3:0][20:0] column_q;
    logic [87:0]      partial_q;

    always_ff @(posedge chain_clock) begin
      column_q <= pair_sum;
      for (int p = 0; p < 4; p++) begin
        partial_q[22*p +: 22] <= partial_in[22*p +: 22] + {1'b0, column_q[p]};
      end
    end

    assign partial_out = partial_q;
  end else begin : gen_chain_last
    logic [3:0][20:0] column_q;
    logic [21:0]      total [4];
    logic [63:0]      pixel_q;

    // ROUND AND SATURATE
    // The total already holds the +4 of the rounding, so a shift by 3 and a
    // clamp to 16 bits give min(65535, (S + 4) >> 3).
    for (genvar p = 0; p < 4; p++) begin : gen_total
      assign total[p] = partial_in[22*p +: 22] + {1'b0, column_q[p]};
    end

    always_ff @(posedge chain_clock) begin
      column_q <= pair_sum;
      for (int p = 0; p < 4; p++) begin
        pixel_q[16*p +: 16] <= (total[p][21:19] != 3'd0) ? 16'hFFFF : total[p][18:3];
      end
    end

    assign partial_out = {24'd0, pixel_q};
  end

  // CFG BUS HOP
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bus_start_out <= 1'b0;
    end else begin
      bus_start_out <= bus_start_in;
    end
  end

  lsa_clock_gate u_gate_hop (
    .clk        (clock),
    .enable     (bus_start_in),
    .test_enable(scan_en),
    .gclk       (hop_clock)
  );

  always_ff @(posedge hop_clock) begin
    bus_region_out <= bus_region_in;
    bus_target_out <= bus_target_in;
    bus_write_out <= bus_write_in;
    bus_addr_out <= bus_addr_in;
    bus_wdata_out <= bus_wdata_in;
  end

  assign column_hit = bus_start_out && (bus_target_out[2:1] == 2'(COLUMN));
  assign lane_hit = column_hit && !bus_region_out;
  assign region_hit = column_hit && bus_region_out;

  // LANE REQUESTS
  // The held hop registers are the shared cfg bus, stable until the next
  // transfer, which starts only after this one has returned.
  for (genvar i = 0; i < 2; i++) begin : gen_request
    always_ff @(posedge clock) begin
      if (!rst_n) begin
        cfg_req[i] <= 1'b0;
      end else begin
        cfg_req[i] <= (cfg_req[i] && !cfg_ack[i]) || (lane_hit && (bus_target_out[0] == 1'(i)));
      end
    end
  end

  assign cfg_write = bus_write_out;
  assign cfg_addr = bus_addr_out;
  assign cfg_wdata = bus_wdata_out;

  // RETURN CHAIN
  assign region_rdata = (region_hit && !bus_write_out) ? {20'd0, shadow_weight} : 32'd0;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      return_ack_out <= 1'b0;
      return_err_out <= 1'b0;
    end else begin
      return_ack_out <= return_ack_in || (cfg_ack != 2'b00) || region_hit;
      return_err_out <= return_err_in || ((cfg_ack & cfg_err) != 2'b00);
    end
  end

  always_ff @(posedge clock) begin
    return_rdata_out <= return_rdata_in | cfg_rdata[0] | cfg_rdata[1] | region_rdata;
  end

endmodule
