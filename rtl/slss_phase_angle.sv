// ============================================================================
// slss_phase_angle.sv
// Iterative CORDIC phase of a complex value
// ============================================================================

module slss_phase_angle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  real_part,
  input  logic [7:0]  imaginary_part,

  output logic        done,
  output logic [15:0] angle
);

  // Angle unit: 2^15 is pi. Ten steps match the 8-bit input.
  localparam int ITERATIONS = 10;

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      default: arctangent = 16'd20;
    endcase
  endfunction

  logic               busy;
  logic [3:0]         step;
  logic signed [11:0] x;
  logic signed [11:0] y;
  logic signed [11:0] x_shifted;
  logic signed [11:0] y_shifted;
  logic [15:0]        rotation;

  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= busy && step == 4'(ITERATIONS - 1);
      if (start) begin
        busy <= 1'b1;
        step <= '0;
      end else if (busy) begin
        step <= step + 4'd1;
        if (step == 4'(ITERATIONS - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // The next step's arctangent is looked up a cycle ahead
  always_ff @(posedge clk) begin
    if (start) begin
      rotation <= arctangent(4'd0);
    end else if (busy && step != 4'(ITERATIONS - 1)) begin
      rotation <= arctangent(step + 4'd1);
    end
  end

  // Inputs are scaled up by 4 for precision, and left half-plane values are turned by pi first
  always_ff @(posedge clk) begin
    if (start) begin
      if (real_part[7]) begin
        x     <= -12'(signed'({real_part, 2'b00}));
        y     <= -12'(signed'({imaginary_part, 2'b00}));
        angle <= 16'h8000;
      end else begin
        x     <= 12'(signed'({real_part, 2'b00}));
        y     <= 12'(signed'({imaginary_part, 2'b00}));
        angle <= '0;
      end
    end else if (busy) begin
      if (!y[11]) begin
        x     <= x + y_shifted;
        y     <= y - x_shifted;
        angle <= angle + rotation;
      end else begin
        x     <= x - y_shifted;
        y     <= y + x_shifted;
        angle <= angle - rotation;
      end
    end
  end

endmodule
