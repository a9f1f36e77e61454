// Radix-4 Booth recoder
module ric_lane_booth_recoder
  import ric_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]          value,
  output logic [WIDTH/2-1:0][2:0]   digits
);

  // each digit is {negate, double, single}
  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  for (genvar j = 0; j < WIDTH / 2; j++) begin : g_digit
    logic [2:0] window;

    assign window = padded[2*j +: 3];
    assign digits[j][2] = window[2];
    assign digits[j][1] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digits[j][0] = window[1] ^ window[0];
  end

endmodule
