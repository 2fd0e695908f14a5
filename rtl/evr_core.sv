// Chip core: clock roots, reset synchronizers and the data path
//
// Every non-core domain gets a clock mux that selects core_clk in test mode,
// and every domain its own reset synchronizer. Link and output-link soft
// resets assert the asynchronous reset of their own clock domains and act as
// synchronous resets inside core_clk.
module evr_core (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        ring_clk,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  input  logic        fe0_clk,
  input  logic        fe0_frame,
  input  logic [3:0]  fe0_data,
  input  logic        fe1_clk,
  input  logic        fe1_frame,
  input  logic [3:0]  fe1_data,
  input  logic        fe2_clk,
  input  logic        fe2_frame,
  input  logic [3:0]  fe2_data,
  input  logic        fe3_clk,
  input  logic        fe3_frame,
  input  logic [3:0]  fe3_data,
  input  logic        out_refclk,
  output logic        out_clk,
  output logic [15:0] out_data,
  output logic        out_valid,
  input  logic        out_hold,

  input  logic        tsync,
  output logic        busy,
  output logic        error
);

  // clocks and resets
  logic [3:0]   fe_clock;
  logic [3:0]   fe_rst_n;
  logic         output_clock;
  logic         output_rst_n;
  logic         output_pad_rst_n;
  logic         output_soft_reset;
  logic         ring_clock;
  logic         ring_rst_n;
  logic         core_rst_n;
  logic [3:0]   link_reset;
  logic         output_reset;
  logic         datapath_reset;

  // configuration and timebase
  logic [11:0]  trigger_threshold;
  logic [11:0]  window_length;
  logic [11:0]  pretrigger_length;
  logic [15:0]  timeout;
  logic [119:0] depth_thresholds;
  logic [11:0]  coincidence_window;
  logic [5:0]   timebase_gray;
  logic         timebase_epoch;
  logic [15:0]  tick_divider;
  logic         intake_held;
  logic [3:0]   fifo_aged;
  logic [3:0]   module_aged;
  logic [3:0]   correct_aged;
  logic         merge_aged;
  logic [7:0]   cycle_count;

  // receivers to modules
  logic [3:0]   hit_valid;
  logic [143:0] hit_word;
  logic [3:0]   hit_pop;
  logic [4*evr_pkg::AGE_WIDTH-1:0] hit_age;
  logic [3:0]   hit_lost;
  logic [3:0]   framing_error;

  // module counter events and state
  logic [3:0]   hit_accepted;
  logic [3:0]   hit_truncated;
  logic [3:0]   hit_late;
  logic [63:0]  module_horizon;
  logic [4*evr_pkg::AGE_WIDTH-1:0] module_horizon_age;
  logic [3:0]   module_idle;

  // lookup lanes
  logic [3:0]   req_valid;
  logic [11:0]  req_bank;
  logic [35:0]  req_addr;
  logic [3:0]   req_half;
  logic [3:0]   req_grant;
  logic [3:0]   ret_valid;
  logic [127:0] ret_data;

  // module 0 to correction 0
  logic         desc0_valid;
  logic [11:0]  desc0_amplitude;
  logic         desc0_last;
  logic [6:0]   desc0_pixel;
  logic [4:0]   desc0_size;
  logic [15:0]  desc0_ts;
  logic [3:0]   desc0_depth;
  logic         desc0_truncated;
  logic         desc0_no_cathode;
  logic [7:0]   desc0_close_stamp;
  logic [evr_pkg::AGE_WIDTH-1:0] desc0_age;
  logic         desc0_issue;
  logic         desc0_record_credit;

  // module 1 to correction 1
  logic         desc1_valid;
  logic [11:0]  desc1_amplitude;
  logic         desc1_last;
  logic [6:0]   desc1_pixel;
  logic [4:0]   desc1_size;
  logic [15:0]  desc1_ts;
  logic [3:0]   desc1_depth;
  logic         desc1_truncated;
  logic         desc1_no_cathode;
  logic [7:0]   desc1_close_stamp;
  logic [evr_pkg::AGE_WIDTH-1:0] desc1_age;
  logic         desc1_issue;
  logic         desc1_record_credit;

  // module 2 to correction 2
  logic         desc2_valid;
  logic [11:0]  desc2_amplitude;
  logic         desc2_last;
  logic [6:0]   desc2_pixel;
  logic [4:0]   desc2_size;
  logic [15:0]  desc2_ts;
  logic [3:0]   desc2_depth;
  logic         desc2_truncated;
  logic         desc2_no_cathode;
  logic [7:0]   desc2_close_stamp;
  logic [evr_pkg::AGE_WIDTH-1:0] desc2_age;
  logic         desc2_issue;
  logic         desc2_record_credit;

  // module 3 to correction 3
  logic         desc3_valid;
  logic [11:0]  desc3_amplitude;
  logic         desc3_last;
  logic [6:0]   desc3_pixel;
  logic [4:0]   desc3_size;
  logic [15:0]  desc3_ts;
  logic [3:0]   desc3_depth;
  logic         desc3_truncated;
  logic         desc3_no_cathode;
  logic [7:0]   desc3_close_stamp;
  logic [evr_pkg::AGE_WIDTH-1:0] desc3_age;
  logic         desc3_issue;
  logic         desc3_record_credit;

  // records to the merge
  logic [3:0]   rec_valid;
  logic [255:0] rec_data;
  logic [31:0]  rec_stamp;
  logic [4*evr_pkg::AGE_WIDTH-1:0] rec_age;
  logic [3:0]   rec_ready;
  logic [63:0]  horizon;
  logic [4*evr_pkg::AGE_WIDTH-1:0] horizon_age;
  logic [3:0]   idle;
  logic [3:0]   lookup_done;
  logic [15:0]  lookup_cycles;

  // merge to output buffer
  logic         wr_valid;
  logic [63:0]  wr_data;
  logic         wr_ready;
  logic         w2b_done;
  logic [1:0]   w2b_module;
  logic [7:0]   w2b_cycles;
  logic [9:0]   buffer_level;
  logic         discard_done;
  logic [9:0]   discard_count;
  logic         read_in_reset;

  // output buffer to link
  logic         rd_valid;
  logic [63:0]  rd_data;
  logic         rd_pop;
  logic         rd_done;

  // gain bank access
  logic         gain_req;
  logic         gain_write;
  logic [2:0]   gain_bank;
  logic [8:0]   gain_addr;
  logic         gain_half;
  logic [31:0]  gain_wdata;
  logic         gain_done;
  logic [31:0]  gain_rdata;

  // ring commands
  logic         command_toggle;
  logic [1:0]   command_op;
  logic [13:0]  command_address;
  logic [31:0]  command_data;
  logic         response_toggle;
  logic [1:0]   response_status;
  logic [31:0]  response_data;

  // Core clock domain reset
  evr_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // Ring domain
  evr_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ring_clock)
  );

  evr_reset_sync u_ring_reset_sync (
    .clk        (ring_clock),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (ring_rst_n)
  );

  evr_ring u_ring (
    .ring_clk        (ring_clock),
    .ring_rst_n      (ring_rst_n),
    .ring_din        (ring_din),
    .ring_load       (ring_load),
    .ring_dout       (ring_dout),
    .command_toggle  (command_toggle),
    .command_op      (command_op),
    .command_address (command_address),
    .command_data    (command_data),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // Register file
  evr_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .command_toggle     (command_toggle),
    .command_op         (command_op),
    .command_address    (command_address),
    .command_data       (command_data),
    .response_toggle    (response_toggle),
    .response_status    (response_status),
    .response_data      (response_data),
    .tsync              (tsync),
    .trigger_threshold  (trigger_threshold),
    .window_length      (window_length),
    .pretrigger_length  (pretrigger_length),
    .timeout            (timeout),
    .depth_thresholds   (depth_thresholds),
    .coincidence_window (coincidence_window),
    .link_reset         (link_reset),
    .output_reset       (output_reset),
    .datapath_reset     (datapath_reset),
    .timebase_gray      (timebase_gray),
    .timebase_epoch     (timebase_epoch),
    .cycle_count        (cycle_count),
    .tick_divider       (tick_divider),
    .stamp_aged         (|{fifo_aged, module_aged, correct_aged, merge_aged}),
    .intake_held        (intake_held),
    .buffer_level       (buffer_level),
    .module_idle        (idle),
    .read_in_reset      (read_in_reset),
    .hit_accepted       (hit_accepted),
    .hit_lost           (hit_lost),
    .framing_error      (framing_error),
    .hit_truncated      (hit_truncated),
    .hit_late           (hit_late),
    .record_written     (wr_valid && wr_ready),
    .discard_done       (discard_done),
    .discard_count      (discard_count),
    .lookup_done        (lookup_done),
    .lookup_cycles      (lookup_cycles),
    .w2b_done           (w2b_done),
    .w2b_module         (w2b_module),
    .w2b_cycles         (w2b_cycles),
    .gain_req           (gain_req),
    .gain_write         (gain_write),
    .gain_bank          (gain_bank),
    .gain_addr          (gain_addr),
    .gain_half          (gain_half),
    .gain_wdata         (gain_wdata),
    .gain_done          (gain_done),
    .gain_rdata         (gain_rdata),
    .busy               (busy),
    .error              (error)
  );

  // Link 0
  evr_clock_mux u_fe0_clock_mux (
    .clk0    (fe0_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fe_clock[0])
  );

  evr_reset_sync u_fe0_reset_sync (
    .clk        (fe_clock[0]),
    .arst_n     (rst_n && !link_reset[0]),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (fe_rst_n[0])
  );

  evr_rx #(.LINK(0)) u_rx0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (link_reset[0]),
    .scan_en       (scan_en),
    .fe_clk        (fe_clock[0]),
    .fe_rst_n      (fe_rst_n[0]),
    .fe_frame      (fe0_frame),
    .fe_data       (fe0_data),
    .timebase_gray (timebase_gray),
    .hit_valid     (hit_valid[0]),
    .hit_word      (hit_word[35:0]),
    .hit_pop       (hit_pop[0]),
    .hit_age       (hit_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .timebase_epoch (timebase_epoch),
    .intake_held   (intake_held),
    .stamp_aged    (fifo_aged[0]),
    .hit_lost      (hit_lost[0]),
    .framing_error (framing_error[0])
  );

  evr_module #(.MODULE_ID(0)) u_module0 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .soft_reset        (link_reset[0]),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[0]),
    .hit_word          (hit_word[35:0]),
    .hit_pop           (hit_pop[0]),
    .hit_age           (hit_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .trigger_threshold (trigger_threshold),
    .window_length     (window_length),
    .pretrigger_length (pretrigger_length),
    .timeout           (timeout),
    .tick_divider      (tick_divider),
    .depth_thresholds  (depth_thresholds),
    .cycle_count       (cycle_count),
    .timebase_epoch    (timebase_epoch),
    .lane_req_valid    (req_valid[0]),
    .lane_req_bank     (req_bank[2:0]),
    .lane_req_addr     (req_addr[8:0]),
    .lane_req_half     (req_half[0]),
    .lane_req_grant    (req_grant[0]),
    .desc_valid        (desc0_valid),
    .desc_amplitude    (desc0_amplitude),
    .desc_last         (desc0_last),
    .desc_pixel        (desc0_pixel),
    .desc_size         (desc0_size),
    .desc_ts           (desc0_ts),
    .desc_depth        (desc0_depth),
    .desc_truncated    (desc0_truncated),
    .desc_no_cathode   (desc0_no_cathode),
    .desc_close_stamp  (desc0_close_stamp),
    .desc_age          (desc0_age),
    .desc_issue        (desc0_issue),
    .desc_record_credit (desc0_record_credit),
    .horizon           (module_horizon[15:0]),
    .horizon_age       (module_horizon_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .idle              (module_idle[0]),
    .stamp_aged        (module_aged[0]),
    .hit_accepted      (hit_accepted[0]),
    .hit_truncated     (hit_truncated[0]),
    .hit_late          (hit_late[0])
  );

  evr_correct #(.MODULE_ID(0)) u_correct0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .soft_reset       (link_reset[0]),
    .scan_en          (scan_en),
    .desc_valid       (desc0_valid),
    .desc_amplitude   (desc0_amplitude),
    .desc_last        (desc0_last),
    .desc_pixel       (desc0_pixel),
    .desc_size        (desc0_size),
    .desc_ts          (desc0_ts),
    .desc_depth       (desc0_depth),
    .desc_truncated   (desc0_truncated),
    .desc_no_cathode  (desc0_no_cathode),
    .desc_close_stamp (desc0_close_stamp),
    .desc_age         (desc0_age),
    .desc_issue       (desc0_issue),
    .desc_record_credit (desc0_record_credit),
    .ret_valid        (ret_valid[0]),
    .ret_data         (ret_data[31:0]),
    .module_horizon   (module_horizon[15:0]),
    .module_horizon_age (module_horizon_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .module_idle      (module_idle[0]),
    .cycle_count      (cycle_count),
    .timebase_epoch   (timebase_epoch),
    .rec_valid        (rec_valid[0]),
    .rec_data         (rec_data[63:0]),
    .rec_stamp        (rec_stamp[7:0]),
    .rec_age          (rec_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .rec_ready        (rec_ready[0]),
    .horizon          (horizon[15:0]),
    .horizon_age      (horizon_age[evr_pkg::AGE_WIDTH*0 +: evr_pkg::AGE_WIDTH]),
    .idle             (idle[0]),
    .stamp_aged       (correct_aged[0]),
    .lookup_done      (lookup_done[0]),
    .lookup_cycles    (lookup_cycles[3:0])
  );

  // Link 1
  evr_clock_mux u_fe1_clock_mux (
    .clk0    (fe1_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fe_clock[1])
  );

  evr_reset_sync u_fe1_reset_sync (
    .clk        (fe_clock[1]),
    .arst_n     (rst_n && !link_reset[1]),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (fe_rst_n[1])
  );

  evr_rx #(.LINK(1)) u_rx1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (link_reset[1]),
    .scan_en       (scan_en),
    .fe_clk        (fe_clock[1]),
    .fe_rst_n      (fe_rst_n[1]),
    .fe_frame      (fe1_frame),
    .fe_data       (fe1_data),
    .timebase_gray (timebase_gray),
    .hit_valid     (hit_valid[1]),
    .hit_word      (hit_word[71:36]),
    .hit_pop       (hit_pop[1]),
    .hit_age       (hit_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .timebase_epoch (timebase_epoch),
    .intake_held   (intake_held),
    .stamp_aged    (fifo_aged[1]),
    .hit_lost      (hit_lost[1]),
    .framing_error (framing_error[1])
  );

  evr_module #(.MODULE_ID(1)) u_module1 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .soft_reset        (link_reset[1]),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[1]),
    .hit_word          (hit_word[71:36]),
    .hit_pop           (hit_pop[1]),
    .hit_age           (hit_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .trigger_threshold (trigger_threshold),
    .window_length     (window_length),
    .pretrigger_length (pretrigger_length),
    .timeout           (timeout),
    .tick_divider      (tick_divider),
    .depth_thresholds  (depth_thresholds),
    .cycle_count       (cycle_count),
    .timebase_epoch    (timebase_epoch),
    .lane_req_valid    (req_valid[1]),
    .lane_req_bank     (req_bank[5:3]),
    .lane_req_addr     (req_addr[17:9]),
    .lane_req_half     (req_half[1]),
    .lane_req_grant    (req_grant[1]),
    .desc_valid        (desc1_valid),
    .desc_amplitude    (desc1_amplitude),
    .desc_last         (desc1_last),
    .desc_pixel        (desc1_pixel),
    .desc_size         (desc1_size),
    .desc_ts           (desc1_ts),
    .desc_depth        (desc1_depth),
    .desc_truncated    (desc1_truncated),
    .desc_no_cathode   (desc1_no_cathode),
    .desc_close_stamp  (desc1_close_stamp),
    .desc_age          (desc1_age),
    .desc_issue        (desc1_issue),
    .desc_record_credit (desc1_record_credit),
    .horizon           (module_horizon[31:16]),
    .horizon_age       (module_horizon_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .idle              (module_idle[1]),
    .stamp_aged        (module_aged[1]),
    .hit_accepted      (hit_accepted[1]),
    .hit_truncated     (hit_truncated[1]),
    .hit_late          (hit_late[1])
  );

  evr_correct #(.MODULE_ID(1)) u_correct1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .soft_reset       (link_reset[1]),
    .scan_en          (scan_en),
    .desc_valid       (desc1_valid),
    .desc_amplitude   (desc1_amplitude),
    .desc_last        (desc1_last),
    .desc_pixel       (desc1_pixel),
    .desc_size        (desc1_size),
    .desc_ts          (desc1_ts),
    .desc_depth       (desc1_depth),
    .desc_truncated   (desc1_truncated),
    .desc_no_cathode  (desc1_no_cathode),
    .desc_close_stamp (desc1_close_stamp),
    .desc_age         (desc1_age),
    .desc_issue       (desc1_issue),
    .desc_record_credit (desc1_record_credit),
    .ret_valid        (ret_valid[1]),
    .ret_data         (ret_data[63:32]),
    .module_horizon   (module_horizon[31:16]),
    .module_horizon_age (module_horizon_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .module_idle      (module_idle[1]),
    .cycle_count      (cycle_count),
    .timebase_epoch   (timebase_epoch),
    .rec_valid        (rec_valid[1]),
    .rec_data         (rec_data[127:64]),
    .rec_stamp        (rec_stamp[15:8]),
    .rec_age          (rec_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .rec_ready        (rec_ready[1]),
    .horizon          (horizon[31:16]),
    .horizon_age      (horizon_age[evr_pkg::AGE_WIDTH*1 +: evr_pkg::AGE_WIDTH]),
    .idle             (idle[1]),
    .stamp_aged       (correct_aged[1]),
    .lookup_done      (lookup_done[1]),
    .lookup_cycles    (lookup_cycles[7:4])
  );

  // Link 2
  evr_clock_mux u_fe2_clock_mux (
    .clk0    (fe2_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fe_clock[2])
  );

  evr_reset_sync u_fe2_reset_sync (
    .clk        (fe_clock[2]),
    .arst_n     (rst_n && !link_reset[2]),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (fe_rst_n[2])
  );

  evr_rx #(.LINK(2)) u_rx2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (link_reset[2]),
    .scan_en       (scan_en),
    .fe_clk        (fe_clock[2]),
    .fe_rst_n      (fe_rst_n[2]),
    .fe_frame      (fe2_frame),
    .fe_data       (fe2_data),
    .timebase_gray (timebase_gray),
    .hit_valid     (hit_valid[2]),
    .hit_word      (hit_word[107:72]),
    .hit_pop       (hit_pop[2]),
    .hit_age       (hit_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .timebase_epoch (timebase_epoch),
    .intake_held   (intake_held),
    .stamp_aged    (fifo_aged[2]),
    .hit_lost      (hit_lost[2]),
    .framing_error (framing_error[2])
  );

  evr_module #(.MODULE_ID(2)) u_module2 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .soft_reset        (link_reset[2]),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[2]),
    .hit_word          (hit_word[107:72]),
    .hit_pop           (hit_pop[2]),
    .hit_age           (hit_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .trigger_threshold (trigger_threshold),
    .window_length     (window_length),
    .pretrigger_length (pretrigger_length),
    .timeout           (timeout),
    .tick_divider      (tick_divider),
    .depth_thresholds  (depth_thresholds),
    .cycle_count       (cycle_count),
    .timebase_epoch    (timebase_epoch),
    .lane_req_valid    (req_valid[2]),
    .lane_req_bank     (req_bank[8:6]),
    .lane_req_addr     (req_addr[26:18]),
    .lane_req_half     (req_half[2]),
    .lane_req_grant    (req_grant[2]),
    .desc_valid        (desc2_valid),
    .desc_amplitude    (desc2_amplitude),
    .desc_last         (desc2_last),
    .desc_pixel        (desc2_pixel),
    .desc_size         (desc2_size),
    .desc_ts           (desc2_ts),
    .desc_depth        (desc2_depth),
    .desc_truncated    (desc2_truncated),
    .desc_no_cathode   (desc2_no_cathode),
    .desc_close_stamp  (desc2_close_stamp),
    .desc_age          (desc2_age),
    .desc_issue        (desc2_issue),
    .desc_record_credit (desc2_record_credit),
    .horizon           (module_horizon[47:32]),
    .horizon_age       (module_horizon_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .idle              (module_idle[2]),
    .stamp_aged        (module_aged[2]),
    .hit_accepted      (hit_accepted[2]),
    .hit_truncated     (hit_truncated[2]),
    .hit_late          (hit_late[2])
  );

  evr_correct #(.MODULE_ID(2)) u_correct2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .soft_reset       (link_reset[2]),
    .scan_en          (scan_en),
    .desc_valid       (desc2_valid),
    .desc_amplitude   (desc2_amplitude),
    .desc_last        (desc2_last),
    .desc_pixel       (desc2_pixel),
    .desc_size        (desc2_size),
    .desc_ts          (desc2_ts),
    .desc_depth       (desc2_depth),
    .desc_truncated   (desc2_truncated),
    .desc_no_cathode  (desc2_no_cathode),
    .desc_close_stamp (desc2_close_stamp),
    .desc_age         (desc2_age),
    .desc_issue       (desc2_issue),
    .desc_record_credit (desc2_record_credit),
    .ret_valid        (ret_valid[2]),
    .ret_data         (ret_data[95:64]),
    .module_horizon   (module_horizon[47:32]),
    .module_horizon_age (module_horizon_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .module_idle      (module_idle[2]),
    .cycle_count      (cycle_count),
    .timebase_epoch   (timebase_epoch),
    .rec_valid        (rec_valid[2]),
    .rec_data         (rec_data[191:128]),
    .rec_stamp        (rec_stamp[23:16]),
    .rec_age          (rec_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .rec_ready        (rec_ready[2]),
    .horizon          (horizon[47:32]),
    .horizon_age      (horizon_age[evr_pkg::AGE_WIDTH*2 +: evr_pkg::AGE_WIDTH]),
    .idle             (idle[2]),
    .stamp_aged       (correct_aged[2]),
    .lookup_done      (lookup_done[2]),
    .lookup_cycles    (lookup_cycles[11:8])
  );

  // Link 3
  evr_clock_mux u_fe3_clock_mux (
    .clk0    (fe3_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (fe_clock[3])
  );

  evr_reset_sync u_fe3_reset_sync (
    .clk        (fe_clock[3]),
    .arst_n     (rst_n && !link_reset[3]),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (fe_rst_n[3])
  );

  evr_rx #(.LINK(3)) u_rx3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (link_reset[3]),
    .scan_en       (scan_en),
    .fe_clk        (fe_clock[3]),
    .fe_rst_n      (fe_rst_n[3]),
    .fe_frame      (fe3_frame),
    .fe_data       (fe3_data),
    .timebase_gray (timebase_gray),
    .hit_valid     (hit_valid[3]),
    .hit_word      (hit_word[143:108]),
    .hit_pop       (hit_pop[3]),
    .hit_age       (hit_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .timebase_epoch (timebase_epoch),
    .intake_held   (intake_held),
    .stamp_aged    (fifo_aged[3]),
    .hit_lost      (hit_lost[3]),
    .framing_error (framing_error[3])
  );

  evr_module #(.MODULE_ID(3)) u_module3 (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .soft_reset        (link_reset[3]),
    .scan_en           (scan_en),
    .hit_valid         (hit_valid[3]),
    .hit_word          (hit_word[143:108]),
    .hit_pop           (hit_pop[3]),
    .hit_age           (hit_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .trigger_threshold (trigger_threshold),
    .window_length     (window_length),
    .pretrigger_length (pretrigger_length),
    .timeout           (timeout),
    .tick_divider      (tick_divider),
    .depth_thresholds  (depth_thresholds),
    .cycle_count       (cycle_count),
    .timebase_epoch    (timebase_epoch),
    .lane_req_valid    (req_valid[3]),
    .lane_req_bank     (req_bank[11:9]),
    .lane_req_addr     (req_addr[35:27]),
    .lane_req_half     (req_half[3]),
    .lane_req_grant    (req_grant[3]),
    .desc_valid        (desc3_valid),
    .desc_amplitude    (desc3_amplitude),
    .desc_last         (desc3_last),
    .desc_pixel        (desc3_pixel),
    .desc_size         (desc3_size),
    .desc_ts           (desc3_ts),
    .desc_depth        (desc3_depth),
    .desc_truncated    (desc3_truncated),
    .desc_no_cathode   (desc3_no_cathode),
    .desc_close_stamp  (desc3_close_stamp),
    .desc_age          (desc3_age),
    .desc_issue        (desc3_issue),
    .desc_record_credit (desc3_record_credit),
    .horizon           (module_horizon[63:48]),
    .horizon_age       (module_horizon_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .idle              (module_idle[3]),
    .stamp_aged        (module_aged[3]),
    .hit_accepted      (hit_accepted[3]),
    .hit_truncated     (hit_truncated[3]),
    .hit_late          (hit_late[3])
  );

  evr_correct #(.MODULE_ID(3)) u_correct3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .soft_reset       (link_reset[3]),
    .scan_en          (scan_en),
    .desc_valid       (desc3_valid),
    .desc_amplitude   (desc3_amplitude),
    .desc_last        (desc3_last),
    .desc_pixel       (desc3_pixel),
    .desc_size        (desc3_size),
    .desc_ts          (desc3_ts),
    .desc_depth       (desc3_depth),
    .desc_truncated   (desc3_truncated),
    .desc_no_cathode  (desc3_no_cathode),
    .desc_close_stamp (desc3_close_stamp),
    .desc_age         (desc3_age),
    .desc_issue       (desc3_issue),
    .desc_record_credit (desc3_record_credit),
    .ret_valid        (ret_valid[3]),
    .ret_data         (ret_data[127:96]),
    .module_horizon   (module_horizon[63:48]),
    .module_horizon_age (module_horizon_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .module_idle      (module_idle[3]),
    .cycle_count      (cycle_count),
    .timebase_epoch   (timebase_epoch),
    .rec_valid        (rec_valid[3]),
    .rec_data         (rec_data[255:192]),
    .rec_stamp        (rec_stamp[31:24]),
    .rec_age          (rec_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .rec_ready        (rec_ready[3]),
    .horizon          (horizon[63:48]),
    .horizon_age      (horizon_age[evr_pkg::AGE_WIDTH*3 +: evr_pkg::AGE_WIDTH]),
    .idle             (idle[3]),
    .stamp_aged       (correct_aged[3]),
    .lookup_done      (lookup_done[3]),
    .lookup_cycles    (lookup_cycles[15:12])
  );

  // Gain banks and lanes
  evr_xbar u_xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .soft_reset (datapath_reset),
    .lane_reset (link_reset),
    .req_valid  (req_valid),
    .req_bank   (req_bank),
    .req_addr   (req_addr),
    .req_half   (req_half),
    .req_grant  (req_grant),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .gain_req   (gain_req),
    .gain_write (gain_write),
    .gain_bank  (gain_bank),
    .gain_addr  (gain_addr),
    .gain_half  (gain_half),
    .gain_wdata (gain_wdata),
    .gain_done  (gain_done),
    .gain_rdata (gain_rdata)
  );

  // Merge
  evr_merge u_merge (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .soft_reset         (datapath_reset),
    .input_reset        (link_reset),
    .rec_valid          (rec_valid),
    .rec_data           (rec_data),
    .rec_stamp          (rec_stamp),
    .rec_age            (rec_age),
    .rec_ready          (rec_ready),
    .horizon            (horizon),
    .horizon_age        (horizon_age),
    .idle               (idle),
    .timebase_epoch     (timebase_epoch),
    .coincidence_window (coincidence_window),
    .cycle_count        (cycle_count),
    .stamp_aged         (merge_aged),
    .wr_valid           (wr_valid),
    .wr_data            (wr_data),
    .wr_ready           (wr_ready),
    .w2b_done           (w2b_done),
    .w2b_module         (w2b_module),
    .w2b_cycles         (w2b_cycles)
  );

  // Output domain
  evr_clock_mux u_output_clock_mux (
    .clk0    (out_refclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (output_clock)
  );

  // Output domain resets
  // Only the chip reset clears the pads' valid and data flops without a
  // clock. The output-link reset is synchronized and asserts just after a
  // rising out_refclk edge, so the pads change only at out_clk edges and a
  // record that the buffer counts as started has shown its first beat whole.
  evr_reset_sync u_output_reset_sync (
    .clk        (output_clock),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (output_pad_rst_n)
  );

  evr_sync #(.WIDTH(1)) u_output_soft_sync (
    .clk   (output_clock),
    .rst_n (output_pad_rst_n),
    .d     (output_reset),
    .q     (output_soft_reset)
  );

  assign output_rst_n = test_mode ? rst_n : output_pad_rst_n && !output_soft_reset;

  evr_outbuf u_outbuf (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .soft_reset    (output_reset),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .level         (buffer_level),
    .discard_done  (discard_done),
    .discard_count (discard_count),
    .read_in_reset (read_in_reset),
    .rd_clk        (output_clock),
    .rd_rst_n      (output_rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_pop        (rd_pop),
    .rd_done       (rd_done)
  );

  evr_link_tx u_link_tx (
    .clk       (output_clock),
    .rst_n     (output_rst_n),
    .pad_rst_n (output_pad_rst_n),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_pop    (rd_pop),
    .rd_done   (rd_done),
    .out_hold  (out_hold),
    .test_mode (test_mode),
    .scan_data (scan_out),
    .out_clk   (out_clk),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  // Scan ports
  // The flow stitches the chains and drives scan_out; the link's output
  // cells carry them to the pads in test mode.
  assign scan_out = '0;

endmodule
