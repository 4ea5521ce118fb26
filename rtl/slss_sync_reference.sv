// ============================================================================
// slss_sync_reference.sv
// GNSS and base station sources, reference selection
// ============================================================================

module slss_sync_reference
  import slss_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  config_t     cfg,

  input  logic        sync_pps,
  input  logic        sync_bs_frame,
  input  logic        sync_bs_valid,
  input  logic [27:0] timebase,

  input  logic        best_valid,
  input  logic [5:0]  best_index,
  input  logic [2:0]  best_level,
  input  logic [27:0] best_position,
  input  logic [20:0] best_frequency,

  output logic        selected_peer_valid,
  output logic [5:0]  selected_peer_index,

  output logic        sync_report_valid,
  output logic [59:0] sync_report,
  output logic [27:0] pps_stamp,
  output logic [27:0] bs_stamp
);

  // One subframe of the timeouts is 76,800 core cycles (1 ms)
  localparam int SUBFRAME_CYCLES = 76800;

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_GNSS = 2'd1;
  localparam logic [1:0] KIND_BS   = 2'd2;
  localparam logic [1:0] KIND_PEER = 2'd3;

  // ---------------------------------------------------------------------------
  // Source presence
  // ---------------------------------------------------------------------------
  logic        pps_synced;
  logic        pps_previous;
  logic        pps_edge;
  logic        bs_edge;
  logic [16:0] gnss_prescaler;
  logic [16:0] bs_prescaler;
  logic        gnss_tick;
  logic        bs_tick;
  logic        gnss_seen;
  logic [15:0] gnss_age;
  logic        bs_seen;
  logic [15:0] bs_age;
  logic        bs_valid_port;
  logic        gnss_present;
  logic        bs_present;

  slss_sync_cell #(
    .WIDTH (1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_pps),
    .q     (pps_synced)
  );

  assign pps_edge      = pps_synced && !pps_previous;
  assign bs_edge       = sync_bs_frame && sync_bs_valid;
  assign gnss_tick     = gnss_prescaler == 17'(SUBFRAME_CYCLES - 1);
  assign bs_tick       = bs_prescaler == 17'(SUBFRAME_CYCLES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_previous <= 1'b0;
      bs_valid_port <= 1'b0;
      gnss_prescaler <= '0;
      bs_prescaler   <= '0;
      gnss_seen    <= 1'b0;
      gnss_age     <= '0;
      bs_seen      <= 1'b0;
      bs_age       <= '0;
      pps_stamp    <= '0;
      bs_stamp     <= '0;
    end else begin
      pps_previous <= pps_synced;
      bs_valid_port <= sync_bs_valid;
      gnss_prescaler <= (pps_edge || gnss_tick) ? 17'd0 : gnss_prescaler + 17'd1;
      bs_prescaler   <= (bs_edge || bs_tick) ? 17'd0 : bs_prescaler + 17'd1;

      if (pps_edge) begin
        gnss_seen <= 1'b1;
        gnss_age  <= '0;
        pps_stamp <= timebase;
      end else if (gnss_tick && gnss_age != 16'hFFFF) begin
        gnss_age <= gnss_age + 16'd1;
      end

      if (bs_edge) begin
        bs_seen  <= 1'b1;
        bs_age   <= '0;
        bs_stamp <= timebase;
      end else if (bs_tick && bs_age != 16'hFFFF) begin
        bs_age <= bs_age + 16'd1;
      end
    end
  end

  // Each age counts whole milliseconds from its own last event, so a source
  // stays present for exactly N ms. The base station's qualifier enters the
  // selection through a register at the port: the south edge's 7.0 ns input
  // delay left the combinational path from sync_bs_valid through the
  // selection to sync_report_valid 0.445 ns short at ss (run 19), and one
  // core cycle on a source that lives for milliseconds changes no outcome.
  assign gnss_present = gnss_seen && gnss_age < cfg.gnss_timeout;
  assign bs_present   = bs_seen && bs_valid_port && bs_age < cfg.bs_timeout;

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------
  logic [2:0] gnss_level;
  logic [2:0] bs_level;
  logic [1:0] kind_next;
  logic [2:0] level_next;
  logic [5:0] index_next;
  logic [1:0] kind;
  logic [2:0] level;
  logic [5:0] index;

  assign gnss_level = cfg.priority_mode ? 3'd4 : 3'd1;
  assign bs_level   = cfg.priority_mode ? 3'd1 : 3'd4;

  // Peer levels are never 1 or 4, so no two candidates tie
  always_comb begin
    kind_next  = KIND_NONE;
    level_next = 3'd0;
    index_next = '0;
    if (best_valid) begin
      kind_next  = KIND_PEER;
      level_next = best_level;
      index_next = best_index;
    end
    if (gnss_present && (kind_next == KIND_NONE || gnss_level < level_next)) begin
      kind_next  = KIND_GNSS;
      level_next = gnss_level;
      index_next = '0;
    end
    if (bs_present && (kind_next == KIND_NONE || bs_level < level_next)) begin
      kind_next  = KIND_BS;
      level_next = bs_level;
      index_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind              <= KIND_NONE;
      level             <= '0;
      index             <= '0;
      sync_report_valid <= 1'b0;
    end else begin
      kind              <= kind_next;
      level             <= level_next;
      index             <= index_next;
      sync_report_valid <= kind_next != kind || level_next != level || index_next != index;
    end
  end

  assign selected_peer_valid = kind == KIND_PEER;
  assign selected_peer_index = index;

  // ---------------------------------------------------------------------------
  // Report fields
  // ---------------------------------------------------------------------------
  always_comb begin
    case (kind)
      KIND_GNSS: sync_report = {level, kind, 6'd0, pps_stamp, 21'd0};
      KIND_BS:   sync_report = {level, kind, 6'd0, bs_stamp, 21'd0};
      KIND_PEER: sync_report = {level, kind, index, best_position, best_frequency};
      default:   sync_report = '0;
    endcase
  end

endmodule
