// Correlator lane
module ric_corr_lane
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // candidate SRAM port, driven by the correlator
  input  logic        cand_ce,
  input  logic        cand_we,
  input  logic [6:0]  cand_addr,
  input  logic [63:0] cand_wdata,
  output logic [63:0] cand_rdata,

  // word loads, asserted in the cycle of the read
  input  logic        load_head,
  input  logic        load_even,
  input  logic        load_odd,

  // lag control, one cycle ahead of the sample select
  input  logic        lag_valid,
  input  logic [5:0]  lag,
  input  logic        lag_first,
  input  logic        lag_start,
  input  logic        select_head,
  input  logic        select_odd,
  input  logic [2:0]  sample_index,
  input  logic [31:0] feed_sample,

  // last pass, one cycle ahead of its sums
  input  logic        dump_load,
  output logic [29:0] magnitude
);

  logic        capture_head;
  logic        capture_even;
  logic        capture_odd;
  logic        head_clk;
  logic        even_clk;
  logic        odd_clk;
  logic [63:0] head_word;
  logic [63:0] even_word;
  logic [63:0] odd_word;

  logic        select_valid;
  logic        select_first;
  logic        select_start;
  logic        select_from_head;
  logic        select_from_odd;
  logic [2:0]  select_index;
  logic [5:0]  select_lag;
  logic [63:0] select_word;

  logic        feed_clk;
  logic [31:0] feed_word;
  logic [7:0]  cand_sample;

  logic        product_valid;
  logic        product_first;
  logic [5:0]  product_lag;
  logic [15:0] feed_i;
  logic [15:0] feed_q;
  logic [3:0]  cand_i;
  logic [3:0]  cand_q;
  logic [2:0]  correction_q;
  logic [20:0] rows_i [9];
  logic [20:0] rows_q [9];
  logic [20:0] partial_i_sum;
  logic [20:0] partial_i_carry;
  logic [20:0] partial_q_sum;
  logic [20:0] partial_q_carry;

  logic        term_valid;
  logic        term_first;
  logic [5:0]  term_lag;
  logic [20:0] term_i;
  logic [20:0] term_q;
  logic [63:0] stored_sum;
  logic [63:0] old_sum;

  logic        add_valid;
  logic [5:0]  add_lag;
  logic        write_valid;
  logic [5:0]  write_lag;
  logic [63:0] sum;

  logic        absolute_load;
  logic        order_load;
  logic        magnitude_load;
  logic        absolute_clk;
  logic        order_clk;
  logic        magnitude_clk;
  logic [29:0] absolute_i;
  logic [29:0] absolute_q;
  logic [29:0] larger;
  logic [28:0] half_smaller;

  // One row of a 16 x 4 product: x shifted by the bit's weight, inverted
  // for a negative weight. The inverted row needs a one added, which the
  // correction row carries.
  function automatic logic [20:0] row(input logic [15:0] x, input logic bit_set, input int shift,
                                      input logic negative);
    logic [20:0] shifted;
    shifted = {{5{x[15]}}, x} << shift;
    if (!bit_set) begin
      return 21'd0;
    end
    return negative ? ~shifted : shifted;
  endfunction

  // Reduce nine rows to a sum and a carry row with four levels of 3:2 adders
  function automatic logic [41:0] compress(input logic [20:0] row_0, input logic [20:0] row_1,
                                           input logic [20:0] row_2, input logic [20:0] row_3,
                                           input logic [20:0] row_4, input logic [20:0] row_5,
                                           input logic [20:0] row_6, input logic [20:0] row_7,
                                           input logic [20:0] row_8);
    logic [20:0] sum_a, carry_a, sum_b, carry_b, sum_c, carry_c;
    logic [20:0] sum_d, carry_d, sum_e, carry_e, sum_f, carry_f, sum_g, carry_g;
    {carry_a, sum_a} = full_add(row_0, row_1, row_2);
    {carry_b, sum_b} = full_add(row_3, row_4, row_5);
    {carry_c, sum_c} = full_add(row_6, row_7, row_8);
    {carry_d, sum_d} = full_add(sum_a, carry_a, sum_b);
    {carry_e, sum_e} = full_add(carry_b, sum_c, carry_c);
    {carry_f, sum_f} = full_add(sum_d, carry_d, sum_e);
    {carry_g, sum_g} = full_add(sum_f, carry_f, carry_e);
    return {carry_g, sum_g};
  endfunction

  function automatic logic [41:0] full_add(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    logic [19:0] carry;
    carry = (a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // Add in two halves with a carry select, so that the stage holds a
  // 16-bit carry chain and a multiplexer
  function automatic logic [31:0] add_select(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high_plain;
    logic [15:0] high_carry;
    low = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    high_plain = a[31:16] + b[31:16];
    high_carry = a[31:16] + b[31:16] + 16'd1;
    return {low[16] ? high_carry : high_plain, low[15:0]};
  endfunction

  // Fold a sum to its absolute value in 30 bits. A sum adds 1024 products of
  // at most 2^19, so it stays within 2^29, every magnitude fits in 30 bits,
  // and the -2^31 case of the magnitude rule never arises.
  function automatic logic [29:0] fold(input logic negative, input logic [29:0] value);
    logic [29:0] inverted;
    logic [15:0] low;
    logic [14:0] high;
    inverted = value ^ {30{negative}};
    low = {1'b0, inverted[14:0]} + {15'd0, negative};
    high = low[15] ? inverted[29:15] + 15'd1 : inverted[29:15];
    return {high, low[14:0]};
  endfunction

  // Store the candidate sequence
  ric_sram_128x64 u_cand (
    .clk   (clk),
    .ce    (cand_ce),
    .we    (cand_we),
    .addr  (cand_addr),
    .wdata (cand_wdata),
    .rdata (cand_rdata)
  );

  // Delay the loads to the cycle of the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_head <= 1'b0;
      capture_even <= 1'b0;
      capture_odd <= 1'b0;
    end else begin
      capture_head <= load_head;
      capture_even <= load_even;
      capture_odd <= load_odd;
    end
  end

  // Capture the head word and two streamed words
  ric_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (capture_head),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  ric_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (capture_even),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  ric_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (capture_odd),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge head_clk) begin
    head_word <= cand_rdata;
  end

  always_ff @(posedge even_clk) begin
    even_word <= cand_rdata;
  end

  always_ff @(posedge odd_clk) begin
    odd_word <= cand_rdata;
  end

  // Register the lag control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_start <= 1'b0;
    end else begin
      select_valid <= lag_valid;
      select_first <= lag_first;
      select_start <= lag_valid & lag_start;
    end
  end

  always_ff @(posedge clk) begin
    select_lag <= lag;
    select_from_head <= select_head;
    select_from_odd <= select_odd;
    select_index <= sample_index;
  end

  // Select the candidate sample of this lag
  assign select_word = select_from_head ? head_word : (select_from_odd ? odd_word : even_word);

  always_ff @(posedge clk) begin
    cand_sample <= select_word[8*select_index +: 8];
  end

  // Hold the feed sample for the whole pass
  ric_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (select_start),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_word <= feed_sample;
  end

  // Form x * conj(c) in carry-save form: each 4-bit sample bit selects a
  // shifted row of x, rows of negative weight are inverted, and their ones
  // are gathered in a correction row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
    end else begin
      product_valid <= select_valid;
      product_first <= select_first;
    end
  end

  assign feed_i = feed_word[15:0];
  assign feed_q = feed_word[31:16];
  assign cand_i = cand_sample[3:0];
  assign cand_q = cand_sample[7:4];
  assign correction_q = {2'd0, cand_i[3]} + {2'd0, cand_q[0]} + {2'd0, cand_q[1]} + {2'd0, cand_q[2]};

  assign rows_i[0] = row(feed_i, cand_i[0], 0, 1'b0);
  assign rows_i[1] = row(feed_i, cand_i[1], 1, 1'b0);
  assign rows_i[2] = row(feed_i, cand_i[2], 2, 1'b0);
  assign rows_i[3] = row(feed_i, cand_i[3], 3, 1'b1);
  assign rows_i[4] = row(feed_q, cand_q[0], 0, 1'b0);
  assign rows_i[5] = row(feed_q, cand_q[1], 1, 1'b0);
  assign rows_i[6] = row(feed_q, cand_q[2], 2, 1'b0);
  assign rows_i[7] = row(feed_q, cand_q[3], 3, 1'b1);
  assign rows_i[8] = {19'd0, cand_i[3] & cand_q[3], cand_i[3] ^ cand_q[3]};

  assign rows_q[0] = row(feed_q, cand_i[0], 0, 1'b0);
  assign rows_q[1] = row(feed_q, cand_i[1], 1, 1'b0);
  assign rows_q[2] = row(feed_q, cand_i[2], 2, 1'b0);
  assign rows_q[3] = row(feed_q, cand_i[3], 3, 1'b1);
  assign rows_q[4] = row(feed_i, cand_q[0], 0, 1'b1);
  assign rows_q[5] = row(feed_i, cand_q[1], 1, 1'b1);
  assign rows_q[6] = row(feed_i, cand_q[2], 2, 1'b1);
  assign rows_q[7] = row(feed_i, cand_q[3], 3, 1'b0);
  assign rows_q[8] = {18'd0, correction_q};

  always_ff @(posedge clk) begin
    product_lag <= select_lag;
    {partial_i_carry, partial_i_sum} <= compress(rows_i[0], rows_i[1], rows_i[2], rows_i[3], rows_i[4],
                                                 rows_i[5], rows_i[6], rows_i[7], rows_i[8]);
    {partial_q_carry, partial_q_sum} <= compress(rows_q[0], rows_q[1], rows_q[2], rows_q[3], rows_q[4],
                                                 rows_q[5], rows_q[6], rows_q[7], rows_q[8]);
  end

  // Read the running sum of this lag. The first pass reads nothing.
  ric_regfile_64x64 u_sums (
    .clk   (clk),
    .ren   (product_valid & ~product_first),
    .raddr (product_lag),
    .rdata (stored_sum),
    .wen   (write_valid),
    .waddr (write_lag),
    .wdata (sum)
  );

  // Add the products and take the running sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
    end else begin
      term_valid <= product_valid;
      term_first <= product_first;
    end
  end

  always_ff @(posedge clk) begin
    term_lag <= product_lag;
    term_i <= partial_i_sum + partial_i_carry;
    term_q <= partial_q_sum + partial_q_carry;
  end

  // Zero the old sum in the first pass, whatever the register file holds
  always_ff @(posedge clk) begin
    old_sum <= term_first ? 64'd0 : stored_sum;
  end

  // Accumulate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      add_valid <= term_valid;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_lag <= term_lag;
    write_lag <= add_lag;
    sum[31:0] <= add_select(old_sum[31:0], {{11{term_i[20]}}, term_i});
    sum[63:32] <= add_select(old_sum[63:32], {{11{term_q[20]}}, term_q});
  end

  // Time the magnitude stages of the dump
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      absolute_load <= 1'b0;
      order_load <= 1'b0;
      magnitude_load <= 1'b0;
    end else begin
      absolute_load <= dump_load;
      order_load <= absolute_load;
      magnitude_load <= order_load;
    end
  end

  ric_clock_gate u_absolute_gate (
    .clk         (clk),
    .enable      (absolute_load),
    .test_enable (scan_en),
    .gated_clk   (absolute_clk)
  );

  ric_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (order_load),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  ric_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_load),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  // Approximate the magnitude of each dumped sum
  always_ff @(posedge absolute_clk) begin
    absolute_i <= fold(sum[31], sum[29:0]);
    absolute_q <= fold(sum[63], sum[61:32]);
  end

  always_ff @(posedge order_clk) begin
    if (absolute_i >= absolute_q) begin
      larger <= absolute_i;
      half_smaller <= absolute_q[29:1];
    end else begin
      larger <= absolute_q;
      half_smaller <= absolute_i[29:1];
    end
  end

  always_ff @(posedge magnitude_clk) begin
    magnitude <= larger + {1'b0, half_smaller};
  end

endmodule
