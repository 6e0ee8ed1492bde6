// Inselberg-LSA top level: eight lanes, the spine columns and the east column.
module lsa #(
  parameter int REGIONS = 8
) (
  input  logic        clk_core,
  input  logic        clk_hs,
  input  logic        clk_hr,
  input  logic        pclk,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_sensor_n,
  input  logic        rst_apb_n,
  input  logic [47:0] sensor0_data,
  input  logic        sensor0_valid,
  input  logic        sensor0_sol,
  input  logic [47:0] sensor1_data,
  input  logic        sensor1_valid,
  input  logic        sensor1_sol,
  input  logic [47:0] sensor2_data,
  input  logic        sensor2_valid,
  input  logic        sensor2_sol,
  input  logic [47:0] sensor3_data,
  input  logic        sensor3_valid,
  input  logic        sensor3_sol,
  input  logic [47:0] sensor4_data,
  input  logic        sensor4_valid,
  input  logic        sensor4_sol,
  input  logic [47:0] sensor5_data,
  input  logic        sensor5_valid,
  input  logic        sensor5_sol,
  input  logic [47:0] sensor6_data,
  input  logic        sensor6_valid,
  input  logic        sensor6_sol,
  input  logic [47:0] sensor7_data,
  input  logic        sensor7_valid,
  input  logic        sensor7_sol,
  input  logic [31:0] pos_value,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,            // chains 16 and 17 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out
);

  logic              core_clock;
  logic              apb_clock;
  logic              core_rst_n;
  logic              apb_rst_n;
  logic              core_rst_seen_n;         // rst_core_n on pclk
  logic              sensor_rst_core_n;       // rst_sensor_n on clk_core

  logic [7:0]        lane_en;
  logic              rate;
  logic [4:0]        map_shift;

  logic [7:0]        cfg_req;
  logic [3:0]        cfg_write;
  logic [3:0][9:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0]        cfg_err;
  logic [7:0][31:0]  cfg_rdata;
  logic [7:0]        stat_framing;
  logic [7:0]        stat_overflow;
  logic [7:0]        rd_enable;
  logic [7:0]        rd_avail;
  logic [7:0][3:0]   rd_tag;
  logic [7:0]        rd_start;
  logic [7:0][11:0]  rd_weight;
  logic [7:0][79:0]  rd_data;
  logic [7:0]        rd_valid;

  logic [3:0]        launch;
  logic [7:0]        lane_mask;
  logic [3:0]        missing;
  logic              bank;
  logic              line_busy;

  // Spine signals are indexed by the column boundary they cross, 0 at the
  // west end and 4 at the east column. The code and the cfg bus stop at
  // column 0, and the east end carries 64 pixel bits of 88.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        bank_spine;
  logic [4:0][7:0]   code_spine;
  logic [4:0][87:0]  partial;
  logic [4:0]        bus_start;
  logic [4:0]        bus_region;
  logic [4:0][2:0]   bus_target;
  logic [4:0]        bus_write;
  logic [4:0][9:0]   bus_addr;
  logic [4:0][31:0]  bus_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]        return_ack;
  logic [4:0]        return_err;
  logic [4:0][31:0]  return_rdata;

  logic              map_read;
  logic [7:0]        map_address;
  logic [63:0]       map_data;
  logic              map0_enable;
  logic              map0_write;
  logic [7:0]        map0_address;
  logic [63:0]       map0_read_data;
  logic              map1_enable;
  logic              map1_write;
  logic [7:0]        map1_address;
  logic [63:0]       map1_read_data;
  logic [63:0]       map_write_data;

  logic              slot_free;
  logic              output_clear;
  logic              claim;
  logic [54:0]       header;
  logic              write_go;
  logic              buffer_write;
  logic [6:0]        buffer_write_address;
  logic [63:0]       buffer_write_data;
  logic              buffer_read;
  logic [6:0]        buffer_read_address;
  logic [63:0]       buffer_read_data;
  logic              out_header;

  logic              event_align;
  logic              event_drop;
  logic              event_damaged;
  logic [4:0]        irq_flags;
  logic              request;
  logic              request_write;
  logic [15:2]       request_address;
  logic [31:0]       request_data;
  logic              answer;
  logic              answer_error;
  logic [31:0]       answer_data;

  // CLOCKS
  lsa_clock_mux u_test_core (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(core_clock)
  );

  lsa_clock_mux u_test_pclk (
    .clk0   (pclk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(apb_clock)
  );

  // RESETS
  lsa_reset_sync u_reset_core (
    .clk      (core_clock),
    .arst_n   (rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  lsa_reset_sync u_reset_apb (
    .clk      (apb_clock),
    .arst_n   (rst_apb_n),
    .test_mode(test_mode),
    .rst_n    (apb_rst_n)
  );

  // The APB slave holds back clk_core accesses while this is low. It falls
  // with rst_core_n at once, so no request starts into a core held in reset.
  lsa_reset_sync u_reset_core_apb (
    .clk      (apb_clock),
    .arst_n   (rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_seen_n)
  );

  // The line controller clears its parity flip bits while this is low.
  lsa_reset_sync u_reset_sensor_core (
    .clk      (core_clock),
    .arst_n   (rst_sensor_n),
    .test_mode(test_mode),
    .rst_n    (sensor_rst_core_n)
  );

  // LANES
  lsa_lane u_lane0 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .sensor_data  (sensor0_data),
    .sensor_valid (sensor0_valid),
    .sensor_sol   (sensor0_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[0]),
    .cfg_err      (cfg_err[0]),
    .cfg_rdata    (cfg_rdata[0]),
    .stat_framing (stat_framing[0]),
    .stat_overflow(stat_overflow[0]),
    .rd_enable    (rd_enable[0]),
    .rd_avail     (rd_avail[0]),
    .rd_tag       (rd_tag[0]),
    .rd_start     (rd_start[0]),
    .rd_weight    (rd_weight[0]),
    .rd_data      (rd_data[0]),
    .rd_valid     (rd_valid[0])
  );

  lsa_lane u_lane1 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .sensor_data  (sensor1_data),
    .sensor_valid (sensor1_valid),
    .sensor_sol   (sensor1_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[1]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack[1]),
    .cfg_err      (cfg_err[1]),
    .cfg_rdata    (cfg_rdata[1]),
    .stat_framing (stat_framing[1]),
    .stat_overflow(stat_overflow[1]),
    .rd_enable    (rd_enable[1]),
    .rd_avail     (rd_avail[1]),
    .rd_tag       (rd_tag[1]),
    .rd_start     (rd_start[1]),
    .rd_weight    (rd_weight[1]),
    .rd_data      (rd_data[1]),
    .rd_valid     (rd_valid[1])
  );

  lsa_lane u_lane2 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .sensor_data  (sensor2_data),
    .sensor_valid (sensor2_valid),
    .sensor_sol   (sensor2_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[2]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[2]),
    .cfg_err      (cfg_err[2]),
    .cfg_rdata    (cfg_rdata[2]),
    .stat_framing (stat_framing[2]),
    .stat_overflow(stat_overflow[2]),
    .rd_enable    (rd_enable[2]),
    .rd_avail     (rd_avail[2]),
    .rd_tag       (rd_tag[2]),
    .rd_start     (rd_start[2]),
    .rd_weight    (rd_weight[2]),
    .rd_data      (rd_data[2]),
    .rd_valid     (rd_valid[2])
  );

  lsa_lane u_lane3 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .sensor_data  (sensor3_data),
    .sensor_valid (sensor3_valid),
    .sensor_sol   (sensor3_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[3]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_ack      (cfg_ack[3]),
    .cfg_err      (cfg_err[3]),
    .cfg_rdata    (cfg_rdata[3]),
    .stat_framing (stat_framing[3]),
    .stat_overflow(stat_overflow[3]),
    .rd_enable    (rd_enable[3]),
    .rd_avail     (rd_avail[3]),
    .rd_tag       (rd_tag[3]),
    .rd_start     (rd_start[3]),
    .rd_weight    (rd_weight[3]),
    .rd_data      (rd_data[3]),
    .rd_valid     (rd_valid[3])
  );

  lsa_lane u_lane4 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .sensor_data  (sensor4_data),
    .sensor_valid (sensor4_valid),
    .sensor_sol   (sensor4_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[4]),
    .cfg_req      (cfg_req[4]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[4]),
    .cfg_err      (cfg_err[4]),
    .cfg_rdata    (cfg_rdata[4]),
    .stat_framing (stat_framing[4]),
    .stat_overflow(stat_overflow[4]),
    .rd_enable    (rd_enable[4]),
    .rd_avail     (rd_avail[4]),
    .rd_tag       (rd_tag[4]),
    .rd_start     (rd_start[4]),
    .rd_weight    (rd_weight[4]),
    .rd_data      (rd_data[4]),
    .rd_valid     (rd_valid[4])
  );

  lsa_lane u_lane5 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .sensor_data  (sensor5_data),
    .sensor_valid (sensor5_valid),
    .sensor_sol   (sensor5_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[5]),
    .cfg_req      (cfg_req[5]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_ack      (cfg_ack[5]),
    .cfg_err      (cfg_err[5]),
    .cfg_rdata    (cfg_rdata[5]),
    .stat_framing (stat_framing[5]),
    .stat_overflow(stat_overflow[5]),
    .rd_enable    (rd_enable[5]),
    .rd_avail     (rd_avail[5]),
    .rd_tag       (rd_tag[5]),
    .rd_start     (rd_start[5]),
    .rd_weight    (rd_weight[5]),
    .rd_data      (rd_data[5]),
    .rd_valid     (rd_valid[5])
  );

  lsa_lane u_lane6 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .sensor_data  (sensor6_data),
    .sensor_valid (sensor6_valid),
    .sensor_sol   (sensor6_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[6]),
    .cfg_req      (cfg_req[6]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[6]),
    .cfg_err      (cfg_err[6]),
    .cfg_rdata    (cfg_rdata[6]),
    .stat_framing (stat_framing[6]),
    .stat_overflow(stat_overflow[6]),
    .rd_enable    (rd_enable[6]),
    .rd_avail     (rd_avail[6]),
    .rd_tag       (rd_tag[6]),
    .rd_start     (rd_start[6]),
    .rd_weight    (rd_weight[6]),
    .rd_data      (rd_data[6]),
    .rd_valid     (rd_valid[6])
  );

  lsa_lane u_lane7 (
    .clk_hs       (clk_hs),
    .clk_hr       (clk_hr),
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .rst_sensor_n (rst_sensor_n),
    .rst_core_n   (rst_core_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .sensor_data  (sensor7_data),
    .sensor_valid (sensor7_valid),
    .sensor_sol   (sensor7_sol),
    .clk_sel      (rate),
    .lane_en      (lane_en[7]),
    .cfg_req      (cfg_req[7]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_ack      (cfg_ack[7]),
    .cfg_err      (cfg_err[7]),
    .cfg_rdata    (cfg_rdata[7]),
    .stat_framing (stat_framing[7]),
    .stat_overflow(stat_overflow[7]),
    .rd_enable    (rd_enable[7]),
    .rd_avail     (rd_avail[7]),
    .rd_tag       (rd_tag[7]),
    .rd_start     (rd_start[7]),
    .rd_weight    (rd_weight[7]),
    .rd_data      (rd_data[7]),
    .rd_valid     (rd_valid[7])
  );

  // SPINE COLUMNS
  // The rounding constant of the east end (+4 per pixel) enters at the west end.
  assign bank_spine[4] = bank;
  assign partial[0] = {4{22'd4}};
  assign return_ack[0] = 1'b0;
  assign return_err[0] = 1'b0;
  assign return_rdata[0] = 32'd0;
  lsa_column #(
    .COLUMN (0),
    .REGIONS(REGIONS)
  ) u_column0 (
    .clock           (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_in         (bank_spine[1]),
    .bank_out        (bank_spine[0]),
    .launch          (launch[0]),
    .lane_mask       (lane_mask[1:0]),
    .rd_start        (rd_start[1:0]),
    .missing         (missing[0]),
    .code_in         (code_spine[1]),
    .code_out        (code_spine[0]),
    .rd_weight       (rd_weight[1:0]),
    .rd_data         (rd_data[1:0]),
    .rd_valid        (rd_valid[1:0]),
    .partial_in      (partial[0]),
    .partial_out     (partial[1]),
    .bus_start_in    (bus_start[1]),
    .bus_region_in   (bus_region[1]),
    .bus_target_in   (bus_target[1]),
    .bus_write_in    (bus_write[1]),
    .bus_addr_in     (bus_addr[1]),
    .bus_wdata_in    (bus_wdata[1]),
    .bus_start_out   (bus_start[0]),
    .bus_region_out  (bus_region[0]),
    .bus_target_out  (bus_target[0]),
    .bus_write_out   (bus_write[0]),
    .bus_addr_out    (bus_addr[0]),
    .bus_wdata_out   (bus_wdata[0]),
    .return_ack_in   (return_ack[0]),
    .return_err_in   (return_err[0]),
    .return_rdata_in (return_rdata[0]),
    .return_ack_out  (return_ack[1]),
    .return_err_out  (return_err[1]),
    .return_rdata_out(return_rdata[1]),
    .cfg_req         (cfg_req[1:0]),
    .cfg_write       (cfg_write[0]),
    .cfg_addr        (cfg_addr[0]),
    .cfg_wdata       (cfg_wdata[0]),
    .cfg_ack         (cfg_ack[1:0]),
    .cfg_err         (cfg_err[1:0]),
    .cfg_rdata       (cfg_rdata[1:0])
  );

  lsa_column #(
    .COLUMN (1),
    .REGIONS(REGIONS)
  ) u_column1 (
    .clock           (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_in         (bank_spine[2]),
    .bank_out        (bank_spine[1]),
    .launch          (launch[1]),
    .lane_mask       (lane_mask[3:2]),
    .rd_start        (rd_start[3:2]),
    .missing         (missing[1]),
    .code_in         (code_spine[2]),
    .code_out        (code_spine[1]),
    .rd_weight       (rd_weight[3:2]),
    .rd_data         (rd_data[3:2]),
    .rd_valid        (rd_valid[3:2]),
    .partial_in      (partial[1]),
    .partial_out     (partial[2]),
    .bus_start_in    (bus_start[2]),
    .bus_region_in   (bus_region[2]),
    .bus_target_in   (bus_target[2]),
    .bus_write_in    (bus_write[2]),
    .bus_addr_in     (bus_addr[2]),
    .bus_wdata_in    (bus_wdata[2]),
    .bus_start_out   (bus_start[1]),
    .bus_region_out  (bus_region[1]),
    .bus_target_out  (bus_target[1]),
    .bus_write_out   (bus_write[1]),
    .bus_addr_out    (bus_addr[1]),
    .bus_wdata_out   (bus_wdata[1]),
    .return_ack_in   (return_ack[1]),
    .return_err_in   (return_err[1]),
    .return_rdata_in (return_rdata[1]),
    .return_ack_out  (return_ack[2]),
    .return_err_out  (return_err[2]),
    .return_rdata_out(return_rdata[2]),
    .cfg_req         (cfg_req[3:2]),
    .cfg_write       (cfg_write[1]),
    .cfg_addr        (cfg_addr[1]),
    .cfg_wdata       (cfg_wdata[1]),
    .cfg_ack         (cfg_ack[3:2]),
    .cfg_err         (cfg_err[3:2]),
    .cfg_rdata       (cfg_rdata[3:2])
  );

  lsa_column #(
    .COLUMN (2),
    .REGIONS(REGIONS)
  ) u_column2 (
    .clock           (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_in         (bank_spine[3]),
    .bank_out        (bank_spine[2]),
    .launch          (launch[2]),
    .lane_mask       (lane_mask[5:4]),
    .rd_start        (rd_start[5:4]),
    .missing         (missing[2]),
    .code_in         (code_spine[3]),
    .code_out        (code_spine[2]),
    .rd_weight       (rd_weight[5:4]),
    .rd_data         (rd_data[5:4]),
    .rd_valid        (rd_valid[5:4]),
    .partial_in      (partial[2]),
    .partial_out     (partial[3]),
    .bus_start_in    (bus_start[3]),
    .bus_region_in   (bus_region[3]),
    .bus_target_in   (bus_target[3]),
    .bus_write_in    (bus_write[3]),
    .bus_addr_in     (bus_addr[3]),
    .bus_wdata_in    (bus_wdata[3]),
    .bus_start_out   (bus_start[2]),
    .bus_region_out  (bus_region[2]),
    .bus_target_out  (bus_target[2]),
    .bus_write_out   (bus_write[2]),
    .bus_addr_out    (bus_addr[2]),
    .bus_wdata_out   (bus_wdata[2]),
    .return_ack_in   (return_ack[2]),
    .return_err_in   (return_err[2]),
    .return_rdata_in (return_rdata[2]),
    .return_ack_out  (return_ack[3]),
    .return_err_out  (return_err[3]),
    .return_rdata_out(return_rdata[3]),
    .cfg_req         (cfg_req[5:4]),
    .cfg_write       (cfg_write[2]),
    .cfg_addr        (cfg_addr[2]),
    .cfg_wdata       (cfg_wdata[2]),
    .cfg_ack         (cfg_ack[5:4]),
    .cfg_err         (cfg_err[5:4]),
    .cfg_rdata       (cfg_rdata[5:4])
  );

  lsa_column #(
    .COLUMN (3),
    .REGIONS(REGIONS)
  ) u_column3 (
    .clock           (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bank_in         (bank_spine[4]),
    .bank_out        (bank_spine[3]),
    .launch          (launch[3]),
    .lane_mask       (lane_mask[7:6]),
    .rd_start        (rd_start[7:6]),
    .missing         (missing[3]),
    .code_in         (code_spine[4]),
    .code_out        (code_spine[3]),
    .rd_weight       (rd_weight[7:6]),
    .rd_data         (rd_data[7:6]),
    .rd_valid        (rd_valid[7:6]),
    .partial_in      (partial[3]),
    .partial_out     (partial[4]),
    .bus_start_in    (bus_start[4]),
    .bus_region_in   (bus_region[4]),
    .bus_target_in   (bus_target[4]),
    .bus_write_in    (bus_write[4]),
    .bus_addr_in     (bus_addr[4]),
    .bus_wdata_in    (bus_wdata[4]),
    .bus_start_out   (bus_start[3]),
    .bus_region_out  (bus_region[3]),
    .bus_target_out  (bus_target[3]),
    .bus_write_out   (bus_write[3]),
    .bus_addr_out    (bus_addr[3]),
    .bus_wdata_out   (bus_wdata[3]),
    .return_ack_in   (return_ack[3]),
    .return_err_in   (return_err[3]),
    .return_rdata_in (return_rdata[3]),
    .return_ack_out  (return_ack[4]),
    .return_err_out  (return_err[4]),
    .return_rdata_out(return_rdata[4]),
    .cfg_req         (cfg_req[7:6]),
    .cfg_write       (cfg_write[3]),
    .cfg_addr        (cfg_addr[3]),
    .cfg_wdata       (cfg_wdata[3]),
    .cfg_ack         (cfg_ack[7:6]),
    .cfg_err         (cfg_err[7:6]),
    .cfg_rdata       (cfg_rdata[7:6])
  );

  // BANK COPY CHECK
  // A column's copy of the active bank must equal the hub's bank when the
  // column starts its lanes and when it serves a region table access. Before
  // reset the condition is unknown and the check is skipped.
  for (genvar j = 0; j < 4; j++) begin : gen_bank_check
    always_ff @(posedge core_clock) begin
      if (core_rst_n && (launch[j] || (bus_start[j] && bus_region[j] && (bus_target[j][2:1] == 2'(j))))) begin
        assert (bank_spine[j] == bank);
      end
    end
  end

  // LINE CONTROLLER
  lsa_line_controller u_linectl (
    .clock        (core_clock),
    .rst_n        (core_rst_n),
    .sensor_rst_n (sensor_rst_core_n),
    .scan_en      (scan_en),
    .lane_en      (lane_en),
    .map_shift    (map_shift),
    .rd_enable    (rd_enable),
    .rd_avail     (rd_avail),
    .rd_tag       (rd_tag),
    .pos_value    (pos_value),
    .map_read     (map_read),
    .map_address  (map_address),
    .map_data     (map_data),
    .launch       (launch),
    .lane_mask    (lane_mask),
    .code         (code_spine[4]),
    .line_missing (missing != 4'd0),
    .slot_free    (slot_free),
    .claim        (claim),
    .header       (header),
    .write_go     (write_go),
    .line_busy    (line_busy),
    .event_align  (event_align),
    .event_drop   (event_drop),
    .event_damaged(event_damaged),
    .lane_start   (rd_start),
    .output_clear (output_clear),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_header   (out_header)
  );

  // RECIPE MAP
  lsa_ram_256x64 u_map0 (
    .clk       (core_clock),
    .enable    (map0_enable),
    .write     (map0_write),
    .address   (map0_address),
    .write_data(map_write_data),
    .read_data (map0_read_data)
  );

  lsa_ram_256x64 u_map1 (
    .clk       (core_clock),
    .enable    (map1_enable),
    .write     (map1_write),
    .address   (map1_address),
    .write_data(map_write_data),
    .read_data (map1_read_data)
  );

  // CONFIGURATION HUB
  lsa_config_hub u_hub (
    .clock           (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .answer          (answer),
    .answer_error    (answer_error),
    .answer_data     (answer_data),
    .stat_framing    (stat_framing),
    .stat_overflow   (stat_overflow),
    .event_align     (event_align),
    .event_drop      (event_drop),
    .event_damaged   (event_damaged),
    .irq_flags       (irq_flags),
    .line_busy       (line_busy),
    .bank            (bank),
    .line_map_read   (map_read),
    .line_map_address(map_address),
    .line_map_data   (map_data),
    .map0_enable     (map0_enable),
    .map0_write      (map0_write),
    .map0_address    (map0_address),
    .map0_read_data  (map0_read_data),
    .map1_enable     (map1_enable),
    .map1_write      (map1_write),
    .map1_address    (map1_address),
    .map1_read_data  (map1_read_data),
    .map_write_data  (map_write_data),
    .bus_start       (bus_start[4]),
    .bus_region      (bus_region[4]),
    .bus_target      (bus_target[4]),
    .bus_write       (bus_write[4]),
    .bus_addr        (bus_addr[4]),
    .bus_wdata       (bus_wdata[4]),
    .return_ack      (return_ack[4]),
    .return_err      (return_err[4]),
    .return_rdata    (return_rdata[4])
  );

  // APB SLAVE
  lsa_apb_slave #(
    .REGIONS(REGIONS)
  ) u_apb (
    .clock          (apb_clock),
    .rst_n          (apb_rst_n),
    .core_rst_n     (core_rst_seen_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .lane_en        (lane_en),
    .rate           (rate),
    .map_shift      (map_shift),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .answer         (answer),
    .answer_error   (answer_error),
    .answer_data    (answer_data),
    .irq_flags      (irq_flags)
  );

  // OUTPUT BUFFER
  lsa_output u_output (
    .clock               (core_clock),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .claim               (claim),
    .header              (header),
    .write_go            (write_go),
    .slot_free           (slot_free),
    .output_clear        (output_clear),
    .line_word           (partial[4][63:0]),
    .buffer_write        (buffer_write),
    .buffer_write_address(buffer_write_address),
    .buffer_write_data   (buffer_write_data),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .buffer_read_data    (buffer_read_data),
    .out_data            (out_data),
    .out_valid           (out_valid),
    .out_last            (out_last),
    .out_ready           (out_ready),
    .out_header          (out_header)
  );

  lsa_rf_128x64 u_outbuf (
    .write_clk    (core_clock),
    .write_enable (buffer_write),
    .write_address(buffer_write_address),
    .write_data   (buffer_write_data),
    .read_clk     (core_clock),
    .read_enable  (buffer_read),
    .read_address (buffer_read_address),
    .read_data    (buffer_read_data)
  );

  // SCAN
  // Chains 0 to 15 belong to the lanes, chains 16 and 17 to the top.
  assign scan_out[17:16] = 2'b00;

endmodule
