// Complex multiply-accumulate unit

module ric_cmac
  import ric_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue,
  input  logic               accumulate,
  input  logic               negate_re_re,
  input  logic               negate_im_im,
  input  logic               negate_im_re,
  input  logic signed [23:0] a_re,
  input  logic signed [23:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic signed [41:0] addend_re,
  input  logic signed [41:0] addend_im,
  output logic               busy,
  output logic               acc_valid,
  output logic signed [41:0] acc_re,
  output logic signed [41:0] acc_im
);

  // The unit forms re = +-a_re b_re +- a_im b_im and im = +-a_im b_re - a_re b_im.
  // The sum is kept in carry-save form and added up only in the last stage. The
  // addend is taken two cycles after its product is issued and replaces the old
  // sum when accumulate was low.

  localparam int WIDTH = 42;
  localparam int DIGITS = 9;
  localparam int ROWS = 2 * DIGITS + 1;

  typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;
  typedef logic [3:0][WIDTH-1:0] partial_t;

  // Offset for the 18 rows whose sign bits are inverted
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(2) << (24 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  function automatic logic [WIDTH-1:0] csa_sum(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Build the Booth rows of two signed 24 x 18 products
  function automatic rows_t booth_rows(
    input logic [23:0] first_a,
    input logic [17:0] first_b,
    input logic        first_negate,
    input logic [23:0] second_a,
    input logic [17:0] second_b,
    input logic        second_negate
  );
    rows_t rows;
    logic [18:0] first_code;
    logic [18:0] second_code;
    logic [DIGITS-1:0] first_minus;
    logic [DIGITS-1:0] second_minus;
    logic [2:0] triple;
    logic one;
    logic two;
    logic [24:0] magnitude;

    first_code = {first_b, 1'b0};
    second_code = {second_b, 1'b0};

    for (int k = 0; k < DIGITS; k++) begin
      triple = first_code[2*k +: 3];
      one = triple[0] ^ triple[1];
      two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      first_minus[k] = triple[2] ^ first_negate;
      magnitude = ({25{one}} & {first_a[23], first_a}) | ({25{two}} & {first_a, 1'b0});
      magnitude = magnitude ^ {25{first_minus[k]}};
      rows[k] = WIDTH'({~magnitude[24], magnitude[23:0]}) << (2 * k);

      triple = second_code[2*k +: 3];
      one = triple[0] ^ triple[1];
      two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      second_minus[k] = triple[2] ^ second_negate;
      magnitude = ({25{one}} & {second_a[23], second_a}) | ({25{two}} & {second_a, 1'b0});
      magnitude = magnitude ^ {25{second_minus[k]}};
      rows[DIGITS+k] = WIDTH'({~magnitude[24], magnitude[23:0]}) << (2 * k);
    end

    // Tuck the +1 of each negated row under the next row
    for (int k = 1; k < DIGITS; k++) begin
      rows[k] = rows[k] | (WIDTH'(first_minus[k-1]) << (2 * k - 2));
      rows[DIGITS+k] = rows[DIGITS+k] | (WIDTH'(second_minus[k-1]) << (2 * k - 2));
    end

    rows[ROWS-1] = SIGN_CONSTANT
                 | (WIDTH'(first_minus[DIGITS-1] ^ second_minus[DIGITS-1]) << 16)
                 | (WIDTH'(first_minus[DIGITS-1] & second_minus[DIGITS-1]) << 17);
    return rows;
  endfunction

  // Reduce 19 rows to 4 with four carry-save levels
  function automatic partial_t compress_rows(input rows_t rows);
    logic [12:0][WIDTH-1:0] level1;
    logic [8:0][WIDTH-1:0] level2;
    logic [5:0][WIDTH-1:0] level3;
    partial_t level4;

    for (int g = 0; g < 6; g++) begin
      level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[12] = rows[18];

    for (int g = 0; g < 4; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[8] = level1[12];

    for (int g = 0; g < 3; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level4[2*g] = csa_sum(level3[3*g], level3[3*g+1], level3[3*g+2]);
      level4[2*g+1] = csa_carry(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    return level4;
  endfunction

  // Add four product rows to a sum in carry-save form, leaving two rows
  function automatic logic [1:0][WIDTH-1:0] merge_rows(
    input partial_t         rows,
    input logic [WIDTH-1:0] base_sum,
    input logic [WIDTH-1:0] base_carry
  );
    logic [3:0][WIDTH-1:0] level1;
    logic [2:0][WIDTH-1:0] level2;
    logic [1:0][WIDTH-1:0] level3;

    level1[0] = csa_sum(rows[0], rows[1], rows[2]);
    level1[1] = csa_carry(rows[0], rows[1], rows[2]);
    level1[2] = csa_sum(rows[3], base_sum, base_carry);
    level1[3] = csa_carry(rows[3], base_sum, base_carry);

    level2[0] = csa_sum(level1[0], level1[1], level1[2]);
    level2[1] = csa_carry(level1[0], level1[1], level1[2]);
    level2[2] = level1[3];

    level3[0] = csa_sum(level2[0], level2[1], level2[2]);
    level3[1] = csa_carry(level2[0], level2[1], level2[2]);
    return level3;
  endfunction

  logic [23:0] a_re_q;
  logic [23:0] a_im_q;
  logic [17:0] b_re_q;
  logic [17:0] b_im_q;
  logic negate_re_re_q;
  logic negate_im_im_q;
  logic negate_im_re_q;
  logic valid0;
  logic accumulate0;

  partial_t partial_re;
  partial_t partial_im;
  logic valid1;
  logic accumulate1;

  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;
  logic [WIDTH-1:0] base_sum_re;
  logic [WIDTH-1:0] base_carry_re;
  logic [WIDTH-1:0] base_sum_im;
  logic [WIDTH-1:0] base_carry_im;
  logic [1:0][WIDTH-1:0] merged_re;
  logic [1:0][WIDTH-1:0] merged_im;
  logic valid2;

  // Register operands
  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
    negate_re_re_q <= negate_re_re;
    negate_im_im_q <= negate_im_im;
    negate_im_re_q <= negate_im_re;
    accumulate0 <= accumulate;
  end

  // Form the rows and reduce them to four
  always_ff @(posedge clk) begin
    partial_re <= compress_rows(booth_rows(a_re_q, b_re_q, negate_re_re_q,
                                           a_im_q, b_im_q, negate_im_im_q));
    partial_im <= compress_rows(booth_rows(a_im_q, b_re_q, negate_im_re_q,
                                           a_re_q, b_im_q, 1'b1));
    accumulate1 <= accumulate0;
  end

  // Accumulate in carry-save form, or start from the addend
  assign base_sum_re = accumulate1 ? sum_re : addend_re;
  assign base_carry_re = accumulate1 ? carry_re : '0;
  assign base_sum_im = accumulate1 ? sum_im : addend_im;
  assign base_carry_im = accumulate1 ? carry_im : '0;
  assign merged_re = merge_rows(partial_re, base_sum_re, base_carry_re);
  assign merged_im = merge_rows(partial_im, base_sum_im, base_carry_im);

  always_ff @(posedge clk) begin
    if (valid1) begin
      sum_re <= merged_re[0];
      carry_re <= merged_re[1];
      sum_im <= merged_im[0];
      carry_im <= merged_im[1];
    end
  end

  // Add up the sum
  always_ff @(posedge clk) begin
    if (valid2) begin
      acc_re <= sum_re + carry_re;
      acc_im <= sum_im + carry_im;
    end
  end

  // Track valid products
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      valid0 <= issue;
      valid1 <= valid0;
      valid2 <= valid1;
      acc_valid <= valid2;
    end
  end

  assign busy = valid0 | valid1 | valid2;

endmodule
