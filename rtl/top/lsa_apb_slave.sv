// APB3 slave on pclk: local registers, the request handshake into clk_core and the interrupt.
module lsa_apb_slave #(
  parameter int REGIONS = 16
) (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        core_rst_n,             // rst_core_n seen on pclk
  input  logic        scan_en,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] apb_paddr,              // byte address bits [1:0] are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // LOCAL REGISTERS
  output logic [7:0]  lane_en,
  output logic        rate,
  output logic [4:0]  map_shift,

  // REQUEST TO CLK_CORE
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        answer,                 // level, crosses here
  input  logic        answer_error,           // held while answer is high
  input  logic [31:0] answer_data,
  input  logic [4:0]  irq_flags               // clk_core flags, cross here
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ISSUE,
    WAIT,
    RESPOND
  } apb_state_t;

  localparam logic [13:0] WORD_ID = 14'h0000;
  localparam logic [13:0] WORD_LANE_EN = 14'h0001;
  localparam logic [13:0] WORD_RATE = 14'h0002;
  localparam logic [13:0] WORD_MAP_SHIFT = 14'h0003;
  localparam logic [13:0] WORD_IRQ_EN = 14'h0004;
  localparam logic [13:0] WORD_STATUS = 14'h0005;
  localparam logic [13:0] WORD_SWAP = 14'h0006;
  localparam logic [31:0] ID_VALUE = {8'h4C, 8'h53, 8'(REGIONS), 8'h01};
  localparam logic [1:0] HOLD_LAST = 2'd3;      // reset synchronizer depth on pclk

  apb_state_t  state_q;
  logic [13:0] word;
  logic        start;
  logic [1:0]  hold_q;
  logic        is_local;
  logic        is_map;
  logic        is_region;
  logic        is_lane;
  logic        is_core;
  logic [31:0] local_data;
  logic [3:0]  write_select_q;                // IRQ_EN, MAP_SHIFT, RATE, LANE_EN
  logic [3:0]  write_local;
  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic        request_clock;
  logic        answer_seen;
  logic [4:0]  flags_seen;
  logic [4:0]  irq_en;
  logic        irq_q;

  // DECODE
  assign word = apb_paddr[15:2];
  // A transfer normally starts in its setup phase. Right after rst_apb_n the
  // setup phase can fall inside the synchronizer delay, and the transfer is
  // then taken up in its access phase, with wait states.
  assign start = (state_q == IDLE) && apb_psel;
  assign is_local = word <= WORD_IRQ_EN;
  assign is_map = apb_paddr[15:11] == 5'b00010;
  assign is_region = (apb_paddr[15:12] == 4'h2) && (32'(apb_paddr[11:5]) < REGIONS);
  assign is_lane = apb_paddr[15];
  assign is_core = (word == WORD_STATUS) || (word == WORD_SWAP) || is_map || is_region || is_lane;

  always_comb begin
    case (word)
      WORD_ID: local_data = ID_VALUE;
      WORD_LANE_EN: local_data = {24'd0, lane_en};
      WORD_RATE: local_data = {31'd0, rate};
      WORD_MAP_SHIFT: local_data = {27'd0, map_shift};
      WORD_IRQ_EN: local_data = {27'd0, irq_en};
      default: local_data = 32'd0;
    endcase
  end

  // HANDSHAKE
  lsa_sync u_answer_sync (
    .clk(clock),
    .d  (answer),
    .q  (answer_seen)
  );

  lsa_clock_gate u_gate_request (
    .clk        (clock),
    .enable     (start && is_core),
    .test_enable(scan_en),
    .gclk       (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[15:2];
    request_data <= apb_pwdata;
  end

  // TRANSFER
  // Local and unmapped addresses answer in the first access cycle. A clk_core
  // address waits while rst_core_n is seen asserted on pclk, for as long as
  // the synchronizer takes to show a release, so an access right after the
  // reset is served. Past that it is refused. A request under way is
  // abandoned with an error when clk_core enters reset.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state_q <= IDLE;
      hold_q <= 2'd0;
      request <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      read_data_q <= 32'd0;
      write_select_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start && is_core) begin
            hold_q <= 2'd0;
            if (!core_rst_n) begin
              state_q <= HOLD;
            end else if (answer_seen) begin
              state_q <= ISSUE;
            end else begin
              state_q <= WAIT;
              request <= 1'b1;
            end
          end else if (start) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= !is_local;
            read_data_q <= (is_local && !apb_pwrite) ? local_data : 32'd0;
            write_select_q <= (is_local && apb_pwrite)
                              ? {word == WORD_IRQ_EN, word == WORD_MAP_SHIFT, word == WORD_RATE, word == WORD_LANE_EN}
                              : 4'd0;
          end
        end
        HOLD: begin
          if (core_rst_n) begin
            state_q <= ISSUE;
          end else if (hold_q == HOLD_LAST) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            read_data_q <= 32'd0;
          end else begin
            hold_q <= hold_q + 2'd1;
          end
        end
        ISSUE: begin
          if (!core_rst_n) begin
            state_q <= RESPOND;
            ready_q <= 1'b1;
            error_q <= 1'b1;
            read_data_q <= 32'd0;
          end else if (!answer_seen) begin
            state_q <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (!core_rst_n || answer_seen) begin
            state_q <= RESPOND;
            request <= 1'b0;
            ready_q <= 1'b1;
            error_q <= !core_rst_n || answer_error;
            read_data_q <= (!core_rst_n || answer_error || request_write) ? 32'd0 : answer_data;
          end
        end
        RESPOND: begin
          state_q <= IDLE;
          ready_q <= 1'b0;
          write_select_q <= 4'd0;
        end
        default: begin
          state_q <= IDLE;
          request <= 1'b0;
          ready_q <= 1'b0;
        end
      endcase
    end
  end

  // Reset clears the APB outputs at once, before the first clock edge.
  assign apb_prdata = read_data_q;
  assign apb_pready = ready_q && rst_n;
  assign apb_pslverr = ready_q && error_q && rst_n;

  // LOCAL REGISTERS
  // Written in the access cycle. Each register has its own gate, opened for
  // its write and during reset.
  assign write_local = (state_q == RESPOND && apb_psel && apb_penable) ? write_select_q : 4'd0;

  lsa_gated_register #(
    .WIDTH(8)
  ) u_lane_en (
    .clock  (clock),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_local[0]),
    .d      (apb_pwdata[7:0]),
    .q      (lane_en)
  );

  lsa_gated_register #(
    .WIDTH(1)
  ) u_rate (
    .clock  (clock),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_local[1]),
    .d      (apb_pwdata[0]),
    .q      (rate)
  );

  lsa_gated_register #(
    .WIDTH(5)
  ) u_map_shift (
    .clock  (clock),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_local[2]),
    .d      (apb_pwdata[4:0]),
    .q      (map_shift)
  );

  lsa_gated_register #(
    .WIDTH(5)
  ) u_irq_en (
    .clock  (clock),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (write_local[3]),
    .d      (apb_pwdata[4:0]),
    .q      (irq_en)
  );

  // INTERRUPT
  // No clk_core flag is shown while clk_core is in reset.
  lsa_sync #(.WIDTH(5)) u_flag_sync (
    .clk(clock),
    .d  (irq_flags),
    .q  (flags_seen)
  );

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= core_rst_n && ((flags_seen & irq_en) != 5'd0);
    end
  end

  assign apb_irq = irq_q && rst_n && core_rst_n;

endmodule
