// Booth multiplier with carry-save sum of products
module ric_lane_multiplier
  import ric_pkg::*;
#(
  parameter int A_WIDTH = 16,
  parameter int DIGITS = 8,
  parameter int TERMS = 2,
  parameter int WIDTH = 33,
  parameter int LSB = 0,
  parameter logic [WIDTH-1:0] OFFSET = '0,
  parameter int SPLIT = 3
) (
  input  logic                                clk,
  input  logic [TERMS-1:0][A_WIDTH-1:0]       multiplicand,
  input  logic [TERMS-1:0][DIGITS-1:0][2:0]   digits,
  output logic [WIDTH-1:LSB]                  product
);

  localparam int ROWS = TERMS * (DIGITS + 1) + 1;

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // sign bits of the partial products are inverted, and this constant
  // takes the place of their sign extension
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = OFFSET;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        total = total - (WIDTH'(1) << (A_WIDTH + 2 * j));
      end
    end
    return total;
  endfunction

  localparam int LEVELS = levels_to_two();
  localparam int MID_ROWS = rows_at(SPLIT);

  logic [ROWS-1:0][WIDTH-1:0] rows;

  // form partial products
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic [A_WIDTH:0] chosen;
      logic [A_WIDTH:0] partial;
      logic [WIDTH-1:0] placed;
      logic [WIDTH-1:0] carry_in;

      assign chosen = ({(A_WIDTH+1){digits[t][j][0]}} & {multiplicand[t][A_WIDTH-1], multiplicand[t]})
                    | ({(A_WIDTH+1){digits[t][j][1]}} & {multiplicand[t], 1'b0});
      assign partial = chosen ^ {(A_WIDTH+1){digits[t][j][2]}};
      assign placed = WIDTH'({~partial[A_WIDTH], partial[A_WIDTH-1:0]}) << (2 * j);

      if (j == 0) begin : g_first
        assign carry_in = '0;
      end else begin : g_next
        assign carry_in = WIDTH'(digits[t][j-1][2]) << (2 * j - 2);
      end

      assign rows[t*(DIGITS+1) + j] = placed | carry_in;
    end

    assign rows[t*(DIGITS+1) + DIGITS] = WIDTH'(digits[t][DIGITS-1][2]) << (2 * DIGITS - 2);
  end

  assign rows[ROWS-1] = correction();

  // reduce the first levels
  logic [MID_ROWS-1:0][WIDTH-1:0] mid_rows;
  logic [MID_ROWS-1:0][WIDTH-1:0] mid_rows_q;

  ric_lane_csa_tree #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (ROWS),
    .LEVELS   (SPLIT),
    .OUT_ROWS (MID_ROWS)
  ) u_first (
    .rows_in  (rows),
    .rows_out (mid_rows)
  );

  always_ff @(posedge clk) begin
    mid_rows_q <= mid_rows;
  end

  // reduce the rest and add
  logic [1:0][WIDTH-1:0] final_rows;

  // bits below LSB only carry into the product
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  ric_lane_csa_tree #(
    .WIDTH    (WIDTH),
    .IN_ROWS  (MID_ROWS),
    .LEVELS   (LEVELS - SPLIT),
    .OUT_ROWS (2)
  ) u_second (
    .rows_in  (mid_rows_q),
    .rows_out (final_rows)
  );

  assign total = final_rows[0] + final_rows[1];

  always_ff @(posedge clk) begin
    product <= total[WIDTH-1:LSB];
  end

endmodule
