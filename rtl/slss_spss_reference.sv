// ============================================================================
// slss_spss_reference.sv
// S-PSS sign reference taps for the broadcast row
// ============================================================================

module slss_spss_reference
  import slss_pkg::*;
(
  input  logic                        clk,
  input  logic [3:0]                  reference_row,
  output logic [7:0][2*ROW_TAPS-1:0]  row_taps
);

  // Reference r is sequence r[2] at Doppler hypothesis r[1:0], and row n
  // holds the taps of samples 8n to 8n+7.
  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      row_taps[r] <= slss_spss_table_pkg::SPSS_REF[r][reference_row*2*ROW_TAPS +: 2*ROW_TAPS];
    end
  end

endmodule
