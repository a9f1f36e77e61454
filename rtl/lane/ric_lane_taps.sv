// Active and shadow taps
module ric_lane_taps
  import ric_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [NUM_PATHS-1:0]              tap_write,
  input  logic [2*TAP_W-1:0]                tap_value,
  input  logic [NUM_PATHS-1:0]              shadow_write,
  input  logic [2*TAP_W-1:0]                shadow_value,
  input  logic                              frame_valid,
  input  logic [1:0]                        frame_action,
  output logic [NUM_PATHS-1:0][2*TAP_W-1:0] taps,
  output logic [NUM_PATHS-1:0][2*TAP_W-1:0] shadow_taps
);

  // decode the frame action
  logic frame_any;
  logic frame_load;
  logic frame_clear;

  assign frame_load = frame_valid && frame_action == FRAME_LOAD;
  assign frame_clear = frame_valid && frame_action == FRAME_CLEAR;
  assign frame_any = frame_load || frame_clear || (frame_valid && frame_action == FRAME_SNAPSHOT);

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path
    logic active_load;
    logic active_clk;
    logic shadow_load;
    logic shadow_clk;
    logic [2*TAP_W-1:0] active_q;
    logic [2*TAP_W-1:0] shadow_q;

    // load the active tap
    assign active_load = tap_write[p] || frame_load || frame_clear || !rst_n;

    ric_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (active_load),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (!rst_n || frame_clear) begin
        active_q <= '0;
      end else if (frame_load) begin
        active_q <= shadow_q;
      end else begin
        active_q <= tap_value;
      end
    end

    assign taps[p] = active_q;

    // load the shadow tap, which every frame action fills with the outgoing tap
    assign shadow_load = shadow_write[p] || frame_any || !rst_n;

    ric_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (shadow_load),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!rst_n) begin
        shadow_q <= '0;
      end else if (frame_any) begin
        shadow_q <= active_q;
      end else begin
        shadow_q <= shadow_value;
      end
    end

    assign shadow_taps[p] = shadow_q;
  end

endmodule
