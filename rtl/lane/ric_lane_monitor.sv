// Residual power monitor
module ric_lane_monitor
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  slot,
  input  logic        slot_last,
  input  logic [31:0] sample,
  input  logic [31:0] residual,
  input  logic [3:0]  window,
  input  logic        restart,
  output logic [15:0] mon_count,
  output logic [31:0] mon_input,
  output logic [31:0] mon_resid
);

  localparam int SQUARE_W = 32;
  localparam int SUM_W = 47;

  // square yI, yQ, eI and eQ in slot cycles 1 to 4
  logic [15:0]      operand;
  logic [7:0][2:0]  operand_digits;
  logic [15:0]      held_operand;
  logic [7:0][2:0]  held_digits;
  logic             operand_clk;
  logic [SQUARE_W-1:0] square;

  always_comb begin
    case (slot)
      4'd1: operand = sample[15:0];
      4'd2: operand = sample[31:16];
      4'd3: operand = residual[15:0];
      default: operand = residual[31:16];
    endcase
  end

  ric_lane_booth_recoder #(
    .WIDTH (16)
  ) u_recode (
    .value  (operand),
    .digits (operand_digits)
  );

  ric_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (slot >= 4'd1 && slot <= 4'd4),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    held_operand <= operand;
    held_digits <= operand_digits;
  end

  ric_lane_multiplier #(
    .A_WIDTH (16),
    .DIGITS  (8),
    .TERMS   (1),
    .WIDTH   (SQUARE_W),
    .SPLIT   (4)
  ) u_square (
    .clk          (clk),
    .multiplicand (held_operand),
    .digits       (held_digits),
    .product      (square)
  );

  // count the slots of a window
  logic [3:0]  shift;
  logic [14:0] last_slot;
  logic [14:0] slot_count;
  logic        armed;
  logic        fresh;
  logic        window_end;
  logic [3:0]  end_shift;

  assign shift = window < 4'd4 ? 4'd4 : window;
  assign last_slot = 15'((32'd1 << shift) - 32'd1);

  // A write restarts the window but keeps a latch that is still pending for
  // a window that ended with the previous slot. A window's sums are cleared
  // by its first additions in slot cycles 4 and 6, so a first slot that a
  // clk_rif move shortens leaves the clear to the next slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      fresh <= 1'b1;
      window_end <= 1'b0;
      end_shift <= 4'd4;
      slot_count <= '0;
    end else if (restart) begin
      armed <= 1'b0;
      fresh <= 1'b1;
      slot_count <= '0;
      if (slot == 4'd1) begin
        window_end <= 1'b0;
      end
    end else begin
      if (slot == 4'd0) begin
        armed <= 1'b1;
      end
      if (slot == 4'd1) begin
        window_end <= 1'b0;
      end
      if (armed && slot_last) begin
        if (slot_count == last_slot) begin
          slot_count <= '0;
          window_end <= 1'b1;
          end_shift <= shift;
          fresh <= 1'b1;
        end else begin
          slot_count <= slot_count + 15'd1;
          if (slot == 4'd7) begin
            fresh <= 1'b0;
          end
        end
      end
    end
  end

  // Accumulate |y|^2 in slot cycle 5 and |e|^2 in cycle 7, each as the square
  // of that cycle plus the one held from the cycle before, so that a slot
  // that a clk_rif move shortens adds each power whole or not at all. Each sum
  // adds its low 24 bits in that cycle and its high bits, with the carries, in
  // the next cycle.
  localparam int LOW_W = 24;
  localparam int HIGH_W = SUM_W - LOW_W;

  logic [SQUARE_W-1:0] held_square;

  always_ff @(posedge clk) begin
    if (slot[3:2] == 2'b01 && !slot[0]) begin
      held_square <= square;
    end
  end

  logic [LOW_W-1:0]  input_low;
  logic [LOW_W-1:0]  resid_low;
  logic [HIGH_W-1:0] input_high;
  logic [HIGH_W-1:0] resid_high;
  logic [LOW_W-1:0]  low_base;
  logic [LOW_W+1:0]  low_total;
  logic              low_valid;
  logic              low_clear;
  logic              input_low_clk;
  logic              resid_low_clk;

  assign low_valid = armed && slot[3:2] == 2'b01 && slot[0];
  assign low_clear = fresh;
  assign low_base = low_clear ? '0 : (slot[1] ? resid_low : input_low);
  assign low_total = (LOW_W+2)'(low_base) + (LOW_W+2)'(square[LOW_W-1:0]) + (LOW_W+2)'(held_square[LOW_W-1:0]);

  ric_clock_gate u_input_low_gate (
    .clk         (clk),
    .enable      (low_valid && !slot[1]),
    .test_enable (scan_en),
    .gated_clk   (input_low_clk)
  );

  ric_clock_gate u_resid_low_gate (
    .clk         (clk),
    .enable      (low_valid && slot[1]),
    .test_enable (scan_en),
    .gated_clk   (resid_low_clk)
  );

  always_ff @(posedge input_low_clk) begin
    input_low <= low_total[LOW_W-1:0];
  end

  always_ff @(posedge resid_low_clk) begin
    resid_low <= low_total[LOW_W-1:0];
  end

  // carry the upper part of the square and the carry to the next cycle
  logic                      high_valid;
  logic                      high_resid;
  logic                      high_clear;
  logic [SQUARE_W-LOW_W:0]   high_addend;
  logic [1:0]                high_carry;
  logic [HIGH_W-1:0]         high_base;
  logic [HIGH_W-1:0]         high_total;
  logic                      input_high_clk;
  logic                      resid_high_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= low_valid;
    end
  end

  always_ff @(posedge clk) begin
    high_resid <= slot[1];
    high_clear <= low_clear;
    high_addend <= (SQUARE_W-LOW_W+1)'(square[SQUARE_W-1:LOW_W]) + (SQUARE_W-LOW_W+1)'(held_square[SQUARE_W-1:LOW_W]);
    high_carry <= low_total[LOW_W+1:LOW_W];
  end

  assign high_base = high_clear ? '0 : (high_resid ? resid_high : input_high);
  assign high_total = high_base + HIGH_W'(high_addend) + HIGH_W'(high_carry);

  ric_clock_gate u_input_high_gate (
    .clk         (clk),
    .enable      (high_valid && !high_resid),
    .test_enable (scan_en),
    .gated_clk   (input_high_clk)
  );

  ric_clock_gate u_resid_high_gate (
    .clk         (clk),
    .enable      (high_valid && high_resid),
    .test_enable (scan_en),
    .gated_clk   (resid_high_clk)
  );

  always_ff @(posedge input_high_clk) begin
    input_high <= high_total;
  end

  always_ff @(posedge resid_high_clk) begin
    resid_high <= high_total;
  end

  // latch both means and the count together in slot cycle 1, after the last
  // high part of the window, with the W that the window ran with
  logic [SUM_W-1:0] input_sum;
  logic [SUM_W-1:0] resid_sum;
  logic [31:0]      input_mean;
  logic [31:0]      resid_mean;
  logic             latch;
  logic             result_clk;

  assign input_sum = {input_high, input_low};
  assign resid_sum = {resid_high, resid_low};
  assign input_mean = 32'(input_sum >> end_shift);
  assign resid_mean = 32'(resid_sum >> end_shift);
  assign latch = window_end && slot == 4'd1;

  ric_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (latch || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      mon_count <= '0;
      mon_input <= '0;
      mon_resid <= '0;
    end else begin
      mon_count <= mon_count + 16'd1;
      mon_input <= input_mean;
      mon_resid <= resid_mean;
    end
  end

endmodule
