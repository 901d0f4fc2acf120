module tully_ptr (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       frame_sync,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out,
  input  wire       rx_a_clk,
  input  wire       rx_a_frame,
  input  wire [7:0] rx_a_data,
  input  wire       rx_b_clk,
  input  wire       rx_b_frame,
  input  wire [7:0] rx_b_data,
  input  wire       tx_clk,
  output wire       tx_clk_out,
  output wire       tx_frame,
  output wire [7:0] tx_data,
  input  wire       tx_stall,
  output wire [1:0] status
);

  wire        clk_core;
  wire        rst_n_core;
  wire        frame_sync_core;
  wire        test_mode_core;
  wire        scan_en_core;
  wire [1:0]  scan_in_core;
  wire [1:0]  scan_out_core;
  wire [1:0]  chain_end;
  wire        rx_a_clk_core;
  wire        rx_a_frame_core;
  wire [7:0]  rx_a_data_core;
  wire        rx_b_clk_core;
  wire        rx_b_frame_core;
  wire [7:0]  rx_b_data_core;
  wire        tx_clk_core;
  wire        tx_clk_out_core;
  wire        tx_frame_core;
  wire [7:0]  tx_data_core;
  wire        tx_stall_core;
  wire [1:0]  status_core;

  // input pads
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_frame_sync (
    .pad (frame_sync),
    .p2c (frame_sync_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  sg13g2_IOPadIn u_pad_rx_a_clk (
    .pad (rx_a_clk),
    .p2c (rx_a_clk_core)
  );

  sg13g2_IOPadIn u_pad_rx_a_frame (
    .pad (rx_a_frame),
    .p2c (rx_a_frame_core)
  );

  sg13g2_IOPadIn u_pad_rx_a_data_0 (
    .pad (rx_a_data[0]),
    .p2c (rx_a_data_core[0])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_1 (
    .pad (rx_a_data[1]),
    .p2c (rx_a_data_core[1])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_2 (
    .pad (rx_a_data[2]),
    .p2c (rx_a_data_core[2])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_3 (
    .pad (rx_a_data[3]),
    .p2c (rx_a_data_core[3])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_4 (
    .pad (rx_a_data[4]),
    .p2c (rx_a_data_core[4])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_5 (
    .pad (rx_a_data[5]),
    .p2c (rx_a_data_core[5])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_6 (
    .pad (rx_a_data[6]),
    .p2c (rx_a_data_core[6])
  );

  sg13g2_IOPadIn u_pad_rx_a_data_7 (
    .pad (rx_a_data[7]),
    .p2c (rx_a_data_core[7])
  );

  sg13g2_IOPadIn u_pad_rx_b_clk (
    .pad (rx_b_clk),
    .p2c (rx_b_clk_core)
  );

  sg13g2_IOPadIn u_pad_rx_b_frame (
    .pad (rx_b_frame),
    .p2c (rx_b_frame_core)
  );

  sg13g2_IOPadIn u_pad_rx_b_data_0 (
    .pad (rx_b_data[0]),
    .p2c (rx_b_data_core[0])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_1 (
    .pad (rx_b_data[1]),
    .p2c (rx_b_data_core[1])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_2 (
    .pad (rx_b_data[2]),
    .p2c (rx_b_data_core[2])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_3 (
    .pad (rx_b_data[3]),
    .p2c (rx_b_data_core[3])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_4 (
    .pad (rx_b_data[4]),
    .p2c (rx_b_data_core[4])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_5 (
    .pad (rx_b_data[5]),
    .p2c (rx_b_data_core[5])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_6 (
    .pad (rx_b_data[6]),
    .p2c (rx_b_data_core[6])
  );

  sg13g2_IOPadIn u_pad_rx_b_data_7 (
    .pad (rx_b_data[7]),
    .p2c (rx_b_data_core[7])
  );

  sg13g2_IOPadIn u_pad_tx_clk (
    .pad (tx_clk),
    .p2c (tx_clk_core)
  );

  sg13g2_IOPadIn u_pad_tx_stall (
    .pad (tx_stall),
    .p2c (tx_stall_core)
  );

  // output pads
  sg13g2_IOPadOut30mA u_pad_tx_clk_out (
    .pad (tx_clk_out),
    .c2p (tx_clk_out_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx_frame (
    .pad (tx_frame),
    .c2p (tx_frame_core)
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_0 (
    .pad (tx_data[0]),
    .c2p (tx_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_1 (
    .pad (tx_data[1]),
    .c2p (tx_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_2 (
    .pad (tx_data[2]),
    .c2p (tx_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_3 (
    .pad (tx_data[3]),
    .c2p (tx_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_4 (
    .pad (tx_data[4]),
    .c2p (tx_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_5 (
    .pad (tx_data[5]),
    .c2p (tx_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_6 (
    .pad (tx_data[6]),
    .c2p (tx_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_tx_data_7 (
    .pad (tx_data[7]),
    .c2p (tx_data_core[7])
  );

  sg13g2_IOPadOut16mA u_pad_status_0 (
    .pad (status[0]),
    .c2p (status_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_status_1 (
    .pad (status[1]),
    .c2p (status_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south2 ();

  // clocks
  wire rx_a_link_clk;
  wire rx_b_link_clk;
  wire tx_link_clk;

  clock_mux u_clock_mux_rx_a (
    .link_clk  (rx_a_clk_core),
    .test_clk  (clk_core),
    .test_mode (test_mode_core),
    .clk_out   (rx_a_link_clk)
  );

  clock_mux u_clock_mux_rx_b (
    .link_clk  (rx_b_clk_core),
    .test_clk  (clk_core),
    .test_mode (test_mode_core),
    .clk_out   (rx_b_link_clk)
  );

  clock_mux u_clock_mux_tx (
    .link_clk  (tx_clk_core),
    .test_clk  (clk_core),
    .test_mode (test_mode_core),
    .clk_out   (tx_link_clk)
  );

  clock_inverter u_clock_inverter_tx (
    .clk   (tx_link_clk),
    .clk_n (tx_clk_out_core)
  );

  // resets
  wire core_rst_n;
  wire rx_a_rst_n;
  wire rx_b_rst_n;
  wire tx_rst_n;
  wire rx_a_reset_req;
  wire rx_b_reset_req;
  wire tx_reset_req;
  wire rx_a_clear;
  wire rx_b_clear;
  wire tx_clear;
  wire rx_a_async_rst_n;
  wire rx_b_async_rst_n;
  wire tx_async_rst_n;

  // control register resets are blocked in test mode
  assign rx_a_clear = rx_a_reset_req && !test_mode_core;
  assign rx_b_clear = rx_b_reset_req && !test_mode_core;
  assign tx_clear = tx_reset_req && !test_mode_core;
  assign rx_a_async_rst_n = rst_n_core && !rx_a_clear;
  assign rx_b_async_rst_n = rst_n_core && !rx_b_clear;
  assign tx_async_rst_n = rst_n_core && !tx_clear;

  // link domain resets seen in clk for STATUS
  // a domain whose clock is stopped stays in reset after its request ends,
  // so STATUS follows the domain's own reset and not only the request
  wire [2:0] link_rst_n_seen;
  wire [2:0] link_in_reset;

  sync_cell u_sync_rx_a_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_a_rst_n),
    .q     (link_rst_n_seen[0])
  );

  sync_cell u_sync_rx_b_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_b_rst_n),
    .q     (link_rst_n_seen[1])
  );

  sync_cell u_sync_tx_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (tx_rst_n),
    .q     (link_rst_n_seen[2])
  );

  assign link_in_reset = {tx_clear, rx_b_clear, rx_a_clear} | ~link_rst_n_seen;

  reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .test_mode   (test_mode_core),
    .async_rst_n (rst_n_core),
    .sync_rst_n  (core_rst_n)
  );

  reset_sync u_reset_sync_rx_a (
    .clk         (rx_a_link_clk),
    .test_mode   (test_mode_core),
    .async_rst_n (rx_a_async_rst_n),
    .sync_rst_n  (rx_a_rst_n)
  );

  reset_sync u_reset_sync_rx_b (
    .clk         (rx_b_link_clk),
    .test_mode   (test_mode_core),
    .async_rst_n (rx_b_async_rst_n),
    .sync_rst_n  (rx_b_rst_n)
  );

  reset_sync u_reset_sync_tx (
    .clk         (tx_link_clk),
    .test_mode   (test_mode_core),
    .async_rst_n (tx_async_rst_n),
    .sync_rst_n  (tx_rst_n)
  );

  // frame sync
  wire frame_sync_seen;

  sync_cell u_sync_frame_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (frame_sync_core),
    .q     (frame_sync_seen)
  );

  // receivers
  wire        rx_a_wr_valid;
  wire [47:0] rx_a_wr_word;
  wire        rx_a_wr_full;
  wire        rx_a_drop_hit_toggle;
  wire        rx_a_drop_other_toggle;
  wire        rx_a_framing_toggle;
  wire        rx_b_wr_valid;
  wire [47:0] rx_b_wr_word;
  wire        rx_b_wr_full;
  wire        rx_b_drop_hit_toggle;
  wire        rx_b_drop_other_toggle;
  wire        rx_b_framing_toggle;

  rx_link u_rx_a (
    .link_clk          (rx_a_link_clk),
    .link_rst_n        (rx_a_rst_n),
    .rx_frame          (rx_a_frame_core),
    .rx_data           (rx_a_data_core),
    .wr_valid          (rx_a_wr_valid),
    .wr_word           (rx_a_wr_word),
    .wr_full           (rx_a_wr_full),
    .drop_hit_toggle   (rx_a_drop_hit_toggle),
    .drop_other_toggle (rx_a_drop_other_toggle),
    .framing_toggle    (rx_a_framing_toggle)
  );

  rx_link u_rx_b (
    .link_clk          (rx_b_link_clk),
    .link_rst_n        (rx_b_rst_n),
    .rx_frame          (rx_b_frame_core),
    .rx_data           (rx_b_data_core),
    .wr_valid          (rx_b_wr_valid),
    .wr_word           (rx_b_wr_word),
    .wr_full           (rx_b_wr_full),
    .drop_hit_toggle   (rx_b_drop_hit_toggle),
    .drop_other_toggle (rx_b_drop_other_toggle),
    .framing_toggle    (rx_b_framing_toggle)
  );

  // receive fifos
  wire [47:0] fifo_a_word;
  wire        fifo_a_valid;
  wire [47:0] fifo_a_next_word;
  wire        fifo_a_next_valid;
  wire        fifo_a_pop;
  wire [47:0] fifo_b_word;
  wire        fifo_b_valid;
  wire [47:0] fifo_b_next_word;
  wire        fifo_b_next_valid;
  wire        fifo_b_pop;

  word_fifo u_fifo_a (
    .wr_clk        (rx_a_link_clk),
    .wr_rst_n      (rx_a_rst_n),
    .wr_valid      (rx_a_wr_valid),
    .wr_word       (rx_a_wr_word),
    .wr_full       (rx_a_wr_full),
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rd_clear      (rx_a_clear),
    .rd_pop        (fifo_a_pop),
    .rd_valid      (fifo_a_valid),
    .rd_word       (fifo_a_word),
    .rd_next_valid (fifo_a_next_valid),
    .rd_next_word  (fifo_a_next_word)
  );

  word_fifo u_fifo_b (
    .wr_clk        (rx_b_link_clk),
    .wr_rst_n      (rx_b_rst_n),
    .wr_valid      (rx_b_wr_valid),
    .wr_word       (rx_b_wr_word),
    .wr_full       (rx_b_wr_full),
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .rd_clear      (rx_b_clear),
    .rd_pop        (fifo_b_pop),
    .rd_valid      (fifo_b_valid),
    .rd_word       (fifo_b_word),
    .rd_next_valid (fifo_b_next_valid),
    .rd_next_word  (fifo_b_next_word)
  );

  // hit scheduler
  wire        hit_a_take;
  wire        hit_b_take;
  wire        cfg_word_valid;
  wire        cfg_busy;
  wire [1:0]  bad_type;
  wire        cal_req;
  wire        cal_end;
  wire        cal_grant_a;
  wire        cal_grant_b;
  wire [9:0]  free_count;
  wire [5:0]  hold_count;
  wire        answer_pending;
  wire        output_blocked;
  wire        cfg_flush;
  wire        flush_active;

  hit_scheduler u_scheduler (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .fifo_a_word       (fifo_a_word),
    .fifo_a_valid      (fifo_a_valid),
    .fifo_a_next_word  (fifo_a_next_word),
    .fifo_a_next_valid (fifo_a_next_valid),
    .fifo_a_pop        (fifo_a_pop),
    .fifo_b_word       (fifo_b_word),
    .fifo_b_valid      (fifo_b_valid),
    .fifo_b_next_word  (fifo_b_next_word),
    .fifo_b_next_valid (fifo_b_next_valid),
    .fifo_b_pop        (fifo_b_pop),
    .hit_a_take        (hit_a_take),
    .hit_b_take        (hit_b_take),
    .cfg_word_valid    (cfg_word_valid),
    .cfg_busy          (cfg_busy),
    .bad_type          (bad_type),
    .cal_req           (cal_req),
    .cal_end           (cal_end),
    .cal_grant_a       (cal_grant_a),
    .cal_grant_b       (cal_grant_b),
    .free_count        (free_count),
    .hold_count        (hold_count),
    .answer_pending    (answer_pending),
    .output_blocked    (output_blocked),
    .rx_a_reset_req    (rx_a_reset_req),
    .rx_b_reset_req    (rx_b_reset_req),
    .frame_sync        (frame_sync_seen),
    .cfg_flush         (cfg_flush),
    .flush_active      (flush_active)
  );

  // calibration
  wire        cal_write;
  wire [7:0]  cal_addr;
  wire [15:0] cal_wdata;
  wire [15:0] cal_a_rdata;
  wire        cal_a_rvalid;
  wire [15:0] cal_b_rdata;
  wire        cal_b_rvalid;

  wire [3:0]  hit_a_valid;
  wire        hit_a_any;
  wire [3:0]  hit_a_strip;
  wire [23:0] hit_a_time;
  wire [5:0]  hit_a_charge;
  wire [15:0] hit_a_scale;
  wire [7:0]  hit_a_ghost;
  wire [3:0]  hit_b_valid;
  wire        hit_b_any;
  wire [3:0]  hit_b_strip;
  wire [23:0] hit_b_time;
  wire [5:0]  hit_b_charge;
  wire [15:0] hit_b_scale;
  wire [7:0]  hit_b_ghost;

  calibrate u_cal_a (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .fifo_word  (fifo_a_word),
    .hit_take   (hit_a_take),
    .cal_grant  (cal_grant_a),
    .cal_write  (cal_write),
    .cal_addr   (cal_addr),
    .cal_wdata  (cal_wdata),
    .cal_rdata  (cal_a_rdata),
    .cal_rvalid (cal_a_rvalid),
    .hit_valid  (hit_a_valid),
    .hit_any    (hit_a_any),
    .hit_strip  (hit_a_strip),
    .hit_time   (hit_a_time),
    .hit_charge (hit_a_charge),
    .hit_scale  (hit_a_scale),
    .hit_ghost  (hit_a_ghost)
  );

  calibrate u_cal_b (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .fifo_word  (fifo_b_word),
    .hit_take   (hit_b_take),
    .cal_grant  (cal_grant_b),
    .cal_write  (cal_write),
    .cal_addr   (cal_addr),
    .cal_wdata  (cal_wdata),
    .cal_rdata  (cal_b_rdata),
    .cal_rvalid (cal_b_rvalid),
    .hit_valid  (hit_b_valid),
    .hit_any    (hit_b_any),
    .hit_strip  (hit_b_strip),
    .hit_time   (hit_b_time),
    .hit_charge (hit_b_charge),
    .hit_scale  (hit_b_scale),
    .hit_ghost  (hit_b_ghost)
  );

  // configuration
  wire [15:0] cfg_window;
  wire [15:0] cfg_margin;
  wire        ans_valid;
  wire [47:0] ans_data;
  wire        ans_first;
  wire        ans_ready;
  wire [3:0]  ev_pair;
  wire [3:0]  ev_overflow;
  wire [3:0]  ev_search_limit;
  wire [1:0]  ev_ghost;
  wire        ev_cluster;

  config_unit u_config (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .cfg_word_valid         (cfg_word_valid),
    .cfg_word               (fifo_a_word),
    .cfg_busy               (cfg_busy),
    .answer_pending         (answer_pending),
    .cal_req                (cal_req),
    .cal_end                (cal_end),
    .cal_write              (cal_write),
    .cal_addr               (cal_addr),
    .cal_wdata              (cal_wdata),
    .cal_grant_a            (cal_grant_a),
    .cal_grant_b            (cal_grant_b),
    .cal_a_rdata            (cal_a_rdata),
    .cal_a_rvalid           (cal_a_rvalid),
    .cal_b_rdata            (cal_b_rdata),
    .cal_b_rvalid           (cal_b_rvalid),
    .cfg_window             (cfg_window),
    .cfg_margin             (cfg_margin),
    .flush_active           (flush_active),
    .link_in_reset          (link_in_reset),
    .rx_a_reset_req         (rx_a_reset_req),
    .rx_b_reset_req         (rx_b_reset_req),
    .tx_reset_req           (tx_reset_req),
    .ans_valid              (ans_valid),
    .ans_data               (ans_data),
    .ans_first              (ans_first),
    .ans_ready              (ans_ready),
    .ev_pair                (ev_pair),
    .ev_overflow            (ev_overflow),
    .ev_search_limit        (ev_search_limit),
    .ev_ghost               (ev_ghost),
    .ev_cluster             (ev_cluster),
    .bad_type               (bad_type),
    .rx_a_drop_hit_toggle   (rx_a_drop_hit_toggle),
    .rx_a_drop_other_toggle (rx_a_drop_other_toggle),
    .rx_a_framing_toggle    (rx_a_framing_toggle),
    .rx_b_drop_hit_toggle   (rx_b_drop_hit_toggle),
    .rx_b_drop_other_toggle (rx_b_drop_other_toggle),
    .rx_b_framing_toggle    (rx_b_framing_toggle),
    .status                 (status_core)
  );

  // lanes, chain 0 through lanes 0 and 1, chain 1 through lanes 2 and 3
  wire [3:0]   res_valid;
  wire [191:0] res_data;
  wire [31:0]  res_ghost;
  wire [1:0]   chain_middle;

  // scan outputs held low outside shift, so the pads stay quiet in operation
  assign scan_out_core = chain_end & {2{scan_en_core}};

  tully_lane u_lane_0 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_core),
    .test_mode       (test_mode_core),
    .scan_in         (scan_in_core[0]),
    .scan_out        (chain_middle[0]),
    .hit_a_valid     (hit_a_valid[0]),
    .hit_a_any       (hit_a_any),
    .hit_a_strip     (hit_a_strip),
    .hit_a_time      (hit_a_time),
    .hit_a_charge    (hit_a_charge),
    .hit_a_scale     (hit_a_scale),
    .hit_a_ghost     (hit_a_ghost),
    .hit_b_valid     (hit_b_valid[0]),
    .hit_b_any       (hit_b_any),
    .hit_b_strip     (hit_b_strip),
    .hit_b_time      (hit_b_time),
    .hit_b_charge    (hit_b_charge),
    .hit_b_scale     (hit_b_scale),
    .hit_b_ghost     (hit_b_ghost),
    .cfg_window      (cfg_window),
    .cfg_margin      (cfg_margin),
    .cfg_flush       (cfg_flush),
    .res_valid       (res_valid[0]),
    .res_data        (res_data[47:0]),
    .res_ghost       (res_ghost[7:0]),
    .ev_pair         (ev_pair[0]),
    .ev_overflow     (ev_overflow[0]),
    .ev_search_limit (ev_search_limit[0])
  );

  tully_lane u_lane_1 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_core),
    .test_mode       (test_mode_core),
    .scan_in         (chain_middle[0]),
    .scan_out        (chain_end[0]),
    .hit_a_valid     (hit_a_valid[1]),
    .hit_a_any       (hit_a_any),
    .hit_a_strip     (hit_a_strip),
    .hit_a_time      (hit_a_time),
    .hit_a_charge    (hit_a_charge),
    .hit_a_scale     (hit_a_scale),
    .hit_a_ghost     (hit_a_ghost),
    .hit_b_valid     (hit_b_valid[1]),
    .hit_b_any       (hit_b_any),
    .hit_b_strip     (hit_b_strip),
    .hit_b_time      (hit_b_time),
    .hit_b_charge    (hit_b_charge),
    .hit_b_scale     (hit_b_scale),
    .hit_b_ghost     (hit_b_ghost),
    .cfg_window      (cfg_window),
    .cfg_margin      (cfg_margin),
    .cfg_flush       (cfg_flush),
    .res_valid       (res_valid[1]),
    .res_data        (res_data[95:48]),
    .res_ghost       (res_ghost[15:8]),
    .ev_pair         (ev_pair[1]),
    .ev_overflow     (ev_overflow[1]),
    .ev_search_limit (ev_search_limit[1])
  );

  tully_lane u_lane_2 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_core),
    .test_mode       (test_mode_core),
    .scan_in         (scan_in_core[1]),
    .scan_out        (chain_middle[1]),
    .hit_a_valid     (hit_a_valid[2]),
    .hit_a_any       (hit_a_any),
    .hit_a_strip     (hit_a_strip),
    .hit_a_time      (hit_a_time),
    .hit_a_charge    (hit_a_charge),
    .hit_a_scale     (hit_a_scale),
    .hit_a_ghost     (hit_a_ghost),
    .hit_b_valid     (hit_b_valid[2]),
    .hit_b_any       (hit_b_any),
    .hit_b_strip     (hit_b_strip),
    .hit_b_time      (hit_b_time),
    .hit_b_charge    (hit_b_charge),
    .hit_b_scale     (hit_b_scale),
    .hit_b_ghost     (hit_b_ghost),
    .cfg_window      (cfg_window),
    .cfg_margin      (cfg_margin),
    .cfg_flush       (cfg_flush),
    .res_valid       (res_valid[2]),
    .res_data        (res_data[143:96]),
    .res_ghost       (res_ghost[23:16]),
    .ev_pair         (ev_pair[2]),
    .ev_overflow     (ev_overflow[2]),
    .ev_search_limit (ev_search_limit[2])
  );

  tully_lane u_lane_3 (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_core),
    .test_mode       (test_mode_core),
    .scan_in         (chain_middle[1]),
    .scan_out        (chain_end[1]),
    .hit_a_valid     (hit_a_valid[3]),
    .hit_a_any       (hit_a_any),
    .hit_a_strip     (hit_a_strip),
    .hit_a_time      (hit_a_time),
    .hit_a_charge    (hit_a_charge),
    .hit_a_scale     (hit_a_scale),
    .hit_a_ghost     (hit_a_ghost),
    .hit_b_valid     (hit_b_valid[3]),
    .hit_b_any       (hit_b_any),
    .hit_b_strip     (hit_b_strip),
    .hit_b_time      (hit_b_time),
    .hit_b_charge    (hit_b_charge),
    .hit_b_scale     (hit_b_scale),
    .hit_b_ghost     (hit_b_ghost),
    .cfg_window      (cfg_window),
    .cfg_margin      (cfg_margin),
    .cfg_flush       (cfg_flush),
    .res_valid       (res_valid[3]),
    .res_data        (res_data[191:144]),
    .res_ghost       (res_ghost[31:24]),
    .ev_pair         (ev_pair[3]),
    .ev_overflow     (ev_overflow[3]),
    .ev_search_limit (ev_search_limit[3])
  );

  // clustering
  wire        queue_wr_valid;
  wire [47:0] queue_wr_data;
  wire        queue_wr_ready;

  cluster_unit u_cluster (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_core),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ghost      (res_ghost),
    .cfg_window     (cfg_window),
    .output_blocked (output_blocked),
    .wr_valid       (queue_wr_valid),
    .wr_data        (queue_wr_data),
    .wr_ready       (queue_wr_ready),
    .ans_valid      (ans_valid),
    .ans_data       (ans_data),
    .ans_first      (ans_first),
    .ans_ready      (ans_ready),
    .hold_count     (hold_count),
    .ev_ghost       (ev_ghost),
    .ev_cluster     (ev_cluster)
  );

  // output queue and transmitter
  wire        tx_word_valid;
  wire [47:0] tx_word;
  wire        tx_word_pop;

  out_queue u_out_queue (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .wr_clear   (tx_clear),
    .wr_valid   (queue_wr_valid),
    .wr_data    (queue_wr_data),
    .wr_ready   (queue_wr_ready),
    .free_count (free_count),
    .tx_clk     (tx_link_clk),
    .tx_rst_n   (tx_rst_n),
    .rd_pop     (tx_word_pop),
    .rd_valid   (tx_word_valid),
    .rd_word    (tx_word)
  );

  tx_link u_tx (
    .tx_clk   (tx_link_clk),
    .tx_rst_n (tx_rst_n),
    .tx_stall (tx_stall_core),
    .rd_valid (tx_word_valid),
    .rd_word  (tx_word),
    .rd_pop   (tx_word_pop),
    .tx_frame (tx_frame_core),
    .tx_data  (tx_data_core)
  );

endmodule
