// ============================================================================
// slss_phase_step.sv
// Serial antenna sum of second times conjugate first
// ============================================================================

module slss_phase_step (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [23:0]  first,
  input  logic [23:0]  second,
  output logic         busy,
  output logic         done,
  output logic [13:0]  step_re,
  output logic [13:0]  step_im
);

  // Operands are block-normalized 6-bit mantissas {B Q, B I, A Q, A I}. Each
  // cycle forms one term for both antennas, in the order s_i f_i, s_q f_q,
  // s_q f_i and minus s_i f_q, so re = sum s_i f_i + s_q f_q and
  // im = sum s_q f_i - s_i f_q. Products are registered before they are added.
  logic [23:0]            first_hold;
  logic [23:0]            second_hold;
  logic                   issue;
  logic [1:0]             term;
  logic                   product_valid;
  logic                   product_last;
  logic [1:0]             product_term;
  logic [1:0][11:0]       product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      issue         <= 1'b0;
      term          <= '0;
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      done          <= 1'b0;
    end else begin
      product_valid <= issue;
      product_last  <= issue && term == 2'd3;
      done          <= product_last;
      if (start && !busy) begin
        busy  <= 1'b1;
        issue <= 1'b1;
        term  <= '0;
      end else begin
        if (issue) begin
          term <= term + 2'd1;
          if (term == 2'd3) begin
            issue <= 1'b0;
          end
        end
        if (product_last) begin
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      first_hold  <= first;
      second_hold <= second;
    end
  end

  always_ff @(posedge clk) begin
    product_term <= term;
    for (int a = 0; a < 2; a++) begin
      logic signed [5:0] first_value;
      logic signed [5:0] second_value;
      first_value  = term[0] ? first_hold[12*a+6 +: 6] : first_hold[12*a +: 6];
      second_value = (term == 2'd1 || term == 2'd2) ? second_hold[12*a+6 +: 6] : second_hold[12*a +: 6];
      product[a]   <= first_value * second_value;
    end
  end

  always_ff @(posedge clk) begin
    logic [13:0] pair;
    pair = 14'($signed(product[0])) + 14'($signed(product[1]));
    if (start && !busy) begin
      step_re <= '0;
      step_im <= '0;
    end else if (product_valid) begin
      case (product_term)
        2'd0, 2'd1: step_re <= step_re + pair;
        2'd2:       step_im <= step_im + pair;
        default:    step_im <= step_im - pair;
      endcase
    end
  end

endmodule
