// Reciprocal of a normalized divisor

module ric_reciprocal
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] divisor,
  output logic        done,
  output logic [16:0] quotient
);

  // Restoring division of 2^31 by a divisor in [2^15, 2^16): a radix-4 digit
  // from the fixed first remainder, four radix-8 digits, then a radix-4 digit.
  // done is high in the seventh cycle after start, and quotient holds until the
  // next start. A divisor of exactly 2^15 breaks the remainder bound, so its
  // quotient 2^16 is forced.

  localparam logic [15:0] THREE_FIT = 16'd43690;

  logic [15:0] divisor_q;
  logic [17:0] times3;
  logic [18:0] times5;
  logic [18:0] times7;
  logic [15:0] remainder;
  logic [15:0] digits;
  logic power_of_two;
  logic [2:0] step;
  logic last_step;

  logic [15:0] first_b;
  logic [15:0] first_c;
  logic [14:0] first_majority;
  logic [15:0] minus_times3;
  logic [15:0] minus_times2;

  logic [18:0] shifted;
  logic [19:0] trial [1:7];
  logic [8:1] fits;
  logic [2:0] digit;
  logic [15:0] next_remainder;

  // Form 2^17 - 3m in carry-save form while 3m itself is being added up;
  // the remainder needs only the low 16 bits
  assign first_b = ~divisor_q;
  assign first_c = ~{divisor_q[14:0], 1'b0};
  assign first_majority = (15'h0002 & first_b[14:0]) | (15'h0002 & first_c[14:0])
                        | (first_b[14:0] & first_c[14:0]);
  assign minus_times3 = (16'h0002 ^ first_b ^ first_c) + {first_majority, 1'b0};
  assign minus_times2 = 16'd0 - {divisor_q[14:0], 1'b0};

  // Compare the shifted remainder with one to seven divisors. The trials that
  // fit form a run from the first, so the digit is where the run ends.
  assign shifted = last_step ? {1'b0, remainder, 2'b00} : {remainder, 3'b000};

  always_comb begin
    trial[1] = {1'b0, shifted} - {4'b0000, divisor_q};
    trial[2] = {1'b0, shifted} - {3'b000, divisor_q, 1'b0};
    trial[3] = {1'b0, shifted} - {2'b00, times3};
    trial[4] = {1'b0, shifted} - {2'b00, divisor_q, 2'b00};
    trial[5] = {1'b0, shifted} - {1'b0, times5};
    trial[6] = {1'b0, shifted} - {1'b0, times3, 1'b0};
    trial[7] = {1'b0, shifted} - {1'b0, times7};
    for (int k = 1; k <= 7; k++) begin
      fits[k] = !trial[k][19];
    end
    fits[8] = 1'b0;
    next_remainder = {16{!fits[1]}} & shifted[15:0];
    for (int k = 1; k <= 7; k++) begin
      next_remainder = next_remainder | ({16{fits[k] && !fits[k+1]}} & trial[k][15:0]);
    end
    digit[2] = fits[4];
    digit[1] = (fits[2] && !fits[4]) || fits[6];
    digit[0] = (fits[1] && !fits[2]) || (fits[3] && !fits[4]) || (fits[5] && !fits[6]) || fits[7];
  end

  // Step through the digits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 3'd0;
      last_step <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= step == 3'd6;
      last_step <= step == 3'd5 && !start;
      if (start) begin
        step <= 3'd1;
      end else if (step == 3'd6) begin
        step <= 3'd0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor_q <= divisor;
    end
  end

  always_ff @(posedge clk) begin
    if (step == 3'd1) begin
      times3 <= {2'b00, divisor_q} + {1'b0, divisor_q, 1'b0};
      times5 <= {3'b000, divisor_q} + {1'b0, divisor_q, 2'b00};
      times7 <= {divisor_q, 3'b000} - {3'b000, divisor_q};
      power_of_two <= divisor_q == 16'h8000;
      if (divisor_q <= THREE_FIT) begin
        digits <= 16'd3;
        remainder <= minus_times3;
      end else begin
        digits <= 16'd2;
        remainder <= minus_times2;
      end
    end else if (last_step) begin
      digits <= {digits[13:0], digit[1:0]};
      remainder <= next_remainder;
    end else if (step != 3'd0) begin
      digits <= {digits[12:0], digit};
      remainder <= next_remainder;
    end
  end

  assign quotient = power_of_two ? 17'h10000 : {1'b0, digits};

endmodule
