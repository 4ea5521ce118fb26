// ============================================================================
// slss_carry_save_tree.sv
// Wallace reduction of rows to sum and carry
// ============================================================================

module slss_carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Each level takes rows in groups of three through full adders and passes
  // the remainder on. The row counts depend only on ROWS, so the loops unroll
  // to a fixed tree of about log1.5(ROWS) adder levels.
  always_comb begin
    logic [WIDTH-1:0] work [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int               count;
    int               next_count;

    for (int r = 0; r < ROWS; r++) begin
      work[r] = rows[r];
      next[r] = '0;
    end
    count = ROWS;

    for (int level = 0; level < 16; level++) begin
      if (count > 2) begin
        next_count = 0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            next[next_count]     = work[3*g] ^ work[3*g+1] ^ work[3*g+2];
            next[next_count + 1] = ((work[3*g] & work[3*g+1])
                                  | (work[3*g] & work[3*g+2])
                                  | (work[3*g+1] & work[3*g+2])) << 1;
            next_count = next_count + 2;
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          if (r >= 3 * (count / 3) && r < count) begin
            next[next_count] = work[r];
            next_count = next_count + 1;
          end
        end
        for (int r = 0; r < ROWS; r++) begin
          work[r] = next[r];
        end
        count = next_count;
      end
    end

    sum   = work[0];
    carry = (ROWS > 1) ? work[1] : '0;
  end

endmodule
