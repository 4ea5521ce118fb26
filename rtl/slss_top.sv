// ============================================================================
// slss_top.sv
// Sidelink synchronization and S-SSB detector, top level
// ============================================================================

module slss_top
  import slss_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rxclk_a,
  input  logic [11:0] rxa_data,
  input  logic        rxa_frame,
  input  logic        rxa_rst_n,

  input  logic        rxclk_b,
  input  logic [11:0] rxb_data,
  input  logic        rxb_frame,
  input  logic        rxb_rst_n,

  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  input  logic        sync_pps,
  input  logic        sync_bs_frame,
  input  logic        sync_bs_valid,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  input  logic [15:0] cov_data,
  input  logic        cov_valid,
  output logic        cov_ready,

  output logic [31:0] smp_data,
  output logic        smp_valid,
  input  logic        smp_ready,
  output logic        smp_last,

  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Clocks and core reset
  // --------------------------------------------------------------------------
  logic clk;
  logic rst_n;
  logic rxa_clk;
  logic rxb_clk;

  slss_clock_mux u_core_clock_mux (
    .clk_functional (core_clk),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (clk)
  );

  slss_clock_mux u_rxa_clock_mux (
    .clk_functional (rxclk_a),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rxa_clk)
  );

  slss_clock_mux u_rxb_clock_mux (
    .clk_functional (rxclk_b),
    .clk_test       (test_clk),
    .test_mode      (test_mode),
    .clk_out        (rxb_clk)
  );

  slss_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // Chains are stitched by the flow, which drives these ports.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  config_t cfg;

  // --------------------------------------------------------------------------
  // Receive paths
  // --------------------------------------------------------------------------
  logic [25:0] pair_a;
  logic [25:0] pair_b;
  logic        fifo_valid_a;
  logic        fifo_valid_b;
  logic        fifo_ready_a;
  logic        fifo_ready_b;
  logic [25:0] fifo_data_a;
  logic [25:0] fifo_data_b;
  logic [1:0]  rx_held;
  logic [1:0]  fifo_overflow;

  logic        dec_valid_a;
  logic        dec_valid_b;
  logic        dec_sof_a;
  logic        dec_sof_b;
  logic [11:0] dec_index_a;
  logic [11:0] dec_index_b;
  logic [15:0] dec_i_a;
  logic [15:0] dec_i_b;
  logic [15:0] dec_q_a;
  logic [15:0] dec_q_b;

  logic [1:0]       rot_valid;
  logic [1:0]       rot_sof;
  logic [1:0][11:0] rot_index;
  logic [1:0][15:0] rot_i;
  logic [1:0][15:0] rot_q;

  slss_rx_capture u_capture_a (
    .clk       (rxa_clk),
    .rx_data   (rxa_data),
    .rx_frame  (rxa_frame),
    .pair_data (pair_a)
  );

  slss_rx_capture u_capture_b (
    .clk       (rxb_clk),
    .rx_data   (rxb_data),
    .rx_frame  (rxb_frame),
    .pair_data (pair_b)
  );

  slss_async_fifo u_fifo_a (
    .test_mode     (test_mode),
    .core_rst_in_n (core_rst_n),
    .wr_clk        (rxa_clk),
    .wr_rst_in_n   (rxa_rst_n),
    .wr_data       (pair_a),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_ready      (fifo_ready_a),
    .rd_valid      (fifo_valid_a),
    .rd_data       (fifo_data_a),
    .rx_held       (rx_held[0]),
    .fifo_overflow (fifo_overflow[0])
  );

  slss_async_fifo u_fifo_b (
    .test_mode     (test_mode),
    .core_rst_in_n (core_rst_n),
    .wr_clk        (rxb_clk),
    .wr_rst_in_n   (rxb_rst_n),
    .wr_data       (pair_b),
    .rd_clk        (clk),
    .rd_rst_n      (rst_n),
    .rd_ready      (fifo_ready_b),
    .rd_valid      (fifo_valid_b),
    .rd_data       (fifo_data_b),
    .rx_held       (rx_held[1]),
    .fifo_overflow (fifo_overflow[1])
  );

  slss_decimator u_decimator_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rx_held    (rx_held[0]),
    .fifo_valid (fifo_valid_a),
    .fifo_data  (fifo_data_a),
    .fifo_ready (fifo_ready_a),
    .dec_valid  (dec_valid_a),
    .dec_sof    (dec_sof_a),
    .dec_index  (dec_index_a),
    .dec_i      (dec_i_a),
    .dec_q      (dec_q_a)
  );

  slss_decimator u_decimator_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .rx_held    (rx_held[1]),
    .fifo_valid (fifo_valid_b),
    .fifo_data  (fifo_data_b),
    .fifo_ready (fifo_ready_b),
    .dec_valid  (dec_valid_b),
    .dec_sof    (dec_sof_b),
    .dec_index  (dec_index_b),
    .dec_i      (dec_i_b),
    .dec_q      (dec_q_b)
  );

  slss_derotator u_derotator_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (rx_held[0]),
    .derot_freq (cfg.derot_freq_a),
    .dec_valid  (dec_valid_a),
    .dec_sof    (dec_sof_a),
    .dec_index  (dec_index_a),
    .dec_i      (dec_i_a),
    .dec_q      (dec_q_a),
    .rot_valid  (rot_valid[0]),
    .rot_sof    (rot_sof[0]),
    .rot_index  (rot_index[0]),
    .rot_i      (rot_i[0]),
    .rot_q      (rot_q[0])
  );

  slss_derotator u_derotator_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .flush      (rx_held[1]),
    .derot_freq (cfg.derot_freq_b),
    .dec_valid  (dec_valid_b),
    .dec_sof    (dec_sof_b),
    .dec_index  (dec_index_b),
    .dec_i      (dec_i_b),
    .dec_q      (dec_q_b),
    .rot_valid  (rot_valid[1]),
    .rot_sof    (rot_sof[1]),
    .rot_index  (rot_index[1]),
    .rot_i      (rot_i[1]),
    .rot_q      (rot_q[1])
  );

  // --------------------------------------------------------------------------
  // Correlator bank
  // --------------------------------------------------------------------------
  logic        tb_tick;
  logic [15:0] tb_lag;
  logic [15:0] tb_subframe;
  logic [11:0] tb_index;
  logic        ring_wr_valid;
  logic [31:0] ring_wr_a;
  logic [31:0] ring_wr_b;
  logic [1:0]  ring_wr_present;
  logic [1:0]  ant_dropped;
  logic [1:0]  ant_enabled;
  logic [1:0]  ant_full;
  logic [31:0] lags_done;
  logic [31:0] lag_busy;
  logic [31:0] samples_in;

  logic        det_valid;
  logic        det_seq;
  logic [1:0]  det_doppler;
  logic [1:0]  det_present;
  logic [15:0] det_subframe;
  logic [11:0] det_index;
  logic [26:0] det_metric;

  logic        pair_valid;
  logic        pair_seq;
  logic [1:0]  pair_doppler;
  logic [1:0]  pair_present;
  logic [15:0] pair_subframe;
  logic [11:0] pair_index;
  logic [15:0] pair_lag;
  logic [15:0] pair_freq_re;
  logic [15:0] pair_freq_im;

  logic        cap_clear;
  logic        cap_load_valid;
  logic [5:0]  cap_load_slot;
  logic [5:0]  cap_load_peer;
  logic        cap_load_seq;
  logic [1:0]  cap_load_doppler;
  logic [15:0] cap_load_subframe;
  logic [11:0] cap_load_index;
  logic        cap_res_valid;
  logic [5:0]  cap_res_peer;
  logic [15:0] cap_res_early;
  logic [15:0] cap_res_prompt;
  logic [15:0] cap_res_late;
  logic [15:0] cap_res_freq_re;
  logic [15:0] cap_res_freq_im;

  slss_correlator_bank u_bank (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg               (cfg),
    .rot_valid         (rot_valid),
    .rot_index         (rot_index),
    .rot_i             (rot_i),
    .rot_q             (rot_q),
    .rot_sof           (rot_sof),
    .rx_held           (rx_held),
    .tb_tick           (tb_tick),
    .tb_lag            (tb_lag),
    .tb_subframe       (tb_subframe),
    .tb_index          (tb_index),
    .ring_wr_valid     (ring_wr_valid),
    .ring_wr_a         (ring_wr_a),
    .ring_wr_b         (ring_wr_b),
    .ring_wr_present   (ring_wr_present),
    .ant_dropped       (ant_dropped),
    .ant_enabled       (ant_enabled),
    .ant_full          (ant_full),
    .lags_done         (lags_done),
    .lag_busy          (lag_busy),
    .samples_in        (samples_in),
    .track_hyp         ('0),
    .track_valid       (),
    .track_i           (),
    .track_q           (),
    .det_valid         (det_valid),
    .det_seq           (det_seq),
    .det_doppler       (det_doppler),
    .det_present       (det_present),
    .det_subframe      (det_subframe),
    .det_index         (det_index),
    .det_metric        (det_metric),
    .pair_valid        (pair_valid),
    .pair_seq          (pair_seq),
    .pair_doppler      (pair_doppler),
    .pair_present      (pair_present),
    .pair_subframe     (pair_subframe),
    .pair_index        (pair_index),
    .pair_lag          (pair_lag),
    .pair_freq_re      (pair_freq_re),
    .pair_freq_im      (pair_freq_im),
    .cap_clear         (cap_clear),
    .cap_load_valid    (cap_load_valid),
    .cap_load_slot     (cap_load_slot),
    .cap_load_peer     (cap_load_peer),
    .cap_load_seq      (cap_load_seq),
    .cap_load_doppler  (cap_load_doppler),
    .cap_load_subframe (cap_load_subframe),
    .cap_load_index    (cap_load_index),
    .cap_res_valid     (cap_res_valid),
    .cap_res_peer      (cap_res_peer),
    .cap_res_early     (cap_res_early),
    .cap_res_prompt    (cap_res_prompt),
    .cap_res_late      (cap_res_late),
    .cap_res_freq_re   (cap_res_freq_re),
    .cap_res_freq_im   (cap_res_freq_im)
  );

  // --------------------------------------------------------------------------
  // Ring, S-SSS detector and sample output
  // --------------------------------------------------------------------------
  logic [15:0]      ring_write_lag;
  logic             output_read_active;
  logic             output_read_request;
  logic [15:0]      output_read_lag;
  logic             output_read_antenna;
  logic             output_read_grant;
  logic             output_read_overrun;
  logic             output_read_valid;
  logic [31:0]      output_read_data;
  logic             sss_read_request;
  logic [14:0]      sss_read_pair;
  logic             sss_read_overrun;
  logic             sss_read_valid;
  logic [3:0][31:0] sss_read_data;

  logic        sss_arm_valid;
  logic [15:0] sss_arm_lag;
  logic [15:0] sss_arm_subframe;
  logic [11:0] sss_arm_index;
  logic        sss_arm_seq;
  logic [15:0] sss_arm_freq_re;
  logic [15:0] sss_arm_freq_im;
  logic        sss_busy;
  logic        sss_done;
  logic [9:0]  sss_id;
  logic [21:0] sss_metric;
  logic [15:0] sss_lag;
  logic [15:0] sss_subframe;
  logic [11:0] sss_index;
  logic        sss_overrun;
  logic [1:0]  last_pair_present;

  logic smp_overrun;
  logic smp_busy;
  logic smp_skipped;

  slss_ring_buffer u_ring (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ring_wr_valid       (ring_wr_valid),
    .tb_lag              (tb_lag),
    .ring_wr_a           (ring_wr_a),
    .ring_wr_b           (ring_wr_b),
    .ring_write_lag      (ring_write_lag),
    .output_read_active  (output_read_active),
    .output_read_request (output_read_request),
    .output_read_lag     (output_read_lag),
    .output_read_antenna (output_read_antenna),
    .output_read_grant   (output_read_grant),
    .output_read_overrun (output_read_overrun),
    .output_read_valid   (output_read_valid),
    .output_read_data    (output_read_data),
    .sss_read_request    (sss_read_request),
    .sss_read_pair       (sss_read_pair),
    .sss_read_overrun    (sss_read_overrun),
    .sss_read_valid      (sss_read_valid),
    .sss_read_data       (sss_read_data)
  );

  slss_sss_detector u_sss (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg              (cfg),
    .ring_write_lag   (ring_write_lag),
    .sss_arm_valid    (sss_arm_valid),
    .sss_arm_lag      (sss_arm_lag),
    .sss_arm_subframe (sss_arm_subframe),
    .sss_arm_index    (sss_arm_index),
    .sss_arm_seq      (sss_arm_seq),
    .sss_busy         (sss_busy),
    .sss_done         (sss_done),
    .sss_id           (sss_id),
    .sss_metric       (sss_metric),
    .sss_lag          (sss_lag),
    .sss_subframe     (sss_subframe),
    .sss_index        (sss_index),
    .sss_overrun      (sss_overrun),
    .sss_read_request (sss_read_request),
    .sss_read_pair    (sss_read_pair),
    .sss_read_overrun (sss_read_overrun),
    .sss_read_valid   (sss_read_valid),
    .sss_read_data    (sss_read_data)
  );

  // Antennas present at the pair that armed the S-SSS detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pair_present <= 2'b00;
    end else if (pair_valid) begin
      last_pair_present <= pair_present;
    end
  end

  slss_sample_output u_sample_output (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cfg                 (cfg),
    .sss_arm_valid       (sss_arm_valid),
    .sss_arm_freq_re     (sss_arm_freq_re),
    .sss_arm_freq_im     (sss_arm_freq_im),
    .sss_arm_present     (last_pair_present),
    .sss_busy            (sss_busy),
    .sss_done            (sss_done),
    .sss_lag             (sss_lag),
    .output_read_active  (output_read_active),
    .output_read_request (output_read_request),
    .output_read_lag     (output_read_lag),
    .output_read_antenna (output_read_antenna),
    .output_read_grant   (output_read_grant),
    .output_read_overrun (output_read_overrun),
    .output_read_valid   (output_read_valid),
    .output_read_data    (output_read_data),
    .smp_data            (smp_data),
    .smp_valid           (smp_valid),
    .smp_ready           (smp_ready),
    .smp_last            (smp_last),
    .smp_overrun         (smp_overrun),
    .smp_busy            (smp_busy),
    .smp_skipped         (smp_skipped)
  );

  // --------------------------------------------------------------------------
  // Sync-source manager and interfaces
  // --------------------------------------------------------------------------
  logic        table_ready;
  logic [7:0]  tracked_peers;
  logic [27:0] sync_state;
  logic [27:0] timebase;
  logic [27:0] pps_stamp;
  logic [27:0] bs_stamp;
  logic [31:0] report_lost;

  logic        rsp_valid;
  logic [63:0] rsp_data;
  logic        rsp_ready;
  logic        rsp_waiting;
  logic        cmd_error_valid;
  logic [15:0] cmd_error_arg;

  logic         peer_rd_req;
  logic [5:0]   peer_rd_index;
  logic         peer_rd_valid;
  logic [2:0]   peer_rd_word;
  logic [31:0]  peer_rd_data;
  logic         peer_wr_req;
  logic [5:0]   peer_wr_index;
  logic [31:0]  peer_wr_data;
  logic         peer_wr_next;
  logic         peer_wr_done;
  logic         peer_clr_req;
  logic [15:0]  peer_clr_index;
  logic         peer_clr_done;

  logic        peer_report_valid;
  logic [59:0] peer_report;
  logic        sync_report_valid;
  logic [59:0] sync_report;
  logic        occasion_report_valid;
  logic [27:0] occasion_report;

  logic       cov_record_valid;
  logic [5:0] cov_record_peer;
  logic       cov_record_crc_ok;
  logic       cov_record_in_coverage;
  logic       cov_record_taken;

  slss_sync_manager u_manager (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cfg                    (cfg),
    .sync_pps               (sync_pps),
    .sync_bs_frame          (sync_bs_frame),
    .sync_bs_valid          (sync_bs_valid),
    .tb_tick                (tb_tick),
    .tb_subframe            (tb_subframe),
    .tb_index               (tb_index),
    .det_valid              (det_valid),
    .det_seq                (det_seq),
    .det_doppler            (det_doppler),
    .det_subframe           (det_subframe),
    .det_index              (det_index),
    .pair_valid             (pair_valid),
    .pair_seq               (pair_seq),
    .pair_doppler           (pair_doppler),
    .pair_subframe          (pair_subframe),
    .pair_index             (pair_index),
    .pair_lag               (pair_lag),
    .pair_freq_re           (pair_freq_re),
    .pair_freq_im           (pair_freq_im),
    .cap_clear              (cap_clear),
    .cap_load_valid         (cap_load_valid),
    .cap_load_slot          (cap_load_slot),
    .cap_load_peer          (cap_load_peer),
    .cap_load_seq           (cap_load_seq),
    .cap_load_doppler       (cap_load_doppler),
    .cap_load_subframe      (cap_load_subframe),
    .cap_load_index         (cap_load_index),
    .cap_res_valid          (cap_res_valid),
    .cap_res_peer           (cap_res_peer),
    .cap_res_early          (cap_res_early),
    .cap_res_prompt         (cap_res_prompt),
    .cap_res_late           (cap_res_late),
    .cap_res_freq_re        (cap_res_freq_re),
    .cap_res_freq_im        (cap_res_freq_im),
    .sss_arm_valid          (sss_arm_valid),
    .sss_arm_lag            (sss_arm_lag),
    .sss_arm_subframe       (sss_arm_subframe),
    .sss_arm_index          (sss_arm_index),
    .sss_arm_seq            (sss_arm_seq),
    .sss_arm_freq_re        (sss_arm_freq_re),
    .sss_arm_freq_im        (sss_arm_freq_im),
    .sss_busy               (sss_busy),
    .sss_done               (sss_done),
    .sss_id                 (sss_id),
    .sss_overrun            (sss_overrun),
    .cov_record_valid       (cov_record_valid),
    .cov_record_peer        (cov_record_peer),
    .cov_record_crc_ok      (cov_record_crc_ok),
    .cov_record_in_coverage (cov_record_in_coverage),
    .cov_record_taken       (cov_record_taken),
    .table_ready            (table_ready),
    .peer_rd_req            (peer_rd_req),
    .peer_rd_index          (peer_rd_index),
    .peer_rd_valid          (peer_rd_valid),
    .peer_rd_word           (peer_rd_word),
    .peer_rd_data           (peer_rd_data),
    .peer_wr_req            (peer_wr_req),
    .peer_wr_index          (peer_wr_index),
    .peer_wr_data           (peer_wr_data),
    .peer_wr_next           (peer_wr_next),
    .peer_wr_done           (peer_wr_done),
    .peer_clr_req           (peer_clr_req),
    .peer_clr_index         (peer_clr_index),
    .peer_clr_done          (peer_clr_done),
    .peer_report_valid      (peer_report_valid),
    .peer_report            (peer_report),
    .sync_report_valid      (sync_report_valid),
    .sync_report            (sync_report),
    .occasion_report_valid  (occasion_report_valid),
    .occasion_report        (occasion_report),
    .tracked_peers          (tracked_peers),
    .sync_state             (sync_state),
    .timebase               (timebase),
    .pps_stamp              (pps_stamp),
    .bs_stamp               (bs_stamp)
  );

  slss_cmd_interface u_cmd (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_data        (cmd_data),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cfg             (cfg),
    .table_ready     (table_ready),
    .ant_enabled     (ant_enabled),
    .ant_full        (ant_full),
    .fifo_overflow   (fifo_overflow),
    .sss_busy        (sss_busy),
    .smp_busy        (smp_busy),
    .tracked_peers   (tracked_peers),
    .lags_done       (lags_done),
    .lag_busy        (lag_busy),
    .samples_in      (samples_in),
    .sync_state      (sync_state),
    .report_lost     (report_lost),
    .timebase        (timebase),
    .pps_stamp       (pps_stamp),
    .bs_stamp        (bs_stamp),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data),
    .rsp_ready       (rsp_ready),
    .rsp_waiting     (rsp_waiting),
    .cmd_error_valid (cmd_error_valid),
    .cmd_error_arg   (cmd_error_arg),
    .peer_rd_req     (peer_rd_req),
    .peer_rd_index   (peer_rd_index),
    .peer_rd_valid   (peer_rd_valid),
    .peer_rd_word    (peer_rd_word),
    .peer_rd_data    (peer_rd_data),
    .peer_wr_req     (peer_wr_req),
    .peer_wr_index   (peer_wr_index),
    .peer_wr_data    (peer_wr_data),
    .peer_wr_next    (peer_wr_next),
    .peer_wr_done    (peer_wr_done),
    .peer_clr_req    (peer_clr_req),
    .peer_clr_index  (peer_clr_index),
    .peer_clr_done   (peer_clr_done)
  );

  slss_report_interface u_report (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg                   (cfg),
    .rsp_valid             (rsp_valid),
    .rsp_data              (rsp_data),
    .rsp_ready             (rsp_ready),
    .rsp_waiting           (rsp_waiting),
    .cmd_error_valid       (cmd_error_valid),
    .cmd_error_arg         (cmd_error_arg),
    .fifo_overflow         (fifo_overflow),
    .ant_dropped           (ant_dropped),
    .smp_overrun           (smp_overrun),
    .sss_overrun           (sss_overrun),
    .det_valid             (det_valid),
    .det_seq               (det_seq),
    .det_doppler           (det_doppler),
    .det_present           (det_present),
    .det_subframe          (det_subframe),
    .det_index             (det_index),
    .det_metric            (det_metric),
    .sss_done              (sss_done),
    .sss_id                (sss_id),
    .sss_metric            (sss_metric),
    .sss_subframe          (sss_subframe),
    .sss_index             (sss_index),
    .peer_report_valid     (peer_report_valid),
    .peer_report           (peer_report),
    .sync_report_valid     (sync_report_valid),
    .sync_report           (sync_report),
    .occasion_report_valid (occasion_report_valid),
    .occasion_report       (occasion_report),
    .rpt_data              (rpt_data),
    .rpt_valid             (rpt_valid),
    .rpt_ready             (rpt_ready),
    .report_lost           (report_lost)
  );

  slss_cov_interface u_cov (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .cov_data               (cov_data),
    .cov_valid              (cov_valid),
    .cov_ready              (cov_ready),
    .cov_record_valid       (cov_record_valid),
    .cov_record_peer        (cov_record_peer),
    .cov_record_crc_ok      (cov_record_crc_ok),
    .cov_record_in_coverage (cov_record_in_coverage),
    .cov_record_taken       (cov_record_taken)
  );

endmodule
