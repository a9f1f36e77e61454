// Replica subtraction and saturation
module ric_lane_subtract
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot,
  input  logic [31:0] sample,
  input  logic        sample_valid,
  input  logic [20:0] replica_i,
  input  logic [20:0] replica_q,
  input  logic        cancel,
  output logic [31:0] residual,
  output logic        residual_valid
);

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] == {7{value[21]}}) begin
      return value[15:0];
    end
    return value[21] ? 16'h8000 : 16'h7fff;
  endfunction

  logic [21:0] difference_i;
  logic [21:0] difference_q;
  logic [31:0] cleaned;

  assign difference_i = 22'($signed(sample[15:0])) - 22'($signed(replica_i));
  assign difference_q = 22'($signed(sample[31:16])) - 22'($signed(replica_q));
  assign cleaned = cancel ? {saturate(difference_q), saturate(difference_i)} : sample;

  // register e in slot cycle 1, zero when invalid and while in reset
  logic load;
  logic residual_clk;

  assign load = slot == 4'd0 || !rst_n;

  ric_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= (sample_valid && rst_n) ? cleaned : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residual_valid <= 1'b0;
    end else if (slot == 4'd0) begin
      residual_valid <= sample_valid;
    end
  end

endmodule
