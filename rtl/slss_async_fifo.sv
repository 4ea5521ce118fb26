// ============================================================================
// slss_async_fifo.sv
// Receive to core clock FIFO with Gray pointers
// ============================================================================

module slss_async_fifo #(
  parameter int WIDTH = 26
) (
  input  logic             test_mode,
  input  logic             core_rst_in_n,

  input  logic             wr_clk,
  input  logic             wr_rst_in_n,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rx_held,
  output logic             fifo_overflow
);

  localparam int DEPTH = 8;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic             wr_rst_n;
  logic [PTR_W-1:0] wr_binary;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_binary_next;
  logic [PTR_W-1:0] rd_gray_in_wr;
  logic             full;
  logic             overflow;
  logic [WIDTH-1:0] storage [DEPTH];

  logic             wr_running;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] wr_gray_seen;
  logic [PTR_W-1:0] rd_binary;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_binary_next;
  logic             empty;
  logic             load;
  logic             word_valid;
  logic             overflow_sync;
  logic             overflow_seen;

  // ---------------------------------------------------------------------------
  // Write side reset
  // ---------------------------------------------------------------------------
  // Either reset holds the write side, so no pair is written during a core reset
  slss_reset_sync u_wr_reset (
    .clk       (wr_clk),
    .rst_in_n  (wr_rst_in_n & core_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (wr_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  slss_sync_cell #(
    .WIDTH (PTR_W)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_in_wr)
  );

  assign full           = wr_gray == {~rd_gray_in_wr[PTR_W-1:PTR_W-2], rd_gray_in_wr[PTR_W-3:0]};
  assign wr_binary_next = wr_binary + 1'b1;

  // One pair every receive clock, dropped when full
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      overflow  <= 1'b0;
    end else if (full) begin
      overflow  <= 1'b1;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Storage must not take pairs in reset, because the read side can still be
  // reading the entry at the reset pointer until it sees the reset
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && !full) begin
      storage[wr_binary[PTR_W-2:0]] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings into the core clock
  // ---------------------------------------------------------------------------
  // The write side's own reset is seen here only as a level, which lasts at
  // least one receive clock, so a short pulse on the pin is never missed. The
  // same net clears the write pointer at an arbitrary moment, and the pointer
  // synchronizer can then show any mix of old and new bits. The extra
  // wr_gray_seen stage keeps the pointer at least one cycle behind the level,
  // even when the two changes straddle a core clock edge, and rd_valid is
  // masked by the level, so such a value is never used.
  slss_sync_cell u_running_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_running)
  );

  slss_sync_cell #(
    .WIDTH (PTR_W)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  slss_sync_cell u_overflow_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow),
    .q     (overflow_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_gray_seen  <= '0;
      overflow_seen <= 1'b0;
    end else begin
      wr_gray_seen  <= wr_gray_sync;
      overflow_seen <= overflow_sync;
    end
  end

  // The sticky flag rises once per write side reset, so its rising edge is the event
  assign rx_held       = ~wr_running;
  assign fifo_overflow = overflow_sync & ~overflow_seen;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  assign empty          = rd_gray == wr_gray_seen;
  assign load           = wr_running & ~empty & (~word_valid | rd_ready);
  assign rd_valid       = word_valid & wr_running;
  assign rd_binary_next = rd_binary + 1'b1;

  // A held read side returns to the write side's reset pointer
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary  <= '0;
      rd_gray    <= '0;
      word_valid <= 1'b0;
    end else if (!wr_running) begin
      rd_binary  <= '0;
      rd_gray    <= '0;
      word_valid <= 1'b0;
    end else if (load) begin
      rd_binary  <= rd_binary_next;
      rd_gray    <= rd_binary_next ^ (rd_binary_next >> 1);
      word_valid <= 1'b1;
    end else if (rd_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= storage[rd_binary[PTR_W-2:0]];
    end
  end

endmodule
