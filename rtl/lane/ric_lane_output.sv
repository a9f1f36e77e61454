// Lane output stage
module ric_lane_output
  import ric_pkg::*;
(
  input  logic        clk_rif,
  input  logic        rst_rif_n,
  input  logic [31:0] residual,
  input  logic        residual_valid,
  output logic [31:0] ant_out_iq,
  output logic        ant_out_valid
);

  // The residual of the sample captured at edge t is taken at t + 1 and
  // reaches the port register at t + 2, the same on every lane.
  logic [31:0] held_iq;
  logic        held_valid;

  always_ff @(posedge clk_rif) begin
    if (!rst_rif_n) begin
      held_iq <= '0;
      held_valid <= 1'b0;
      ant_out_iq <= '0;
      ant_out_valid <= 1'b0;
    end else begin
      held_iq <= residual;
      held_valid <= residual_valid;
      ant_out_iq <= held_iq;
      ant_out_valid <= held_valid;
    end
  end

endmodule
