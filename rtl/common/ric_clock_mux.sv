// Clock multiplexer
module ric_clock_mux
  import ric_pkg::*;
(
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  assign select_func = ~select_test;

  // Use one AND-OR cell as the mux. The kit has no clock multiplexer cell,
  // and a fixed instance gives constraints a pin to name (u_mux/Y).
  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
