// Kalman tap update
module ric_lane_tap_update
  import ric_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        slot,
  input  logic                              observation,
  input  logic                              sample_valid,
  input  logic                              cancel,
  input  logic [31:0]                       residual,
  input  logic [NUM_PATHS-1:0][31:0]        gain,
  input  logic [NUM_PATHS-1:0][2*TAP_W-1:0] taps,
  output logic [NUM_PATHS-1:0]              tap_write,
  output logic [2*TAP_W-1:0]                tap_value
);

  localparam int DIGITS = SAMPLE_W / 2;
  localparam int STEP_W = 22;

  function automatic logic [TAP_W-1:0] saturate(input logic [STEP_W:0] value);
    if (value[STEP_W:TAP_W-1] == {(STEP_W-TAP_W+2){value[STEP_W]}}) begin
      return value[TAP_W-1:0];
    end
    return value[STEP_W] ? {1'b1, {(TAP_W-1){1'b0}}} : {1'b0, {(TAP_W-1){1'b1}}};
  endfunction

  // decide in slot cycle 0 whether this sample updates the taps
  logic update_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (slot == 4'd0) begin
      update_pending <= observation && sample_valid && cancel;
    end
  end

  // recode e in slot cycle 1 and hold it for every path
  logic [DIGITS-1:0][2:0] digits_i;
  logic [DIGITS-1:0][2:0] digits_q;
  logic [DIGITS-1:0][2:0] held_i;
  logic [DIGITS-1:0][2:0] held_q;
  logic [DIGITS-1:0][2:0] minus_q;
  logic                   hold_clk;

  ric_lane_booth_recoder #(
    .WIDTH (SAMPLE_W)
  ) u_recode_i (
    .value  (residual[15:0]),
    .digits (digits_i)
  );

  ric_lane_booth_recoder #(
    .WIDTH (SAMPLE_W)
  ) u_recode_q (
    .value  (residual[31:16]),
    .digits (digits_q)
  );

  ric_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (slot == 4'd1),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_i <= digits_i;
    held_q <= digits_q;
  end

  for (genvar j = 0; j < DIGITS; j++) begin : g_negate
    assign minus_q[j] = {~held_q[j][2], held_q[j][1:0]};
  end

  // take the gain of path p in slot cycle 1 + p
  logic        gain_take;
  logic        gain_clk;
  logic [31:0] chosen_gain;
  logic [31:0] held_gain;

  assign gain_take = slot >= 4'd1 && slot <= 4'(NUM_PATHS);

  always_comb begin
    chosen_gain = gain[0];
    for (int p = 1; p < NUM_PATHS; p++) begin
      if (slot == 4'(p + 1)) begin
        chosen_gain = gain[p];
      end
    end
  end

  ric_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_take),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    held_gain <= chosen_gain;
  end

  // form k e of path p in slot cycles 2 + p to 4 + p, rounded by 11 bits
  logic [STEP_W-1:0] step_i;
  logic [STEP_W-1:0] step_q;

  ric_lane_multiplier #(
    .A_WIDTH (GAIN_W),
    .DIGITS  (DIGITS),
    .TERMS   (2),
    .WIDTH   (33),
    .LSB     (11),
    .OFFSET  (33'd1024),
    .SPLIT   (5)
  ) u_real (
    .clk          (clk),
    .multiplicand ({held_gain[31:16], held_gain[15:0]}),
    .digits       ({minus_q, held_i}),
    .product      (step_i)
  );

  ric_lane_multiplier #(
    .A_WIDTH (GAIN_W),
    .DIGITS  (DIGITS),
    .TERMS   (2),
    .WIDTH   (33),
    .LSB     (11),
    .OFFSET  (33'd1024),
    .SPLIT   (5)
  ) u_imag (
    .clk          (clk),
    .multiplicand ({held_gain[31:16], held_gain[15:0]}),
    .digits       ({held_i, held_q}),
    .product      (step_q)
  );

  // select the tap of path p a cycle before slot cycle 4 + p
  logic [NUM_PATHS-1:0] path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path <= '0;
    end else begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        path[p] <= slot == 4'(p + 3);
      end
    end
  end

  // add h_p + rnd(k e, 11) and write it at the end of slot cycle 4 + p
  logic [2*TAP_W-1:0] tap;
  logic [STEP_W:0]    total_i;
  logic [STEP_W:0]    total_q;

  always_comb begin
    tap = '0;
    for (int p = 0; p < NUM_PATHS; p++) begin
      tap = tap | ({(2*TAP_W){path[p]}} & taps[p]);
    end
  end

  assign total_i = (STEP_W+1)'($signed(tap[TAP_W-1:0])) + (STEP_W+1)'($signed(step_i));
  assign total_q = (STEP_W+1)'($signed(tap[2*TAP_W-1:TAP_W])) + (STEP_W+1)'($signed(step_q));
  assign tap_value = {saturate(total_q), saturate(total_i)};
  assign tap_write = update_pending ? path : '0;

endmodule
