// Output buffer control: two line slots with headers and the two-entry output register.
module lsa_output (
  input  logic        clock,
  input  logic        rst_n,
  input  logic        scan_en,

  // LINE CONTROLLER
  input  logic        claim,                  // take the next slot for a line
  input  logic [54:0] header,
  input  logic        write_go,               // word 0 arrives next cycle
  output logic        slot_free,
  output logic        output_clear,           // nothing queued but the newest line

  // BUFFER
  input  logic [63:0] line_word,              // east end of the chain
  output logic        buffer_write,
  output logic [6:0]  buffer_write_address,
  output logic [63:0] buffer_write_data,
  output logic        buffer_read,
  output logic [6:0]  buffer_read_address,
  input  logic [63:0] buffer_read_data,

  // STREAM
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic        out_header              // the port holds a header beat
);

  logic [1:0]  claimed_q;
  logic [1:0]  complete_q;
  logic        claim_slot_q;                  // next slot to claim
  logic [54:0] header_q [2];
  logic        write_active_q;
  logic        write_slot_q;
  logic [5:0]  write_count_q;
  logic        write_done;
  logic        send_slot_q;                   // slot being sent
  logic        send_data_q;                   // header sent, data beats next
  logic [5:0]  send_count_q;
  logic        writing_send_slot;
  logic        beat_ready;
  logic        room;
  logic        issue;
  logic        release_slot;
  logic        in_valid_q;
  logic        in_header_q;
  logic        in_last_q;
  logic        in_slot_q;
  logic [63:0] in_data;
  logic        pop;
  logic        head_load;
  logic        head_valid_q;
  logic        head_header_q;
  logic        head_last_q;
  logic [63:0] head_data_q;
  logic        skid_valid_q;
  logic        skid_header_q;
  logic        skid_last_q;
  logic [63:0] skid_data_q;

  // SLOT HEADERS
  for (genvar s = 0; s < 2; s++) begin : gen_header
    logic        header_clock;
    logic [54:0] header_slot_q;

    lsa_clock_gate u_gate_header (
      .clk        (clock),
      .enable     (claim && (claim_slot_q == 1'(s))),
      .test_enable(scan_en),
      .gclk       (header_clock)
    );

    always_ff @(posedge header_clock) begin
      header_slot_q <= header;
    end

    assign header_q[s] = header_slot_q;
  end

  // SLOT STATE
  // Slots are claimed and sent in turn. A slot is released when the read of
  // its last word is issued, since the beat then needs no buffer space.
  assign slot_free = !claimed_q[claim_slot_q];
  assign write_done = write_active_q && (write_count_q == 6'd63);
  assign release_slot = issue && send_data_q && (send_count_q == 6'd63);

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      claimed_q <= 2'b00;
      complete_q <= 2'b00;
      claim_slot_q <= 1'b0;
    end else begin
      if (claim) begin
        claimed_q[claim_slot_q] <= 1'b1;
        complete_q[claim_slot_q] <= 1'b0;
        claim_slot_q <= !claim_slot_q;
      end
      if (release_slot) begin
        claimed_q[send_slot_q] <= 1'b0;
      end
      if (write_done) begin
        complete_q[write_slot_q] <= 1'b1;
      end
    end
  end

  // BUFFER WRITE
  // The line being written is the one claimed last.
  always_ff @(posedge clock) begin
    if (!rst_n) begin
      write_active_q <= 1'b0;
      write_slot_q <= 1'b0;
      write_count_q <= 6'd0;
    end else if (write_go) begin
      write_active_q <= 1'b1;
      write_slot_q <= !claim_slot_q;
      write_count_q <= 6'd0;
    end else if (write_active_q) begin
      write_active_q <= !write_done;
      write_count_q <= write_count_q + 6'd1;
    end
  end

  assign buffer_write = write_active_q;
  assign buffer_write_address = {write_slot_q, write_count_q};
  assign buffer_write_data = line_word;

  // BUFFER READ
  // Data beats follow the write one word behind, and the header goes out as
  // soon as the slot's first word is being written.
  assign writing_send_slot = write_active_q && (write_slot_q == send_slot_q);
  assign beat_ready = send_data_q
                      ? (complete_q[send_slot_q] || (writing_send_slot && (write_count_q > send_count_q)))
                      : (claimed_q[send_slot_q] && (complete_q[send_slot_q] || writing_send_slot));

  // A beat is issued only when the output register will have room for it
  // after the beat already on its way, so out_ready reaches the read enable.
  assign pop = head_valid_q && out_ready;
  assign room = !head_valid_q
                || (!skid_valid_q && (!in_valid_q || pop))
                || (skid_valid_q && !in_valid_q && pop);
  assign issue = beat_ready && room;

  assign buffer_read = issue && send_data_q;
  assign buffer_read_address = {send_slot_q, send_count_q};

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      send_slot_q <= 1'b0;
      send_data_q <= 1'b0;
      send_count_q <= 6'd0;
    end else if (issue) begin
      if (!send_data_q) begin
        send_data_q <= 1'b1;
        send_count_q <= 6'd0;
      end else begin
        send_count_q <= send_count_q + 6'd1;
        if (send_count_q == 6'd63) begin
          send_data_q <= 1'b0;
          send_slot_q <= !send_slot_q;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_header_q <= 1'b0;
      in_last_q <= 1'b0;
      in_slot_q <= 1'b0;
    end else begin
      in_valid_q <= issue;
      in_header_q <= issue && !send_data_q;
      in_last_q <= release_slot;
      in_slot_q <= send_slot_q;
    end
  end

  assign in_data = in_header_q ? {9'd0, header_q[in_slot_q]} : buffer_read_data;

  // OUTPUT REGISTER
  assign head_load = !head_valid_q || pop;

  always_ff @(posedge clock) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_header_q <= 1'b0;
      head_last_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_header_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else if (head_load) begin
      if (skid_valid_q) begin
        head_valid_q <= 1'b1;
        head_header_q <= skid_header_q;
        head_last_q <= skid_last_q;
        skid_valid_q <= in_valid_q;
        skid_header_q <= in_header_q;
        skid_last_q <= in_last_q;
      end else begin
        head_valid_q <= in_valid_q;
        head_header_q <= in_header_q;
        head_last_q <= in_last_q;
      end
    end else if (!skid_valid_q && in_valid_q) begin
      skid_valid_q <= 1'b1;
      skid_header_q <= in_header_q;
      skid_last_q <= in_last_q;
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      head_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (head_load ? skid_valid_q : !skid_valid_q) begin
      skid_data_q <= in_data;
    end
  end

  // Reset clears the stream outputs at once, before the first clock edge.
  assign out_data = head_data_q;
  assign out_valid = head_valid_q && rst_n;
  assign out_last = head_valid_q && head_last_q && rst_n;
  assign out_header = head_header_q;
  assign output_clear = !head_valid_q && !skid_valid_q && !in_valid_q && !claimed_q[claim_slot_q];

endmodule
