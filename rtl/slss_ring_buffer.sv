// ============================================================================
// slss_ring_buffer.sv
// Sample ring of both antennas in four SRAMs
// ============================================================================

module slss_ring_buffer
  import slss_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    ring_wr_valid,
  input  logic [LAG_W-1:0]        tb_lag,
  input  logic [31:0]             ring_wr_a,
  input  logic [31:0]             ring_wr_b,
  output logic [LAG_W-1:0]        ring_write_lag,

  input  logic                    output_read_active,
  input  logic                    output_read_request,
  input  logic [LAG_W-1:0]        output_read_lag,
  input  logic                    output_read_antenna,
  output logic                    output_read_grant,
  output logic                    output_read_overrun,
  output logic                    output_read_valid,
  output logic [31:0]             output_read_data,

  input  logic                    sss_read_request,
  input  logic [LAG_W-2:0]        sss_read_pair,
  output logic                    sss_read_overrun,
  output logic                    sss_read_valid,
  output logic [127:0]            sss_read_data
);

  // ---------------------------------------------------------------------------
  // Overrun bound
  // ---------------------------------------------------------------------------
  // A read is served only while the writer is less than 1,000 lags ahead of
  // it: the ring depth less a read pipeline depth of 4 and a margin of 20.
  localparam int READ_DEPTH = 4;
  localparam int RING_LIMIT = RING_SAMPLES - READ_DEPTH - SLOT_CYCLES;

  localparam int RINGS = 4;

  // ---------------------------------------------------------------------------
  // Write position
  // ---------------------------------------------------------------------------
  // The reset value is one lag before lag 0, so no lag counts as written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_write_lag <= '1;
    end else if (ring_wr_valid) begin
      ring_write_lag <= tb_lag;
    end
  end

  // ---------------------------------------------------------------------------
  // Port 0 arbitration
  // ---------------------------------------------------------------------------
  logic [LAG_W-1:0] output_distance;
  logic             output_behind;
  logic             output_ready;

  assign output_distance = ring_write_lag - output_read_lag;
  assign output_behind   = !output_distance[LAG_W-1];
  assign output_ready    = output_behind && (output_distance < LAG_W'(RING_LIMIT));

  // A reader ahead of the writer waits, so a stream can follow the writer.
  // Every write has priority and holds a read back by one cycle.
  assign output_read_overrun = output_read_active && output_behind && !output_ready;
  assign output_read_grant   = output_read_request && output_ready && !ring_wr_valid;

  // ---------------------------------------------------------------------------
  // Port 0 macro inputs
  // ---------------------------------------------------------------------------
  logic [RINGS-1:0] port0_enable;
  logic             port0_write;
  logic [8:0]       port0_address;
  logic [31:0]      port0_data_a;
  logic [31:0]      port0_data_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_enable <= '0;
      port0_write  <= 1'b0;
    end else if (ring_wr_valid) begin
      port0_enable <= tb_lag[0] ? 4'b1010 : 4'b0101;
      port0_write  <= 1'b1;
    end else if (output_read_grant) begin
      port0_enable <= 4'b0001 << {output_read_antenna, output_read_lag[0]};
      port0_write  <= 1'b0;
    end else begin
      port0_enable <= '0;
      port0_write  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_wr_valid) begin
      port0_address <= tb_lag[9:1];
      port0_data_a  <= ring_wr_a;
      port0_data_b  <= ring_wr_b;
    end else if (output_read_grant) begin
      port0_address <= output_read_lag[9:1];
    end
  end

  // ---------------------------------------------------------------------------
  // Port 1 request and bound check
  // ---------------------------------------------------------------------------
  logic             sss_request_held;
  logic [LAG_W-2:0] sss_pair_held;
  logic [LAG_W-1:0] sss_distance;
  logic             sss_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sss_request_held <= 1'b0;
    end else begin
      sss_request_held <= sss_read_request;
    end
  end

  always_ff @(posedge clk) begin
    sss_pair_held <= sss_read_pair;
  end

  // Both lags of the pair must be written, and the older one inside the bound
  assign sss_distance = ring_write_lag - {sss_pair_held, 1'b0};
  assign sss_ready    = (sss_distance != '0) && (sss_distance < LAG_W'(RING_LIMIT));

  logic       port1_enable;
  logic [8:0] port1_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_enable     <= 1'b0;
      sss_read_overrun <= 1'b0;
    end else begin
      port1_enable     <= sss_request_held && sss_ready;
      sss_read_overrun <= sss_request_held && !sss_ready;
    end
  end

  always_ff @(posedge clk) begin
    port1_address <= sss_pair_held[8:0];
  end

  // ---------------------------------------------------------------------------
  // Macros and read registers beside them
  // ---------------------------------------------------------------------------
  // Read data is valid only from the falling edge to the next rising edge
  // after the macro samples the address, so it is captured at that edge.
  logic [RINGS-1:0] port0_sampled;
  logic             port0_captured;
  logic [1:0]       port0_ring_sampled;
  logic [1:0]       port0_ring_captured;
  logic             port1_sampled;
  logic             port1_captured;
  wire  [31:0]      port0_beside [RINGS];
  wire  [31:0]      port1_beside [RINGS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_sampled  <= '0;
      port0_captured <= 1'b0;
      port1_sampled  <= 1'b0;
      port1_captured <= 1'b0;
    end else begin
      port0_sampled  <= port0_write ? '0 : port0_enable;
      port0_captured <= |port0_sampled;
      port1_sampled  <= port1_enable;
      port1_captured <= port1_sampled;
    end
  end

  always_ff @(posedge clk) begin
    port0_ring_sampled  <= {port0_enable[3] | port0_enable[2], port0_enable[3] | port0_enable[1]};
    port0_ring_captured <= port0_ring_sampled;
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    wire [31:0] write_data;
    wire [31:0] port0_data;
    wire [31:0] port1_data;
    wire        port0_clock;
    wire        port1_clock;
    logic [31:0] port0_held;
    logic [31:0] port1_held;

    assign write_data = (ring < 2) ? port0_data_a : port0_data_b;

    slss_sram_512x32 u_ram (
      .clk           (clk),
      .p0_enable     (port0_enable[ring]),
      .p0_write      (port0_write),
      .p0_address    (port0_address),
      .p0_write_data (write_data),
      .p0_read_data  (port0_data),
      .p1_enable     (port1_enable),
      .p1_address    (port1_address),
      .p1_read_data  (port1_data)
    );

    slss_clock_gate u_port0_gate (
      .clk         (clk),
      .enable      (port0_sampled[ring]),
      .test_enable (scan_en),
      .gated_clk   (port0_clock)
    );

    slss_clock_gate u_port1_gate (
      .clk         (clk),
      .enable      (port1_sampled),
      .test_enable (scan_en),
      .gated_clk   (port1_clock)
    );

    always_ff @(posedge port0_clock) begin
      port0_held <= port0_data;
    end

    always_ff @(posedge port1_clock) begin
      port1_held <= port1_data;
    end

    assign port0_beside[ring] = port0_held;
    assign port1_beside[ring] = port1_held;
  end

  // ---------------------------------------------------------------------------
  // Reader outputs
  // ---------------------------------------------------------------------------
  logic output_clock;
  logic sss_clock;

  slss_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (port0_captured),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  slss_clock_gate u_sss_gate (
    .clk         (clk),
    .enable      (port1_captured),
    .test_enable (scan_en),
    .gated_clk   (sss_clock)
  );

  always_ff @(posedge output_clock) begin
    output_read_data <= port0_beside[port0_ring_captured];
  end

  always_ff @(posedge sss_clock) begin
    for (int ring = 0; ring < RINGS; ring++) begin
      sss_read_data[32 * ring +: 32] <= port1_beside[ring];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_read_valid <= 1'b0;
      sss_read_valid    <= 1'b0;
    end else begin
      output_read_valid <= port0_captured;
      sss_read_valid    <= port1_captured;
    end
  end

endmodule
