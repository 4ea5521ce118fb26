// ============================================================================
// slss_cov_interface.sv
// Coverage flag stream from the PSBCH demodulator
// ============================================================================

module slss_cov_interface (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cov_data,
  input  logic        cov_valid,
  output logic        cov_ready,

  output logic        cov_record_valid,
  output logic [5:0]  cov_record_peer,
  output logic        cov_record_crc_ok,
  output logic        cov_record_in_coverage,
  input  logic        cov_record_taken
);

  logic transfer;
  logic record_valid_next;

  assign transfer = cov_valid && cov_ready;

  // Words with nonzero upper bits are consumed and ignored
  always_comb begin
    record_valid_next = cov_record_valid;
    if (cov_record_taken) begin
      record_valid_next = 1'b0;
    end
    if (transfer && cov_data[15:8] == 8'h00) begin
      record_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_record_valid <= 1'b0;
      cov_ready        <= 1'b0;
    end else begin
      cov_record_valid <= record_valid_next;
      cov_ready        <= !record_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      cov_record_peer        <= cov_data[5:0];
      cov_record_crc_ok      <= cov_data[6];
      cov_record_in_coverage <= cov_data[7];
    end
  end

endmodule
