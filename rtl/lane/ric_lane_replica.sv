// Replica regeneration
module ric_lane_replica
  import ric_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        slot,
  input  logic                              regressor_valid,
  input  logic [4:0]                        regressor_path,
  input  logic [2*REGRESSOR_W-1:0]          regressor,
  input  logic [NUM_PATHS-1:0][2*TAP_W-1:0] taps,
  output logic [20:0]                       replica_i,
  output logic [20:0]                       replica_q
);

  localparam int DIGITS = REGRESSOR_W / 2;
  localparam int PRODUCT_W = TAP_W + REGRESSOR_W + 1;
  localparam int ACC_W = 33;

  // recode the regressor on the bus
  logic [DIGITS-1:0][2:0] digits_i;
  logic [DIGITS-1:0][2:0] digits_q;

  ric_lane_booth_recoder #(
    .WIDTH (REGRESSOR_W)
  ) u_recode_i (
    .value  (regressor[REGRESSOR_W-1:0]),
    .digits (digits_i)
  );

  ric_lane_booth_recoder #(
    .WIDTH (REGRESSOR_W)
  ) u_recode_q (
    .value  (regressor[2*REGRESSOR_W-1:REGRESSOR_W]),
    .digits (digits_q)
  );

  // take word p and tap p as they stand in slot cycle p, zero without a word
  logic                   take;
  logic                   word_present;
  logic                   take_clk;
  logic [2*TAP_W-1:0]     tap;
  logic [DIGITS-1:0][2:0] held_i;
  logic [DIGITS-1:0][2:0] held_q;
  logic [2*TAP_W-1:0]     held_tap;
  logic [DIGITS-1:0][2:0] minus_q;

  assign take = slot < 4'(NUM_PATHS);
  assign word_present = regressor_valid && regressor_path == 5'(slot);

  always_comb begin
    tap = taps[0];
    for (int p = 1; p < NUM_PATHS; p++) begin
      if (slot == 4'(p)) begin
        tap = taps[p];
      end
    end
  end

  ric_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    held_i <= word_present ? digits_i : '0;
    held_q <= word_present ? digits_q : '0;
    held_tap <= tap;
  end

  for (genvar j = 0; j < DIGITS; j++) begin : g_negate
    assign minus_q[j] = {~held_q[j][2], held_q[j][1:0]};
  end

  // multiply one path a cycle, real part hI uI - hQ uQ
  logic [PRODUCT_W-1:0] product_i;
  logic [PRODUCT_W-1:0] product_q;

  ric_lane_multiplier #(
    .A_WIDTH (TAP_W),
    .DIGITS  (DIGITS),
    .TERMS   (2),
    .WIDTH   (PRODUCT_W),
    .SPLIT   (5)
  ) u_real (
    .clk          (clk),
    .multiplicand ({held_tap[2*TAP_W-1:TAP_W], held_tap[TAP_W-1:0]}),
    .digits       ({minus_q, held_i}),
    .product      (product_i)
  );

  // imaginary part hI uQ + hQ uI
  ric_lane_multiplier #(
    .A_WIDTH (TAP_W),
    .DIGITS  (DIGITS),
    .TERMS   (2),
    .WIDTH   (PRODUCT_W),
    .SPLIT   (5)
  ) u_imag (
    .clk          (clk),
    .multiplicand ({held_tap[2*TAP_W-1:TAP_W], held_tap[TAP_W-1:0]}),
    .digits       ({held_i, held_q}),
    .product      (product_q)
  );

  // sum the products as they arrive, path p in slot cycle p + 3
  logic             accumulate;
  logic             first;
  logic [ACC_W-1:0] base_i;
  logic [ACC_W-1:0] base_q;
  logic             sum_clk;

  // the low twelve bits are rounded off the replica
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ACC_W-1:0] sum_i;
  logic [ACC_W-1:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reset keeps the sum loading the rounding constant, so the first replica
  // after the release is zero. The products added to it are zero well within
  // the minimum reset, because the taps clear at once and the held words and
  // taps reload in every slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate <= 1'b1;
      first <= 1'b1;
    end else begin
      accumulate <= slot >= 4'd2 && slot < 4'(NUM_PATHS + 2);
      first <= slot == 4'd2;
    end
  end

  // start from the rounding constant of rnd(acc, 12)
  assign base_i = first ? ACC_W'(2048) : sum_i;
  assign base_q = first ? ACC_W'(2048) : sum_q;

  ric_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= base_i + ACC_W'($signed(product_i));
    sum_q <= base_q + ACC_W'($signed(product_q));
  end

  assign replica_i = sum_i[ACC_W-1:12];
  assign replica_q = sum_q[ACC_W-1:12];

endmodule
