// Carry-save reduction
module ric_lane_csa_tree
  import ric_pkg::*;
#(
  parameter int WIDTH = 32,
  parameter int IN_ROWS = 8,
  parameter int LEVELS = 1,
  parameter int OUT_ROWS = 6
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  function automatic int count_at(int level);
    int count;
    count = IN_ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [IN_ROWS-1:0][WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = rows_in;

  // reduce three rows to two at every level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int REST = COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = stage[l][3*g];
      assign b = stage[l][3*g+1];
      assign c = stage[l][3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign stage[l+1][2*g] = a ^ b ^ c;
      assign stage[l+1][2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign stage[l+1][2*GROUPS+r] = stage[l][3*GROUPS+r];
    end

    for (genvar r = 2 * GROUPS + REST; r < IN_ROWS; r++) begin : g_empty
      assign stage[l+1][r] = '0;
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_out
    assign rows_out[r] = stage[LEVELS][r];
  end

endmodule
