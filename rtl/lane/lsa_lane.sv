// Lane partition: one pupil sector's correction, TDI integration, line FIFO and weighting.
module lsa_lane (
  input  logic        clk_hs,
  input  logic        clk_hr,
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        rst_sensor_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,            // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,
  input  logic [47:0] sensor_data,
  input  logic        sensor_valid,
  input  logic        sensor_sol,
  input  logic        clk_sel,
  input  logic        lane_en,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,          // no lane register holds bits 31:28
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  output logic        stat_framing,
  output logic        stat_overflow,
  output logic        rd_avail,
  output logic [3:0]  rd_tag,
  input  logic        rd_enable,          // the line controller's view of LANE_EN for this lane
  input  logic        rd_start,
  input  logic [11:0] rd_weight,
  output logic [79:0] rd_data,
  output logic        rd_valid
);

  logic         lane_clock;
  logic         core_clock;
  logic         lane_rst_n;               // lane sensor reset
  logic         core_rst_n;               // lane core reset
  logic         core_rst_seen_n;          // core reset on the lane clock
  logic         lane_rst_seen_n;          // lane reset on clk_core
  logic         lane_link_rst_n;          // FIFO write side and lane end of cfg
  logic         core_link_rst_n;          // FIFO read side and core end of cfg
  logic         lane_enable_lane;

  logic         cal_read;
  logic [5:0]   cal_column;
  logic [3:0]   cal_enable;
  logic         cal_write;
  logic [5:0]   cal_address;
  logic [27:0]  cal_write_data;
  logic [111:0] cal_read_data;

  logic         word_valid;
  logic [47:0]  word_data;
  logic [5:0]   word_column;
  logic [2:0]   word_accumulator;
  logic         word_open;
  logic         word_close;
  logic         word_push;
  logic         line_commit;
  logic [3:0]   line_tag;
  logic         tracking;
  logic         framing_event;
  logic         overflow_event;
  logic         framing_flag;
  logic         overflow_flag;

  logic [3:0]   acc_read_enable;
  logic [6:0]   acc_read_address;
  logic [3:0]   acc_write_enable;
  logic [6:0]   acc_write_address;
  logic [63:0]  acc_write_data;
  logic [255:0] acc_read_data;

  logic         fifo_write_enable;
  logic [5:0]   fifo_write_address;
  logic [63:0]  fifo_write_data;
  logic         fifo_read_enable;
  logic [5:0]   fifo_read_address;
  logic [63:0]  fifo_read_data;
  logic         write_pointer;
  logic         read_pointer;
  logic         fifo_empty;

  logic         request;
  logic         request_write;
  logic [9:0]   request_address;
  logic [27:0]  request_data;
  logic         answer;
  logic         answer_error;
  logic [27:0]  answer_data;

  // CLOCKS
  lsa_lane_clock u_clock (
    .clk_hs      (clk_hs),
    .clk_hr      (clk_hr),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .rst_sensor_n(rst_sensor_n),
    .clk_sel     (clk_sel),
    .lane_clock  (lane_clock)
  );

  lsa_clock_mux u_test_core (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(core_clock)
  );

  // RESETS
  // The FIFO and the cfg link leave reset only when both domains have, so
  // neither side can see a pointer or an answer left over from before.
  lsa_reset_sync u_reset_lane (
    .clk      (lane_clock),
    .arst_n   (rst_sensor_n),
    .test_mode(test_mode),
    .rst_n    (lane_rst_n)
  );

  lsa_reset_sync u_reset_core (
    .clk      (core_clock),
    .arst_n   (rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  lsa_sync u_core_reset_sync (
    .clk(lane_clock),
    .d  (core_rst_n),
    .q  (core_rst_seen_n)
  );

  lsa_sync u_lane_reset_sync (
    .clk(core_clock),
    .d  (lane_rst_n),
    .q  (lane_rst_seen_n)
  );

  assign lane_link_rst_n = lane_rst_n && core_rst_seen_n;
  assign core_link_rst_n = core_rst_n && lane_rst_seen_n;

  // LANE ENABLE
  lsa_sync u_enable_lane_sync (
    .clk(lane_clock),
    .d  (lane_en),
    .q  (lane_enable_lane)
  );

  // The read side takes its enable from the line controller, which holds it
  // high while a line that includes the lane is in progress, so a lane never
  // releases a line that the controller has started.

  // SENSOR SIDE
  lsa_lane_framing u_framing (
    .clk             (lane_clock),
    .rst_n           (lane_rst_n),
    .fifo_rst_n      (lane_link_rst_n),
    .sensor_data     (sensor_data),
    .sensor_valid    (sensor_valid),
    .sensor_sol      (sensor_sol),
    .lane_enable     (lane_enable_lane),
    .fifo_empty      (fifo_empty),
    .cal_read        (cal_read),
    .cal_column      (cal_column),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_column     (word_column),
    .word_accumulator(word_accumulator),
    .word_open       (word_open),
    .word_close      (word_close),
    .word_push       (word_push),
    .line_commit     (line_commit),
    .line_tag        (line_tag),
    .tracking        (tracking),
    .framing_event   (framing_event),
    .overflow_event  (overflow_event)
  );

  lsa_lane_pipeline u_pipeline (
    .clk               (lane_clock),
    .rst_n             (lane_rst_n),
    .fifo_rst_n        (lane_link_rst_n),
    .lane_enable       (lane_enable_lane),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_column       (word_column),
    .word_accumulator  (word_accumulator),
    .word_open         (word_open),
    .word_close        (word_close),
    .word_push         (word_push),
    .line_commit       (line_commit),
    .cal_read_data     (cal_read_data),
    .acc_read_data     (acc_read_data),
    .read_pointer      (read_pointer),
    .acc_read_enable   (acc_read_enable),
    .acc_read_address  (acc_read_address),
    .acc_write_enable  (acc_write_enable),
    .acc_write_address (acc_write_address),
    .acc_write_data    (acc_write_data),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_address(fifo_write_address),
    .fifo_write_data   (fifo_write_data),
    .write_pointer     (write_pointer),
    .fifo_empty        (fifo_empty)
  );

  lsa_lane_config_lane u_config_lane (
    .clk            (lane_clock),
    .rst_n          (lane_rst_n),
    .link_rst_n     (lane_link_rst_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer         (answer),
    .answer_error   (answer_error),
    .answer_data    (answer_data),
    .lane_enable    (lane_enable_lane),
    .tracking       (tracking),
    .framing_event  (framing_event),
    .overflow_event (overflow_event),
    .framing_flag   (framing_flag),
    .overflow_flag  (overflow_flag),
    .pipeline_read  (cal_read),
    .pipeline_column(cal_column),
    .cal_enable     (cal_enable),
    .cal_write      (cal_write),
    .cal_address    (cal_address),
    .cal_write_data (cal_write_data),
    .cal_read_data  (cal_read_data)
  );

  // CALIBRATION SRAMS
  lsa_ram_64x28 u_cal0 (
    .clk       (lane_clock),
    .enable    (cal_enable[0]),
    .write     (cal_write),
    .address   (cal_address),
    .write_data(cal_write_data),
    .read_data (cal_read_data[27:0])
  );

  lsa_ram_64x28 u_cal1 (
    .clk       (lane_clock),
    .enable    (cal_enable[1]),
    .write     (cal_write),
    .address   (cal_address),
    .write_data(cal_write_data),
    .read_data (cal_read_data[55:28])
  );

  lsa_ram_64x28 u_cal2 (
    .clk       (lane_clock),
    .enable    (cal_enable[2]),
    .write     (cal_write),
    .address   (cal_address),
    .write_data(cal_write_data),
    .read_data (cal_read_data[83:56])
  );

  lsa_ram_64x28 u_cal3 (
    .clk       (lane_clock),
    .enable    (cal_enable[3]),
    .write     (cal_write),
    .address   (cal_address),
    .write_data(cal_write_data),
    .read_data (cal_read_data[111:84])
  );

  // ACCUMULATOR REGISTER FILES
  lsa_rf_128x64 u_acc0 (
    .write_clk    (lane_clock),
    .write_enable (acc_write_enable[0]),
    .write_address(acc_write_address),
    .write_data   (acc_write_data),
    .read_clk     (lane_clock),
    .read_enable  (acc_read_enable[0]),
    .read_address (acc_read_address),
    .read_data    (acc_read_data[63:0])
  );

  lsa_rf_128x64 u_acc1 (
    .write_clk    (lane_clock),
    .write_enable (acc_write_enable[1]),
    .write_address(acc_write_address),
    .write_data   (acc_write_data),
    .read_clk     (lane_clock),
    .read_enable  (acc_read_enable[1]),
    .read_address (acc_read_address),
    .read_data    (acc_read_data[127:64])
  );

  lsa_rf_128x64 u_acc2 (
    .write_clk    (lane_clock),
    .write_enable (acc_write_enable[2]),
    .write_address(acc_write_address),
    .write_data   (acc_write_data),
    .read_clk     (lane_clock),
    .read_enable  (acc_read_enable[2]),
    .read_address (acc_read_address),
    .read_data    (acc_read_data[191:128])
  );

  lsa_rf_128x64 u_acc3 (
    .write_clk    (lane_clock),
    .write_enable (acc_write_enable[3]),
    .write_address(acc_write_address),
    .write_data   (acc_write_data),
    .read_clk     (lane_clock),
    .read_enable  (acc_read_enable[3]),
    .read_address (acc_read_address),
    .read_data    (acc_read_data[255:192])
  );

  // LINE FIFO
  lsa_rf_64x64 u_fifo (
    .write_clk    (lane_clock),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data),
    .read_clk     (core_clock),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data)
  );

  // CORE SIDE
  lsa_lane_read u_read (
    .clk              (core_clock),
    .rst_n            (core_link_rst_n),
    .scan_en          (scan_en),
    .lane_enable      (rd_enable),
    .write_pointer    (write_pointer),
    .line_tag         (line_tag),
    .rd_start         (rd_start),
    .rd_weight        (rd_weight),
    .fifo_read_data   (fifo_read_data),
    .fifo_read_enable (fifo_read_enable),
    .fifo_read_address(fifo_read_address),
    .read_pointer     (read_pointer),
    .rd_avail         (rd_avail),
    .rd_tag           (rd_tag),
    .rd_data          (rd_data),
    .rd_valid         (rd_valid)
  );

  lsa_lane_config_core u_config_core (
    .clk            (core_clock),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (core_link_rst_n),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[27:0]),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer         (answer),
    .answer_error   (answer_error),
    .answer_data    (answer_data),
    .framing_flag   (framing_flag),
    .overflow_flag  (overflow_flag),
    .stat_framing   (stat_framing),
    .stat_overflow  (stat_overflow)
  );

  // SCAN
  assign scan_out = 2'b00;

endmodule
