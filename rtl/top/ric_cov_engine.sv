// Covariance and gain engine

module ric_cov_engine
  import ric_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     full_update,
  input  logic [NUM_PATHS*24-1:0]  u,
  input  logic [23:0]              r_noise,
  input  logic [23:0]              q_noise,
  output logic                     done,
  output logic [NUM_PATHS*32-1:0]  gain,
  output logic                     busy,
  input  logic                     cov_we,
  input  logic [4:0]               cov_index,
  input  logic [23:0]              cov_wdata,
  output logic [23:0]              cov_rdata
);

  localparam int PAIRS = NUM_PATHS * (NUM_PATHS + 1) / 2;
  localparam int VALUES = NUM_PATHS * NUM_PATHS;
  localparam int PROGRAM_DEPTH = 32;
  localparam int ACC_W = 42;
  localparam int BOUND_SHIFT = $clog2(2 * (NUM_PATHS - 1));

  localparam logic [1:0] OP_VECTOR = 2'd0;
  localparam logic [1:0] OP_SUM = 2'd1;
  localparam logic [1:0] OP_GAIN = 2'd2;
  localparam logic [1:0] OP_UPDATE = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] row;
    logic [2:0] col;
    logic       first;
    logic       last;
  } op_t;

  localparam int OP_W = $bits(op_t);

  typedef logic [PROGRAM_DEPTH*OP_W-1:0] program_t;

  // Index of product k_row conj(v_col), row <= col, in row order
  function automatic int pair_index(input int row, input int col);
    int index;
    index = 0;
    for (int r = 0; r < row; r++) begin
      index += NUM_PATHS - r;
    end
    return index + col - row;
  endfunction

  // Record index of Re c_row,col, row < col
  function automatic int cross_value(input int row, input int col);
    int index;
    index = 0;
    for (int r = 0; r < row; r++) begin
      index += NUM_PATHS - 1 - r;
    end
    return NUM_PATHS + 2 * (index + col - row - 1);
  endfunction

  function automatic int pair_row(input int pair);
    int result;
    result = 0;
    for (int r = 0; r < NUM_PATHS; r++) begin
      for (int c = r; c < NUM_PATHS; c++) begin
        if (pair_index(r, c) == pair) begin
          result = r;
        end
      end
    end
    return result;
  endfunction

  function automatic int pair_col(input int pair);
    int result;
    result = 0;
    for (int r = 0; r < NUM_PATHS; r++) begin
      for (int c = r; c < NUM_PATHS; c++) begin
        if (pair_index(r, c) == pair) begin
          result = c;
        end
      end
    end
    return result;
  endfunction

  // Place of P_row,col in the update list, which holds the diagonal first
  function automatic int update_place(input int row, input int col);
    int place;
    place = row;
    if (row != col) begin
      place = NUM_PATHS + (cross_value(row, col) - NUM_PATHS) / 2;
    end
    return place;
  endfunction

  function automatic int update_row(input int place);
    int result;
    result = 0;
    for (int r = 0; r < NUM_PATHS; r++) begin
      for (int c = r; c < NUM_PATHS; c++) begin
        if (update_place(r, c) == place) begin
          result = r;
        end
      end
    end
    return result;
  endfunction

  function automatic int update_col(input int place);
    int result;
    result = 0;
    for (int r = 0; r < NUM_PATHS; r++) begin
      for (int c = r; c < NUM_PATHS; c++) begin
        if (update_place(r, c) == place) begin
          result = c;
        end
      end
    end
    return result;
  endfunction

  function automatic int value_pair(input int value);
    int result;
    result = 0;
    for (int r = 0; r < NUM_PATHS; r++) begin
      for (int c = r; c < NUM_PATHS; c++) begin
        if (r == c && value == r) begin
          result = pair_index(r, c);
        end
        if (r != c && (value == cross_value(r, c) || value == cross_value(r, c) + 1)) begin
          result = pair_index(r, c);
        end
      end
    end
    return result;
  endfunction

  // Operation lists of the two units: unit 0 takes the even rows of v, unit 1
  // the odd rows and s, both their own k_i, and the P update alternates over
  // the update list
  function automatic program_t build_program(input int unit);
    program_t ops;
    int n;
    ops = '0;
    n = 0;
    for (int i = unit; i < NUM_PATHS; i += 2) begin
      for (int j = 0; j < NUM_PATHS; j++) begin
        ops[n*OP_W +: OP_W] = {OP_VECTOR, 3'(i), 3'(j), j == 0, j == NUM_PATHS - 1};
        n++;
      end
    end
    if (unit == 1) begin
      for (int i = 0; i < NUM_PATHS; i++) begin
        ops[n*OP_W +: OP_W] = {OP_SUM, 3'(i), 3'(i), i == 0, i == NUM_PATHS - 1};
        n++;
      end
    end
    for (int i = unit; i < NUM_PATHS; i += 2) begin
      ops[n*OP_W +: OP_W] = {OP_GAIN, 3'(i), 3'(i), 1'b1, 1'b1};
      n++;
    end
    for (int place = unit; place < PAIRS; place += 2) begin
      ops[n*OP_W +: OP_W] = {OP_UPDATE, 3'(update_row(place)), 3'(update_col(place)), 1'b1, 1'b1};
      n++;
    end
    return ops;
  endfunction

  function automatic int update_start(input int unit);
    int rows;
    rows = (NUM_PATHS + 1 - unit) / 2;
    return rows * NUM_PATHS + unit * NUM_PATHS + rows;
  endfunction

  function automatic int program_length(input int unit);
    return update_start(unit) + (PAIRS + 1 - unit) / 2;
  endfunction

  function automatic logic [23:0] saturate24(input logic [30:0] value);
    logic [23:0] result;
    if (value[30:23] == {8{value[30]}}) begin
      result = value[23:0];
    end else if (value[30]) begin
      result = 24'h80_0000;
    end else begin
      result = 24'h7F_FFFF;
    end
    return result;
  endfunction

  // Limit a diagonal entry to 0 .. 2^23 - 1
  function automatic logic [23:0] limit_diagonal(input logic [29:0] value);
    logic [23:0] result;
    if (value[29]) begin
      result = 24'd0;
    end else if (|value[28:23]) begin
      result = 24'h7F_FFFF;
    end else begin
      result = value[23:0];
    end
    return result;
  endfunction

  // Limit one part of an off-diagonal entry to -limit .. limit
  function automatic logic [23:0] limit_cross(
    input logic [29:0] value,
    input logic [22:0] limit
  );
    logic [23:0] result;
    if ($signed(value) > $signed({7'd0, limit})) begin
      result = {1'b0, limit};
    end else if ($signed(value) < -$signed({7'd0, limit})) begin
      result = -{1'b0, limit};
    end else begin
      result = value[23:0];
    end
    return result;
  endfunction

  // Smaller of two diagonal entries, shifted down by BOUND_SHIFT
  function automatic logic [22:0] cross_bound(
    input logic [22:0] first,
    input logic [22:0] second
  );
    logic [22:0] smaller;
    smaller = (first < second) ? first : second;
    return smaller >> BOUND_SHIFT;
  endfunction

  // Round at gain_shift and saturate to 16 bits
  function automatic logic [15:0] round_gain(
    input logic [ACC_W-1:0] acc,
    input logic [4:0]       shift
  );
    logic [15:0] field;
    logic overflow;
    logic [15:0] result;
    field = 16'($signed(acc) >>> shift);
    overflow = 1'b0;
    for (int b = 0; b < ACC_W; b++) begin
      if (b >= int'(shift) + 15 && acc[b] != acc[ACC_W-1]) begin
        overflow = 1'b1;
      end
    end
    if (!overflow) begin
      result = field;
    end else if (acc[ACC_W-1]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7FFF;
    end
    return result;
  endfunction

  function automatic logic [4:0] bit_length(input logic [27:0] value);
    logic [4:0] length;
    length = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (value[b]) begin
        length = 5'(b + 1);
      end
    end
    return length;
  endfunction

  // Block control
  logic running;
  logic full_mode;
  logic start_full;
  logic start_partial;
  logic software_access;
  logic finish;

  // Covariance record, per-block results and their ready flags
  logic [23:0] value [VALUES];
  logic [23:0] vector_re [NUM_PATHS];
  logic [23:0] vector_im [NUM_PATHS];
  logic [15:0] gain_re [NUM_PATHS];
  logic [15:0] gain_im [NUM_PATHS];
  logic [NUM_PATHS-1:0] vector_write;
  logic [NUM_PATHS-1:0] gain_write;
  logic [NUM_PATHS-1:0] vector_ready;
  logic [NUM_PATHS-1:0] gain_ready;
  logic [NUM_PATHS-1:0] diagonal_issue [2];
  logic [NUM_PATHS-1:0] diagonal_issued;
  logic [NUM_PATHS-1:0] diagonal_settled;

  // s, its normalization and the reciprocal
  logic sum_write;
  logic sum_written;
  logic [27:0] sum_value;
  logic [4:0] sum_length;
  logic [15:0] divisor;
  logic [4:0] gain_shift;
  logic [ACC_W-1:0] gain_round;
  logic reciprocal_done;
  logic [16:0] quotient;
  logic quotient_ready;
  logic quotient_available;

  // Unit outputs seen by the shared logic
  logic [23:0] diagonal_result [2];
  logic [23:0] cross_re [2];
  logic [23:0] cross_im [2];
  logic [1:0] post_kind [2];
  logic [2:0] post_row [2];
  logic [2:0] post_col [2];
  logic [1:0] post_last;
  logic [1:0] op_pending;
  logic [1:0] mac_busy;
  logic [1:0] acc_valid;
  logic [ACC_W-1:0] acc_re [2];
  logic [ACC_W-1:0] acc_im [2];

  // Copy the noise registers, so that their paths from the register block end here
  logic [23:0] r_value;
  logic [23:0] q_value;

  always_ff @(posedge clk) begin
    r_value <= r_noise;
    q_value <= q_noise;
  end

  assign start_full = start & ~running & full_update;
  assign start_partial = start & ~running & ~full_update;
  assign software_access = ~running & ~start;
  assign busy = running | start;
  assign finish = running & ~|op_pending & ~|mac_busy & |acc_valid;

  // Run one block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      full_mode <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start & ~running) begin
        running <= 1'b1;
        full_mode <= full_update;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // Track which operands of the block exist
  always_ff @(posedge clk) begin
    if (!rst_n || (start & ~running)) begin
      vector_ready <= '0;
      gain_ready <= '0;
      diagonal_issued <= '0;
      diagonal_settled <= '0;
      quotient_ready <= 1'b0;
    end else begin
      vector_ready <= vector_ready | vector_write;
      gain_ready <= gain_ready | gain_write;
      diagonal_issued <= diagonal_issued | diagonal_issue[0] | diagonal_issue[1];
      diagonal_settled <= diagonal_issued;
      quotient_ready <= quotient_ready | reciprocal_done;
    end
  end

  assign quotient_available = quotient_ready | reciprocal_done;

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    localparam program_t PROGRAM = build_program(unit);
    localparam int LENGTH = program_length(unit);
    localparam int UPDATE_START = update_start(unit);

    op_t op;
    logic pending;
    logic [4:0] op_index;
    logic [4:0] next_index;
    logic diagonal;
    logic lower;
    logic ready;
    logic partial_end;
    logic issue;
    logic [PAIRS-1:0] pair_select;

    logic [23:0] entry_re;
    logic [23:0] entry_im;
    logic [23:0] a_re;
    logic [23:0] a_im;
    logic [17:0] b_re;
    logic [17:0] b_im;

    op_t tag0;
    op_t tag1;
    op_t tag2;
    op_t tag3;
    logic [23:0] entry0_re;
    logic [23:0] entry0_im;
    logic diagonal0;
    logic [25:0] entry1_re;
    logic [23:0] entry1_im;
    logic [ACC_W-1:0] addend_re;
    logic [ACC_W-1:0] addend_im;

    // Pick the next operation when its operands exist. An off-diagonal update
    // issues at least two cycles after both its diagonal entries, because its
    // limit is taken from their new values a cycle before its result. A block
    // without a full update ends at the first one.
    assign diagonal = op.row == op.col;
    assign lower = op.row > op.col;
    assign partial_end = (op.kind == OP_UPDATE) & ~full_mode & ~diagonal;

    always_comb begin
      ready = 1'b1;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (unit == 1 && op.kind == OP_SUM && op.col == 3'(p)) begin
          ready = vector_ready[p];
        end
        if (op.kind == OP_UPDATE && op.row == 3'(p)) begin
          ready = gain_ready[p] | ~full_mode;
        end
      end
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (op.kind == OP_UPDATE && !diagonal && (op.row == 3'(p) || op.col == 3'(p))) begin
          ready = ready & diagonal_settled[p];
        end
      end
      if (op.kind == OP_GAIN) begin
        ready = quotient_available;
      end
    end

    assign op_pending[unit] = pending & ~partial_end;
    assign issue = op_pending[unit] & (running | start_full) & ready;

    always_comb begin
      for (int p = 0; p < NUM_PATHS; p++) begin
        diagonal_issue[unit][p] = issue && op.kind == OP_UPDATE && diagonal && op.row == 3'(p);
      end
    end

    always_comb begin
      if (finish) begin
        next_index = 5'd0;
      end else if (start_partial) begin
        next_index = 5'(UPDATE_START);
      end else begin
        next_index = op_index + 5'd1;
      end
    end

    // The operation after op is held in a register and the one after that
    // read from op_index, so that finish and start only pick among registers
    // and constants
    op_t following;
    logic following_pending;
    op_t second;

    assign second = PROGRAM[(int'(op_index) + 2) * OP_W +: OP_W];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_index <= 5'd0;
        op <= PROGRAM[OP_W-1:0];
        pending <= 1'b1;
        following <= PROGRAM[OP_W +: OP_W];
        following_pending <= LENGTH > 1;
      end else if (finish | start_partial | issue) begin
        op_index <= next_index;
        if (finish) begin
          op <= PROGRAM[OP_W-1:0];
          pending <= LENGTH > 0;
          following <= PROGRAM[OP_W +: OP_W];
          following_pending <= LENGTH > 1;
        end else if (start_partial) begin
          op <= PROGRAM[UPDATE_START*OP_W +: OP_W];
          pending <= UPDATE_START < LENGTH;
          following <= PROGRAM[(UPDATE_START + 1)*OP_W +: OP_W];
          following_pending <= UPDATE_START + 1 < LENGTH;
        end else begin
          op <= following;
          pending <= following_pending;
          following <= second;
          following_pending <= int'(op_index) + 2 < LENGTH;
        end
      end
    end

    // Select the covariance entry P_row,col or its mirror
    always_comb begin
      for (int n = 0; n < PAIRS; n++) begin
        pair_select[n] = (op.row == 3'(pair_row(n)) && op.col == 3'(pair_col(n)))
                       | (op.row == 3'(pair_col(n)) && op.col == 3'(pair_row(n)));
      end
    end

    always_comb begin
      entry_re = '0;
      entry_im = '0;
      for (int n = 0; n < PAIRS; n++) begin
        if (pair_row(n) == pair_col(n)) begin
          entry_re |= {24{pair_select[n]}} & value[pair_row(n)];
        end else begin
          entry_re |= {24{pair_select[n]}} & value[cross_value(pair_row(n), pair_col(n))];
          entry_im |= {24{pair_select[n]}} & value[cross_value(pair_row(n), pair_col(n)) + 1];
        end
      end
    end

    // Select the operands
    always_comb begin
      a_re = entry_re;
      a_im = entry_im;
      if (op.kind != OP_VECTOR) begin
        for (int p = 0; p < NUM_PATHS; p++) begin
          if (op.col == 3'(p)) begin
            a_re = vector_re[p];
            a_im = vector_im[p];
          end
        end
      end
    end

    always_comb begin
      b_re = '0;
      b_im = '0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if ((op.kind == OP_VECTOR || op.kind == OP_SUM) && op.col == 3'(p)) begin
          b_re = {{6{u[24*p+11]}}, u[24*p +: 12]};
          b_im = {{6{u[24*p+23]}}, u[24*p+12 +: 12]};
        end
        if (op.kind == OP_UPDATE && full_mode && op.row == 3'(p)) begin
          b_re = {{2{gain_re[p][15]}}, gain_re[p]};
          b_im = {{2{gain_im[p][15]}}, gain_im[p]};
        end
      end
      if (op.kind == OP_GAIN) begin
        b_re = {1'b0, quotient};
      end
    end

    // Carry the operation and its covariance entry along, adding Q to a diagonal
    always_ff @(posedge clk) begin
      tag0 <= op;
      tag1 <= tag0;
      tag2 <= tag1;
      tag3 <= tag2;
      entry0_re <= entry_re;
      entry0_im <= entry_im;
      diagonal0 <= diagonal;
      entry1_re <= {{2{entry0_re[23]}}, entry0_re}
                 + (diagonal0 ? {2'b00, q_value} : 26'd0);
      entry1_im <= entry0_im;
    end

    // Start each sum with its rounding constant. R rides in the constant of s.
    // An update enters negated, because entry - rnd(x, 12) equals
    // floor((4096 entry + 2047 - x) / 4096), so the old entry is its addend.
    always_comb begin
      case (tag1.kind)
        OP_SUM: begin
          addend_re = {7'd0, r_value, 11'h400};
          addend_im = ACC_W'(1024);
        end
        OP_GAIN: begin
          addend_re = gain_round;
          addend_im = gain_round;
        end
        OP_UPDATE: begin
          addend_re = {{4{entry1_re[25]}}, entry1_re, 12'h7FF};
          addend_im = {{6{entry1_im[23]}}, entry1_im, 12'h7FF};
        end
        default: begin
          addend_re = ACC_W'(1024);
          addend_im = ACC_W'(1024);
        end
      endcase
    end

    ric_cmac u_cmac (
      .clk          (clk),
      .rst_n        (rst_n),
      .issue        (issue),
      .accumulate   (~op.first),
      .negate_re_re (op.kind == OP_UPDATE),
      .negate_im_im (~(op.kind == OP_VECTOR && !lower)),
      .negate_im_re (op.kind == OP_VECTOR && lower),
      .a_re         (a_re),
      .a_im         (a_im),
      .b_re         (b_re),
      .b_im         (b_im),
      .addend_re    (addend_re),
      .addend_im    (addend_im),
      .busy         (mac_busy[unit]),
      .acc_valid    (acc_valid[unit]),
      .acc_re       (acc_re[unit]),
      .acc_im       (acc_im[unit])
    );

    assign post_kind[unit] = tag3.kind;
    assign post_row[unit] = tag3.row;
    assign post_col[unit] = tag3.col;
    assign post_last[unit] = tag3.last;

    // Limit the updated entry, an off-diagonal one by the new diagonal, whose
    // limit is registered from the entry's tag a cycle ahead
    logic [22:0] row_diagonal;
    logic [22:0] col_diagonal;
    logic [22:0] bound;

    always_comb begin
      row_diagonal = '0;
      col_diagonal = '0;
      for (int p = 0; p < NUM_PATHS; p++) begin
        if (tag2.row == 3'(p)) begin
          row_diagonal = value[p][22:0];
        end
        if (tag2.col == 3'(p)) begin
          col_diagonal = value[p][22:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      bound <= cross_bound(row_diagonal, col_diagonal);
    end

    assign diagonal_result[unit] = limit_diagonal(acc_re[unit][ACC_W-1:12]);
    assign cross_re[unit] = limit_cross(acc_re[unit][ACC_W-1:12], bound);
    assign cross_im[unit] = limit_cross(acc_im[unit][ACC_W-1:12], bound);
  end

  // Write v and k as their sums complete
  for (genvar path = 0; path < NUM_PATHS; path++) begin : g_path
    localparam int UNIT = path % 2;

    logic vector_clk;
    logic gain_clk;
    logic [23:0] vector_re_q;
    logic [23:0] vector_im_q;
    logic [15:0] gain_re_q;
    logic [15:0] gain_im_q;

    assign vector_write[path] = acc_valid[UNIT] && post_kind[UNIT] == OP_VECTOR
                              && post_last[UNIT] && post_row[UNIT] == 3'(path);
    assign gain_write[path] = acc_valid[UNIT] && post_kind[UNIT] == OP_GAIN
                            && post_row[UNIT] == 3'(path);

    ric_clock_gate u_vector_gate (
      .clk         (clk),
      .enable      (vector_write[path]),
      .test_enable (scan_en),
      .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
      vector_re_q <= saturate24(acc_re[UNIT][ACC_W-1:11]);
      vector_im_q <= saturate24(acc_im[UNIT][ACC_W-1:11]);
    end

    assign vector_re[path] = vector_re_q;
    assign vector_im[path] = vector_im_q;

    ric_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_write[path]),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_re_q <= round_gain(acc_re[UNIT], gain_shift);
      gain_im_q <= round_gain(acc_im[UNIT], gain_shift);
    end

    assign gain_re[path] = gain_re_q;
    assign gain_im[path] = gain_im_q;
  end

  // Limit s to at least 16; it stays below 2^28, so the upper limit never acts
  assign sum_write = acc_valid[1] && post_kind[1] == OP_SUM && post_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_written <= 1'b0;
    end else begin
      sum_written <= sum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_write) begin
      if (!acc_re[1][ACC_W-1] && |acc_re[1][ACC_W-2:15]) begin
        sum_value <= acc_re[1][38:11];
        sum_length <= bit_length(acc_re[1][38:11]);
      end else begin
        sum_value <= 28'd16;
        sum_length <= 5'd5;
      end
    end
  end

  // Normalize s and start the reciprocal
  assign divisor = 16'({sum_value, 16'd0} >> sum_length);

  always_ff @(posedge clk) begin
    if (sum_written) begin
      gain_shift <= sum_length + 5'd3;
    end
  end

  // Rounding constant of the gains, ready long before the quotient
  always_ff @(posedge clk) begin
    gain_round <= ACC_W'(1) << (gain_shift - 5'd1);
  end

  ric_reciprocal u_reciprocal (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (sum_written),
    .divisor  (divisor),
    .done     (reciprocal_done),
    .quotient (quotient)
  );

  // Take the state controller's writes into registers beside the values.
  // A write lands a cycle later, while the controller reads another value.
  logic        write_valid;
  logic [4:0]  write_index;
  logic [23:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cov_we;
    end
    write_index <= cov_index;
    write_data <= cov_wdata;
  end

  // Limit a written value as an update would, its bound taken in the cycle
  // after the write and the value limited and stored in the next. The
  // controller writes the diagonal first and writes at most every other
  // cycle, so an off-diagonal value meets the new diagonal.
  // Each off-diagonal value's bound is compared from the stored diagonals
  // beside the write index's decode, not behind it: run 42's tree stage
  // missed setup by 38.7 ps on 22 levels from write_index through the
  // diagonals' multiplexer and the comparison.
  logic [22:0] row_choice [VALUES];
  logic [22:0] col_choice [VALUES];
  logic [22:0] bound_choice [VALUES];
  logic [22:0] write_bound;
  logic        limit_valid;
  logic [4:0]  limit_index;
  logic [23:0] limit_data;
  logic [22:0] limit_bound;
  logic [23:0] write_limited;

  for (genvar index = 0; index < VALUES; index++) begin : g_write_limit
    assign row_choice[index] = value[pair_row(value_pair(index))][22:0];
    assign col_choice[index] = value[pair_col(value_pair(index))][22:0];
    assign bound_choice[index] = cross_bound(row_choice[index], col_choice[index]);
  end

  always_comb begin
    write_bound = '0;
    for (int v = NUM_PATHS; v < VALUES; v++) begin
      if (write_index == 5'(v)) begin
        write_bound = bound_choice[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
    end else begin
      limit_valid <= write_valid;
    end
    limit_index <= write_index;
    limit_data <= write_data;
    limit_bound <= write_bound;
  end

  always_comb begin
    if (limit_index < 5'(NUM_PATHS)) begin
      write_limited = limit_diagonal({{6{limit_data[23]}}, limit_data});
    end else begin
      write_limited = limit_cross({{6{limit_data[23]}}, limit_data}, limit_bound);
    end
  end

  // Hold the covariance, one gated register per record value
  for (genvar index = 0; index < VALUES; index++) begin : g_value
    localparam int PAIR = value_pair(index);
    localparam int ROW = pair_row(PAIR);
    localparam int COL = pair_col(PAIR);
    localparam int UNIT = update_place(ROW, COL) % 2;

    logic update;
    logic software;
    logic [23:0] update_data;
    logic value_clk;
    logic [23:0] stored;

    assign update = acc_valid[UNIT] && post_kind[UNIT] == OP_UPDATE
                  && post_row[UNIT] == 3'(ROW) && post_col[UNIT] == 3'(COL);
    assign software = software_access & limit_valid & (limit_index == 5'(index));

    if (ROW == COL) begin : g_diagonal
      assign update_data = diagonal_result[UNIT];
    end else if (index == cross_value(ROW, COL)) begin : g_real
      assign update_data = cross_re[UNIT];
    end else begin : g_imag
      assign update_data = cross_im[UNIT];
    end

    ric_clock_gate u_value_gate (
      .clk         (clk),
      .enable      (~rst_n | software | update),
      .test_enable (scan_en),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      if (!rst_n) begin
        stored <= 24'd0;
      end else if (software) begin
        stored <= write_limited;
      end else begin
        stored <= update_data;
      end
    end

    assign value[index] = stored;
  end

  // Read one record value
  always_ff @(posedge clk) begin
    cov_rdata <= 24'd0;
    for (int v = 0; v < VALUES; v++) begin
      if (cov_index == 5'(v)) begin
        cov_rdata <= value[v];
      end
    end
  end

  // Send the gains at done, zero after a block without a full update
  logic gain_out_clk;

  ric_clock_gate u_gain_out_gate (
    .clk         (clk),
    .enable      (~rst_n | finish),
    .test_enable (scan_en),
    .gated_clk   (gain_out_clk)
  );

  always_ff @(posedge gain_out_clk) begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (!rst_n || !full_mode) begin
        gain[32*p +: 32] <= 32'd0;
      end else begin
        gain[32*p +: 32] <= {gain_im[p], gain_re[p]};
      end
    end
  end

endmodule
