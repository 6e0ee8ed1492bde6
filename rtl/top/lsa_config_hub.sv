// Configuration hub on clk_core: status, swap, recipe banks and the lane cfg bus.
module lsa_config_hub (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

  // REQUEST FROM PCLK
  input  logic        request,                // level, crosses here
  input  logic        request_write,          // held while request is high
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic        answer,                 // level, until request falls
  output logic        answer_error,           // held while answer is high
  output logic [31:0] answer_data,

  // STATUS
  input  logic [7:0]  stat_framing,
  input  logic [7:0]  stat_overflow,
  input  logic        event_align,
  input  logic        event_drop,
  input  logic        event_damaged,
  output logic [4:0]  irq_flags,

  // RECIPE BANKS
  input  logic        line_busy,
  output logic        bank,                   // active bank
  input  logic        line_map_read,
  input  logic [7:0]  line_map_address,
  output logic [63:0] line_map_data,
  output logic        map0_enable,
  output logic        map0_write,
  output logic [7:0]  map0_address,
  input  logic [63:0] map0_read_data,
  output logic        map1_enable,
  output logic        map1_write,
  output logic [7:0]  map1_address,
  input  logic [63:0] map1_read_data,
  output logic [63:0] map_write_data,

  // CFG BUS
  output logic        bus_start,
  output logic        bus_region,
  output logic [2:0]  bus_target,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        return_ack,
  input  logic        return_err,
  input  logic [31:0] return_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MAP_DATA,
    BUS_WAIT,
    ANSWER
  } hub_state_t;

  hub_state_t  state_q;
  logic        request_seen;
  logic        start;
  logic        access_clock;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic        is_status;
  logic        is_swap;
  logic        is_map;
  logic        is_region;
  logic        is_lane;
  logic        refuse;
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic        answer_clock;
  logic        swap_pending;
  logic        swap_now;
  logic [2:0]  flags_q;                       // damaged, drop, alignment
  logic [2:0]  flags_clear;
  logic        framing_any_q;
  logic        overflow_any_q;
  logic        shadow_enable;
  logic        shadow_write;
  logic [63:0] shadow_read_data;

  // HANDSHAKE
  lsa_sync u_request_sync (
    .clk(clock),
    .d  (request),
    .q  (request_seen)
  );

  assign start = (state_q == IDLE) && request_seen;

  // The request stays stable until answer is seen on pclk, so it is captured once.
  lsa_clock_gate u_gate_access (
    .clk        (clock),
    .enable     (start),
    .test_enable(scan_en),
    .gclk       (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // DECODE
  // The APB slave forwards only mapped addresses.
  assign is_status = access_address == 14'h0005;
  assign is_swap = access_address == 14'h0006;
  assign is_map = access_address[15:11] == 5'b00010;
  assign is_region = access_address[15:12] == 4'h2;
  assign is_lane = access_address[15];
  assign refuse = access_write && swap_pending && (is_map || is_region);

  // ACCESS SEQUENCE
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      state_q <= IDLE;
      answer <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (refuse || is_status || is_swap) begin
            state_q <= ANSWER;
            answer <= 1'b1;
          end else if (is_map) begin
            state_q <= MAP_DATA;
          end else begin
            state_q <= BUS_WAIT;
          end
        end
        MAP_DATA: begin
          state_q <= ANSWER;
          answer <= 1'b1;
        end
        BUS_WAIT: begin
          if (return_ack) begin
            state_q <= ANSWER;
            answer <= 1'b1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            state_q <= IDLE;
            answer <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
          answer <= 1'b0;
        end
      endcase
    end
  end

  // ANSWER
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = 32'd0;
    case (state_q)
      DECODE: begin
        complete = refuse || is_status || is_swap;
        complete_error = refuse;
        if (is_status && !access_write) begin
          complete_data = {7'd0, swap_pending, stat_overflow, stat_framing, 5'd0, flags_q};
        end else if (is_swap && !access_write) begin
          complete_data = {31'd0, swap_pending};
        end
      end
      MAP_DATA: begin
        complete = 1'b1;
        if (!access_write) begin
          complete_data = access_address[2] ? shadow_read_data[63:32] : shadow_read_data[31:0];
        end
      end
      BUS_WAIT: begin
        complete = return_ack;
        complete_error = return_err;
        complete_data = return_err ? 32'd0 : return_rdata;
      end
      default: begin
        complete = 1'b0;
      end
    endcase
  end

  lsa_clock_gate u_gate_answer (
    .clk        (clock),
    .enable     (complete),
    .test_enable(scan_en),
    .gclk       (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_error <= complete_error;
    answer_data <= complete_data;
  end

  // STATUS FLAGS
  // A flag event in the cycle of a write-1-to-clear keeps the flag set.
  assign flags_clear = (state_q == DECODE && is_status && access_write) ? access_data[2:0] : 3'd0;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      flags_q <= 3'd0;
      framing_any_q <= 1'b0;
      overflow_any_q <= 1'b0;
    end else begin
      flags_q <= (flags_q & ~flags_clear) | {event_damaged, event_drop, event_align};
      framing_any_q <= stat_framing != 8'd0;
      overflow_any_q <= stat_overflow != 8'd0;
    end
  end

  assign irq_flags = {overflow_any_q, framing_any_q, flags_q};

  // BANK SWAP
  // The swap also waits for the hub to be between accesses, so a shadow read
  // never changes bank under way.
  assign swap_now = swap_pending && !line_busy && ((state_q == IDLE && !request_seen) || state_q == ANSWER);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      bank <= 1'b0;
    end else if (swap_now) begin
      swap_pending <= 1'b0;
      bank <= !bank;
    end else if (state_q == DECODE && is_swap && access_write && access_data[0]) begin
      swap_pending <= 1'b1;
    end
  end

  // MAP PORTS
  // A map half-word write reads the shadow entry and writes it back merged.
  assign shadow_enable = (state_q == DECODE && is_map && !refuse) || (state_q == MAP_DATA && access_write);
  assign shadow_write = (state_q == MAP_DATA) && access_write;
  assign shadow_read_data = bank ? map0_read_data : map1_read_data;
  assign map_write_data = access_address[2] ? {access_data, shadow_read_data[31:0]} : {shadow_read_data[63:32], access_data};

  assign map0_enable = bank ? shadow_enable : line_map_read;
  assign map0_write = bank && shadow_write;
  assign map0_address = bank ? access_address[10:3] : line_map_address;
  assign map1_enable = bank ? line_map_read : shadow_enable;
  assign map1_write = !bank && shadow_write;
  assign map1_address = bank ? line_map_address : access_address[10:3];
  assign line_map_data = bank ? map1_read_data : map0_read_data;

  // CFG BUS
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      bus_start <= 1'b0;
    end else begin
      bus_start <= (state_q == DECODE) && (is_lane || (is_region && !refuse));
    end
  end

  assign bus_region = is_region;
  assign bus_target = is_lane ? access_address[14:12] : access_address[4:2];
  assign bus_write = access_write;
  assign bus_addr = is_lane ? access_address[11:2] : {5'd0, access_address[9:5]};
  assign bus_wdata = access_data;

endmodule
