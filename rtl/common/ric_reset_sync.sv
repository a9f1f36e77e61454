// Reset synchronizer
module ric_reset_sync
  import ric_pkg::*;
(
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n_out
);

  logic [1:0] capture;
  logic [1:0] retime;

  // Clear asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      capture <= 2'b00;
    end else begin
      capture <= {capture[0], 1'b1};
    end
  end

  // Retime the assertion as well. The cleared stage falls at any moment, so
  // its output must not reach synchronous reset inputs directly.
  always_ff @(posedge clk) begin
    retime <= {retime[0], capture[1]};
  end

  assign rst_n_out = retime[1];

endmodule
