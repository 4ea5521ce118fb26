// ============================================================================
// slss_report_interface.sv
// Report merging, holding registers and output stream
// ============================================================================

module slss_report_interface
  import slss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,

  input  logic        rsp_valid,
  input  logic [63:0] rsp_data,
  output logic        rsp_ready,
  output logic        rsp_waiting,

  input  logic        cmd_error_valid,
  input  logic [15:0] cmd_error_arg,
  input  logic [1:0]  fifo_overflow,
  input  logic [1:0]  ant_dropped,
  input  logic        smp_overrun,
  input  logic        sss_overrun,

  input  logic        det_valid,
  input  logic        det_seq,
  input  logic [1:0]  det_doppler,
  input  logic [1:0]  det_present,
  input  logic [15:0] det_subframe,
  input  logic [11:0] det_index,
  input  logic [26:0] det_metric,

  input  logic        sss_done,
  input  logic [9:0]  sss_id,
  input  logic [21:0] sss_metric,
  input  logic [15:0] sss_subframe,
  input  logic [11:0] sss_index,

  input  logic        peer_report_valid,
  input  logic [59:0] peer_report,
  input  logic        sync_report_valid,
  input  logic [59:0] sync_report,
  input  logic        occasion_report_valid,
  input  logic [27:0] occasion_report,

  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,

  output logic [31:0] report_lost
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Output register and source selection
  // ---------------------------------------------------------------------------
  logic        output_free;

  logic [7:1]  error_pending;
  logic [15:0] malformed_arg;
  logic [15:0] lost_since_report;
  logic        lost_pending;

  logic        sync_held;
  logic [59:0] sync_fields;
  logic        sss_held;
  logic [59:0] sss_fields;
  logic        occasion_held;
  logic [27:0] occasion_fields;

  logic [59:0] peer_queue [QUEUE_DEPTH];
  logic [1:0]  peer_read;
  logic [1:0]  peer_write;
  logic [2:0]  peer_count;
  logic [59:0] detect_queue [QUEUE_DEPTH];
  logic [1:0]  detect_read;
  logic [1:0]  detect_write;
  logic [2:0]  detect_count;

  logic        select_response;
  logic        select_error;
  logic        select_sync;
  logic        select_sss;
  logic        select_occasion;
  logic        select_peer;
  logic        select_detect;
  logic        select_any;

  logic [7:0]  error_code;
  logic [15:0] error_arg;
  logic [7:1]  error_clear;
  logic        lost_clear;
  logic [63:0] selected_report;

  assign output_free = !rpt_valid || rpt_ready;

  // Fixed priority
  always_comb begin
    select_response = rsp_valid;
    select_error    = !select_response && (error_pending != '0 || lost_pending);
    select_sync     = !select_response && !select_error && sync_held;
    select_sss      = !select_response && !select_error && !sync_held && sss_held;
    select_occasion = !select_response && !select_error && !sync_held && !sss_held && occasion_held;
    select_peer     = !select_response && !select_error && !sync_held && !sss_held && !occasion_held
                      && peer_count != 3'd0;
    select_detect   = !select_response && !select_error && !sync_held && !sss_held && !occasion_held
                      && peer_count == 3'd0 && detect_count != 3'd0;
    select_any      = rsp_valid || error_pending != '0 || lost_pending || sync_held || sss_held
                      || occasion_held || peer_count != 3'd0 || detect_count != 3'd0;
  end

  assign rsp_ready = output_free;

  // Response held at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_waiting <= 1'b0;
    end else if (output_free) begin
      rsp_waiting <= select_response;
    end
  end

  // Lowest error code first
  always_comb begin
    error_code  = ERR_REPORT_LOST;
    error_arg   = lost_since_report;
    error_clear = '0;
    lost_clear  = 1'b0;
    if (error_pending[1]) begin
      error_code     = ERR_CMD_MALFORMED;
      error_arg      = malformed_arg;
      error_clear[1] = 1'b1;
    end else if (error_pending[2]) begin
      error_code     = ERR_FIFO_OVERFLOW_A;
      error_arg      = '0;
      error_clear[2] = 1'b1;
    end else if (error_pending[3]) begin
      error_code     = ERR_FIFO_OVERFLOW_B;
      error_arg      = '0;
      error_clear[3] = 1'b1;
    end else if (error_pending[4]) begin
      error_code     = ERR_ANT_DROPPED_A;
      error_arg      = '0;
      error_clear[4] = 1'b1;
    end else if (error_pending[5]) begin
      error_code     = ERR_ANT_DROPPED_B;
      error_arg      = '0;
      error_clear[5] = 1'b1;
    end else if (error_pending[6]) begin
      error_code     = ERR_RING_OVERRUN_SMP;
      error_arg      = '0;
      error_clear[6] = 1'b1;
    end else if (error_pending[7]) begin
      error_code     = ERR_RING_OVERRUN_SSS;
      error_arg      = '0;
      error_clear[7] = 1'b1;
    end else begin
      lost_clear = 1'b1;
    end
  end

  always_comb begin
    selected_report = {RPT_DETECT, detect_queue[detect_read]};
    if (select_response) begin
      selected_report = rsp_data;
    end else if (select_error) begin
      selected_report = {RPT_ERROR, error_code, error_arg, 36'h0};
    end else if (select_sync) begin
      selected_report = {RPT_SYNC, sync_fields};
    end else if (select_sss) begin
      selected_report = {RPT_SSS, sss_fields};
    end else if (select_occasion) begin
      selected_report = {RPT_OCCASION, occasion_fields, 32'h0};
    end else if (select_peer) begin
      selected_report = {RPT_PEER, peer_queue[peer_read]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
      rpt_data  <= '0;
    end else if (output_free) begin
      rpt_valid <= select_any;
      if (select_any) begin
        rpt_data <= selected_report;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pops and pushes
  // ---------------------------------------------------------------------------
  logic       pop_error;
  logic       pop_lost;
  logic       pop_sync;
  logic       pop_sss;
  logic       pop_occasion;
  logic       pop_peer;
  logic       pop_detect;

  logic [7:1] error_event;
  logic       push_detect;

  logic       drop_sync;
  logic       drop_sss;
  logic       drop_occasion;
  logic       drop_peer;
  logic       drop_detect;
  logic [7:1] drop_error;
  logic [3:0] drop_count;

  assign pop_error    = output_free && select_error && !lost_clear;
  assign pop_lost     = output_free && select_error && lost_clear;
  assign pop_sync     = output_free && select_sync;
  assign pop_sss      = output_free && select_sss;
  assign pop_occasion = output_free && select_occasion;
  assign pop_peer     = output_free && select_peer;
  assign pop_detect   = output_free && select_detect;

  assign error_event = {sss_overrun, smp_overrun, ant_dropped[1], ant_dropped[0],
                        fifo_overflow[1], fifo_overflow[0], cmd_error_valid};
  assign push_detect = det_valid && cfg.detect_reports;

  // A full holding register drops the newcomer
  always_comb begin
    drop_sync     = sync_report_valid && sync_held && !pop_sync;
    drop_sss      = sss_done && sss_held && !pop_sss;
    drop_occasion = occasion_report_valid && occasion_held && !pop_occasion;
    drop_peer     = peer_report_valid && peer_count == 3'(QUEUE_DEPTH) && !pop_peer;
    drop_detect   = push_detect && detect_count == 3'(QUEUE_DEPTH) && !pop_detect;
    for (int code = 1; code <= 7; code++) begin
      drop_error[code] = error_event[code] && error_pending[code]
                         && !(pop_error && error_clear[code]);
    end
  end

  // Drop count for either outcome of the output handshake
  // rpt_ready arrives late, so both counts are formed without it and it
  // only selects between them.
  logic [1:0][3:0] drop_total;

  always_comb begin
    for (int moving = 0; moving < 2; moving++) begin
      drop_total[moving] = 4'(sync_report_valid && sync_held && !(moving != 0 && select_sync))
                           + 4'(sss_done && sss_held && !(moving != 0 && select_sss))
                           + 4'(occasion_report_valid && occasion_held
                                && !(moving != 0 && select_occasion))
                           + 4'(peer_report_valid && peer_count == 3'(QUEUE_DEPTH)
                                && !(moving != 0 && select_peer))
                           + 4'(push_detect && detect_count == 3'(QUEUE_DEPTH)
                                && !(moving != 0 && select_detect));
      for (int code = 1; code <= 7; code++) begin
        drop_total[moving] = drop_total[moving]
                             + 4'(error_event[code] && error_pending[code]
                                  && !(moving != 0 && select_error && !lost_clear
                                       && error_clear[code]));
      end
    end
  end

  assign drop_count = drop_total[output_free];

  // ---------------------------------------------------------------------------
  // Error merge and lost-report counters
  // ---------------------------------------------------------------------------
  // Drops are counted one cycle late to keep rpt_ready out of the adders
  logic [3:0]  drop_count_delayed;
  logic [16:0] lost_sum;

  assign lost_sum     = 17'(lost_since_report) + 17'(drop_count_delayed);
  assign lost_pending = lost_since_report != 16'h0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending      <= '0;
      lost_since_report  <= '0;
      report_lost        <= '0;
      drop_count_delayed <= '0;
    end else begin
      for (int code = 1; code <= 7; code++) begin
        if (error_event[code]) begin
          error_pending[code] <= 1'b1;
        end else if (pop_error && error_clear[code]) begin
          error_pending[code] <= 1'b0;
        end
      end
      drop_count_delayed <= drop_count;
      if (pop_lost) begin
        lost_since_report <= 16'(drop_count_delayed);
      end else begin
        lost_since_report <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
      end
      report_lost        <= report_lost + 32'(drop_count_delayed);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_error_valid && !drop_error[1]) begin
      malformed_arg <= cmd_error_arg;
    end
  end

  // ---------------------------------------------------------------------------
  // Single holding registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_held     <= 1'b0;
      sss_held      <= 1'b0;
      occasion_held <= 1'b0;
    end else begin
      if (sync_report_valid && !drop_sync) begin
        sync_held <= 1'b1;
      end else if (pop_sync) begin
        sync_held <= 1'b0;
      end
      if (sss_done && !drop_sss) begin
        sss_held <= 1'b1;
      end else if (pop_sss) begin
        sss_held <= 1'b0;
      end
      if (occasion_report_valid && !drop_occasion) begin
        occasion_held <= 1'b1;
      end else if (pop_occasion) begin
        occasion_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sync_report_valid && !drop_sync) begin
      sync_fields <= sync_report;
    end
    if (sss_done && !drop_sss) begin
      sss_fields <= {sss_id, sss_subframe, sss_index, sss_metric};
    end
    if (occasion_report_valid && !drop_occasion) begin
      occasion_fields <= occasion_report;
    end
  end

  // ---------------------------------------------------------------------------
  // PEER and DETECT queues
  // ---------------------------------------------------------------------------
  logic push_peer_accepted;
  logic push_detect_accepted;

  assign push_peer_accepted   = peer_report_valid && !drop_peer;
  assign push_detect_accepted = push_detect && !drop_detect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peer_read    <= '0;
      peer_write   <= '0;
      peer_count   <= '0;
      detect_read  <= '0;
      detect_write <= '0;
      detect_count <= '0;
    end else begin
      if (push_peer_accepted) begin
        peer_write <= peer_write + 2'd1;
      end
      if (pop_peer) begin
        peer_read <= peer_read + 2'd1;
      end
      peer_count <= peer_count + 3'(push_peer_accepted) - 3'(pop_peer);

      if (push_detect_accepted) begin
        detect_write <= detect_write + 2'd1;
      end
      if (pop_detect) begin
        detect_read <= detect_read + 2'd1;
      end
      detect_count <= detect_count + 3'(push_detect_accepted) - 3'(pop_detect);
    end
  end

  always_ff @(posedge clk) begin
    if (push_peer_accepted) begin
      peer_queue[peer_write] <= peer_report;
    end
    if (push_detect_accepted) begin
      detect_queue[detect_write] <= {det_seq, det_doppler, det_present, det_subframe,
                                     det_index, det_metric};
    end
  end

endmodule
