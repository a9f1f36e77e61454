// Decimating feed
module ric_lane_feed
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot,
  input  logic        slot_last,
  input  logic        observation,
  input  logic [31:0] sample,
  input  logic [31:0] residual,
  input  logic        feed_select,
  output logic [31:0] ret_feed_iq,
  output logic        ret_feed_valid
);

  localparam int TAPS = 32;
  localparam int COEFF_W = 14;
  localparam int PAIR_W = 17;
  localparam int PRODUCT_W = 31;
  localparam int ACC_W = 32;

  // look up H[t] = H[31 - t] for the pair of taps t and 31 - t
  function automatic logic [COEFF_W-1:0] coefficient(input logic [3:0] pair);
    case (pair)
      4'd0: return -14'sd39;
      4'd1: return -14'sd59;
      4'd2: return -14'sd91;
      4'd3: return -14'sd130;
      4'd4: return -14'sd162;
      4'd5: return -14'sd159;
      4'd6: return -14'sd90;
      4'd7: return 14'sd79;
      4'd8: return 14'sd370;
      4'd9: return 14'sd787;
      4'd10: return 14'sd1313;
      4'd11: return 14'sd1906;
      4'd12: return 14'sd2506;
      4'd13: return 14'sd3042;
      4'd14: return 14'sd3446;
      default: return 14'sd3665;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] == value[15]) begin
      return value[15:0];
    end
    return value[16] ? 16'h8000 : 16'h7fff;
  endfunction

  // shift s (y or e, zero when invalid) into the history in slot cycle 1, or
  // in the one cycle of a slot that a clk_rif move shortened to one
  logic                  push;
  logic [TAPS-1:0][31:0] history;
  logic [TAPS-1:0]       filled;
  logic                  history_clk;

  assign push = slot == 4'd1 || (slot == 4'd0 && slot_last);

  ric_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= {history[TAPS-2:0], feed_select ? residual : sample};
  end

  // mark the entries taken since reset, because older ones count as zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else if (push) begin
      filled <= {filled[TAPS-2:0], 1'b1};
    end
  end

  // Pick pair t in the t-th cycle from slot cycle 2 of the observation slot.
  // The history shifts once more after pair 7, so pairs 8 to 15 read one
  // entry further on.
  logic [3:0] pair;
  logic       issuing;
  logic       observed_now;
  logic [2:0] observed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      observed_now <= 1'b0;
      observed <= '0;
    end else if (slot == 4'd0) begin
      observed_now <= observation;
      observed <= {observed[1:0], observation};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pair <= '0;
    end else if (slot == 4'd1 && observed_now && !issuing) begin
      issuing <= 1'b1;
      pair <= '0;
    end else if (issuing) begin
      issuing <= pair != 4'd15;
      pair <= pair + 4'd1;
    end
  end

  // pick the two samples of the pair
  logic [31:0] newer;
  logic [31:0] older;
  logic        newer_filled;
  logic        older_filled;

  always_comb begin
    newer = '0;
    older = '0;
    newer_filled = 1'b0;
    older_filled = 1'b0;
    for (int t = 0; t < 16; t++) begin
      if (pair == 4'(t)) begin
        newer = history[t < 8 ? t : t + 1];
        older = history[t < 8 ? 31 - t : 32 - t];
        newer_filled = filled[t < 8 ? t : t + 1];
        older_filled = filled[t < 8 ? 31 - t : 32 - t];
      end
    end
  end

  logic [31:0] picked_newer;
  logic [31:0] picked_older;
  logic [3:0]  picked_pair;
  logic        pick_clk;

  ric_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (issuing),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    picked_newer <= newer_filled ? newer : '0;
    picked_older <= older_filled ? older : '0;
    picked_pair <= pair;
  end

  // add the pair and recode its coefficient
  logic [PAIR_W-1:0]         pair_i;
  logic [PAIR_W-1:0]         pair_q;
  logic [COEFF_W/2-1:0][2:0] coefficient_digits;
  logic [COEFF_W/2-1:0][2:0] held_digits;
  logic [PAIR_W-1:0]         held_i;
  logic [PAIR_W-1:0]         held_q;
  logic                      picked;
  logic                      pair_clk;

  assign pair_i = PAIR_W'($signed(picked_newer[15:0])) + PAIR_W'($signed(picked_older[15:0]));
  assign pair_q = PAIR_W'($signed(picked_newer[31:16])) + PAIR_W'($signed(picked_older[31:16]));

  ric_lane_booth_recoder #(
    .WIDTH (COEFF_W)
  ) u_recode (
    .value  (coefficient(picked_pair)),
    .digits (coefficient_digits)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked <= 1'b0;
    end else begin
      picked <= issuing;
    end
  end

  ric_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (picked),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    held_i <= pair_i;
    held_q <= pair_q;
    held_digits <= coefficient_digits;
  end

  // multiply I and Q side by side
  logic [PRODUCT_W-1:0] product_i;
  logic [PRODUCT_W-1:0] product_q;

  ric_lane_multiplier #(
    .A_WIDTH (PAIR_W),
    .DIGITS  (COEFF_W / 2),
    .TERMS   (1),
    .WIDTH   (PRODUCT_W),
    .SPLIT   (3)
  ) u_product_i (
    .clk          (clk),
    .multiplicand (held_i),
    .digits       (held_digits),
    .product      (product_i)
  );

  ric_lane_multiplier #(
    .A_WIDTH (PAIR_W),
    .DIGITS  (COEFF_W / 2),
    .TERMS   (1),
    .WIDTH   (PRODUCT_W),
    .SPLIT   (3)
  ) u_product_q (
    .clk          (clk),
    .multiplicand (held_q),
    .digits       (held_digits),
    .product      (product_q)
  );

  // accumulate the sixteen products, which arrive three cycles after the pick
  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], picked};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[1:0], picked_pair == 4'd0};
    last_pipe <= {last_pipe[1:0], picked_pair == 4'd15};
  end

  logic [ACC_W-1:0] sum_i;
  logic [ACC_W-1:0] sum_q;
  logic             sum_clk;

  ric_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= (first_pipe[2] ? '0 : sum_i) + ACC_W'($signed(product_i));
    sum_q <= (first_pipe[2] ? '0 : sum_q) + ACC_W'($signed(product_q));
  end

  // round and saturate the completed output
  logic        output_ready;
  logic [16:0] rounded_i;
  logic [16:0] rounded_q;
  logic        output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_ready <= 1'b0;
    end else begin
      output_ready <= valid_pipe[2] && last_pipe[2];
    end
  end

  assign rounded_i = 17'((sum_i + ACC_W'(16384)) >> 15);
  assign rounded_q = 17'((sum_q + ACC_W'(16384)) >> 15);

  ric_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_ready),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ret_feed_iq <= {saturate(rounded_q), saturate(rounded_i)};
  end

  // leave 24 cycles after the observation sample entered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_feed_valid <= 1'b0;
    end else begin
      ret_feed_valid <= observed[2] && slot_last;
    end
  end

endmodule
