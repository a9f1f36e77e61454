// Peak search
module ric_peak_search
  import ric_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // sums of the last pass, all candidates in lag order
  input  logic                         dump_valid,
  input  logic                         dump_start,
  input  logic [NUM_CANDIDATES*64-1:0] dump_sums,
  input  logic [15:0]                  frame_number,

  output logic                         detect_done,
  output logic [2:0]                   det_cand,
  output logic [NUM_PATHS*38-1:0]      det_paths,
  output logic [6:0]                   hist_ptr,

  // path history, read only
  input  logic                         hist_req,
  input  logic                         hist_write,
  input  logic [7:0]                   hist_addr,
  output logic                         hist_ack,
  output logic [31:0]                  hist_rdata,
  output logic                         hist_err
);

  typedef enum logic [2:0] {
    SEARCH_IDLE,
    SEARCH_SCAN,
    SEARCH_PICK,
    SEARCH_LOAD,
    SEARCH_WRITE,
    SEARCH_DONE
  } search_state_t;

  typedef enum logic [1:0] {
    HIST_IDLE,
    HIST_READ,
    HIST_CAPTURE
  } hist_state_t;

  logic        abs_valid;
  logic        abs_start;
  logic        order_valid;
  logic        order_start;
  logic        mag_valid;
  logic        mag_start;
  logic        held_valid;
  logic        insert_last;
  logic        abs_clk;
  logic        order_clk;
  logic        mag_clk;
  logic        held_clk;
  logic        insert_clk;

  logic [30:0] abs_i [NUM_CANDIDATES];
  logic [30:0] abs_q [NUM_CANDIDATES];
  logic [30:0] larger [NUM_CANDIDATES];
  logic [29:0] half_smaller [NUM_CANDIDATES];
  logic [31:0] magnitude [NUM_CANDIDATES];
  logic [31:0] held_mag [NUM_CANDIDATES];
  logic        held_rising [NUM_CANDIDATES];
  logic [5:0]  held_lag;
  logic [NUM_CANDIDATES-1:0] peak;
  logic [NUM_CANDIDATES-1:0] insert_valid;
  logic [31:0] insert_mag [NUM_CANDIDATES];
  logic [5:0]  insert_lag;

  logic        list_clear;
  logic        lists_done;
  logic [NUM_PATHS-1:0]        list_valid [NUM_CANDIDATES];
  logic [NUM_PATHS-1:0][31:0]  list_mag [NUM_CANDIDATES];
  logic [NUM_PATHS-1:0][5:0]   list_lag [NUM_CANDIDATES];

  search_state_t search_state;
  logic [2:0]  scan_cand;
  logic [2:0]  best_cand;
  logic [31:0] best_mag;
  logic [31:0] top_mag;
  logic        scan_clk;
  logic        compare_valid;
  logic        compare_first;
  logic [2:0]  compare_cand;
  logic [31:0] compare_mag;
  logic [NUM_PATHS*38-1:0] winner_paths;
  logic        det_clk;
  logic [2:0]  write_rank;
  logic [37:0] write_path;
  logic        write_load;

  hist_state_t hist_state;
  logic        hist_read_grant;
  logic        hist_ce;
  logic        hist_we;
  logic [6:0]  hist_sram_addr;
  logic [63:0] hist_sram_wdata;
  logic [63:0] hist_sram_rdata;
  logic        write_clk;
  logic        answer_clk;

  // Fold a sum to its absolute value, with |-2^31| taken as 2^31 - 1. The
  // increment is split in halves with a carry select.
  function automatic logic [30:0] fold(input logic [31:0] value);
    logic [31:0] inverted;
    logic [16:0] low;
    logic [15:0] high;
    inverted = value ^ {32{value[31]}};
    low = {1'b0, inverted[15:0]} + {16'd0, value[31]};
    high = low[16] ? inverted[31:16] + 16'd1 : inverted[31:16];
    return {high[14:0], low[15:0]} | {31{high[15]}};
  endfunction

  // Add in two halves with a carry select
  function automatic logic [31:0] add_select(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high_plain;
    logic [15:0] high_carry;
    low = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    high_plain = a[31:16] + b[31:16];
    high_carry = a[31:16] + b[31:16] + 16'd1;
    return {low[16] ? high_carry : high_plain, low[15:0]};
  endfunction

  // Pipe the stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abs_valid <= 1'b0;
      abs_start <= 1'b0;
      order_valid <= 1'b0;
      order_start <= 1'b0;
      mag_valid <= 1'b0;
      mag_start <= 1'b0;
      held_valid <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      abs_valid <= dump_valid;
      abs_start <= dump_start;
      order_valid <= abs_valid;
      order_start <= abs_start;
      mag_valid <= order_valid;
      mag_start <= order_start;
      held_valid <= mag_valid;
      insert_last <= held_valid & ~mag_valid;
    end
  end

  ric_clock_gate u_abs_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (scan_en),
    .gated_clk   (abs_clk)
  );

  ric_clock_gate u_order_gate (
    .clk         (clk),
    .enable      (abs_valid),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  ric_clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (order_valid),
    .test_enable (scan_en),
    .gated_clk   (mag_clk)
  );

  ric_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (mag_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  ric_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  // Approximate the magnitudes and find the local maxima
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_magnitude
    always_ff @(posedge abs_clk) begin
      abs_i[c] <= fold(dump_sums[64*c +: 32]);
      abs_q[c] <= fold(dump_sums[64*c+32 +: 32]);
    end

    always_ff @(posedge order_clk) begin
      if (abs_i[c] >= abs_q[c]) begin
        larger[c] <= abs_i[c];
        half_smaller[c] <= abs_q[c][30:1];
      end else begin
        larger[c] <= abs_q[c];
        half_smaller[c] <= abs_i[c][30:1];
      end
    end

    always_ff @(posedge mag_clk) begin
      magnitude[c] <= add_select({1'b0, larger[c]}, {2'd0, half_smaller[c]});
    end

    // Hold lag L until lag L + 1 arrives. Lag -1 counts as zero, so lag 0
    // always rises, and after lag 63 nothing arrives, which counts as zero.
    always_ff @(posedge held_clk) begin
      held_mag[c] <= magnitude[c];
      held_rising[c] <= mag_start | (magnitude[c] >= held_mag[c]);
    end

    // Require a strict drop to lag L + 1, so that two equal neighbours count once
    assign peak[c] = held_valid & held_rising[c] & (mag_valid ? (held_mag[c] > magnitude[c]) : (held_mag[c] != '0));

    always_ff @(posedge insert_clk) begin
      insert_mag[c] <= held_mag[c];
    end
  end

  always_ff @(posedge held_clk) begin
    held_lag <= mag_start ? 6'd0 : held_lag + 6'd1;
  end

  always_ff @(posedge insert_clk) begin
    insert_lag <= held_lag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= '0;
    end else begin
      insert_valid <= peak;
    end
  end

  // Clear the lists as lag 0 arrives, finish after lag 63 is inserted
  assign list_clear = mag_valid & mag_start;
  assign lists_done = insert_last;

  // Keep the largest local maxima of each candidate, strongest first. A new
  // maximum goes behind every entry at least as large, because it has the
  // higher lag. Each maximum is compared with the list a cycle early, and the
  // result is corrected for the maximum inserted meanwhile. Maxima in
  // adjacent lags are equal, so the later one ranks just behind the earlier.
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_list
    logic [NUM_PATHS-1:0] early_keep;
    logic [NUM_PATHS-1:0] list_keep;
    logic [NUM_PATHS-1:0] keep;
    logic [NUM_PATHS-1:0] take;
    logic [NUM_PATHS-1:1] from_new;
    logic [NUM_PATHS-1:0] took;
    logic [NUM_PATHS-1:0] took_new;

    always_ff @(posedge clk) begin
      list_keep <= early_keep;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        took <= '0;
        took_new <= '0;
      end else begin
        took <= take;
        took_new <= take & {from_new, 1'b1};
      end
    end

    assign keep = (took & took_new) | (~took & list_keep);

    for (genvar i = 0; i < NUM_PATHS; i++) begin : g_entry
      logic        entry_gated_clk;
      logic        entry_valid;
      logic [31:0] entry_mag;
      logic [5:0]  entry_lag;

      assign early_keep[i] = list_valid[c][i] & (list_mag[c][i] >= held_mag[c]);

      always_ff @(posedge clk) begin
        if (!rst_n || list_clear) begin
          entry_valid <= 1'b0;
        end else if (take[i]) begin
          entry_valid <= 1'b1;
        end
      end

      ric_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (take[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_gated_clk)
      );

      if (i == 0) begin : g_head
        assign take[i] = insert_valid[c] & ~keep[i];

        always_ff @(posedge entry_gated_clk) begin
          entry_mag <= insert_mag[c];
          entry_lag <= insert_lag;
        end
      end else begin : g_tail
        assign from_new[i] = keep[i-1];
        assign take[i] = insert_valid[c] & ~keep[i] & list_valid[c][i-1];

        always_ff @(posedge entry_gated_clk) begin
          entry_mag <= from_new[i] ? insert_mag[c] : list_mag[c][i-1];
          entry_lag <= from_new[i] ? insert_lag : list_lag[c][i-1];
        end
      end

      assign list_valid[c][i] = entry_valid;
      assign list_mag[c][i] = entry_mag;
      assign list_lag[c][i] = entry_lag;
    end
  end

  // Scan the candidates for the strongest, the lower index among equals
  assign top_mag = list_mag[scan_cand][0];
  assign write_load = (search_state == SEARCH_WRITE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      detect_done <= 1'b0;
      hist_ptr <= 7'd0;
      scan_cand <= 3'd0;
      write_rank <= 3'd0;
    end else begin
      detect_done <= 1'b0;
      case (search_state)
        SEARCH_IDLE: begin
          scan_cand <= 3'd0;
          if (lists_done) begin
            search_state <= SEARCH_SCAN;
          end
        end
        SEARCH_SCAN: begin
          scan_cand <= scan_cand + 3'd1;
          if (scan_cand == 3'(NUM_CANDIDATES - 1)) begin
            search_state <= SEARCH_PICK;
          end
        end
        SEARCH_PICK: begin
          search_state <= SEARCH_LOAD;
        end
        SEARCH_LOAD: begin
          write_rank <= 3'd0;
          search_state <= SEARCH_WRITE;
        end
        SEARCH_WRITE: begin
          hist_ptr <= hist_ptr + 7'd1;
          write_rank <= write_rank + 3'd1;
          if (write_rank == 3'(NUM_PATHS - 1)) begin
            search_state <= SEARCH_DONE;
          end
        end
        default: begin
          detect_done <= 1'b1;
          search_state <= SEARCH_IDLE;
        end
      endcase
    end
  end

  // Compare through a register, one candidate a cycle
  ric_clock_gate u_scan_gate (
    .clk         (clk),
    .enable      (search_state == SEARCH_SCAN),
    .test_enable (scan_en),
    .gated_clk   (scan_clk)
  );

  always_ff @(posedge scan_clk) begin
    compare_mag <= top_mag;
    compare_cand <= scan_cand;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_first <= 1'b0;
    end else begin
      compare_valid <= (search_state == SEARCH_SCAN);
      compare_first <= (search_state == SEARCH_SCAN) && (scan_cand == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && (compare_first || (compare_mag > best_mag))) begin
      best_mag <= compare_mag;
      best_cand <= compare_cand;
    end
  end

  // Report the winner's paths, zero for ranks without a local maximum
  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      winner_paths[38*p +: 38] = {list_mag[best_cand][p], list_lag[best_cand][p]} & {38{list_valid[best_cand][p]}};
    end
  end

  ric_clock_gate u_det_gate (
    .clk         (clk),
    .enable      ((search_state == SEARCH_LOAD) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (det_clk)
  );

  always_ff @(posedge det_clk) begin
    if (!rst_n) begin
      det_cand <= 3'd0;
      det_paths <= '0;
    end else begin
      det_cand <= best_cand;
      det_paths <= winner_paths;
    end
  end

  // Write the history entries, strongest first
  assign write_path = det_paths[38*write_rank +: 38];

  ric_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    hist_sram_wdata <= {frame_number, write_path[37:6], 4'd0, write_rank, det_cand, write_path[5:0]};
  end

  // Serve software reads between our writes
  assign hist_read_grant = (hist_state == HIST_IDLE) & hist_req & ~hist_write & ~hist_ack & ~write_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_state <= HIST_IDLE;
      hist_ack <= 1'b0;
      hist_err <= 1'b0;
    end else begin
      hist_ack <= 1'b0;
      hist_err <= 1'b0;
      case (hist_state)
        HIST_IDLE: begin
          if (hist_req & hist_write & ~hist_ack) begin
            hist_ack <= 1'b1;
            hist_err <= 1'b1;
          end else if (hist_read_grant) begin
            hist_state <= HIST_READ;
          end
        end
        HIST_READ: begin
          hist_state <= HIST_CAPTURE;
        end
        default: begin
          hist_ack <= 1'b1;
          hist_state <= HIST_IDLE;
        end
      endcase
    end
  end

  ric_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (hist_state == HIST_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    hist_rdata <= hist_addr[0] ? hist_sram_rdata[63:32] : hist_sram_rdata[31:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_ce <= 1'b0;
      hist_we <= 1'b0;
    end else begin
      hist_ce <= write_load | hist_read_grant;
      hist_we <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    hist_sram_addr <= write_load ? hist_ptr : hist_addr[7:1];
  end

  ric_sram_128x64 u_hist (
    .clk   (clk),
    .ce    (hist_ce),
    .we    (hist_we),
    .addr  (hist_sram_addr),
    .wdata (hist_sram_wdata),
    .rdata (hist_sram_rdata)
  );

endmodule
