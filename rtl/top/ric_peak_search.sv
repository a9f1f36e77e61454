// Peak search
module ric_peak_search
  import ric_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // magnitudes of the last pass, all candidates in lag order
  input  logic                         dump_valid,
  input  logic [NUM_CANDIDATES*30-1:0] magnitudes,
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

  logic        mag_valid;
  logic        mag_start;
  logic        held_valid;
  logic        insert_last;
  logic        mag_clk;
  logic        held_clk;
  logic        insert_clk;

  logic [29:0] magnitude [NUM_CANDIDATES];
  logic [29:0] held_mag [NUM_CANDIDATES];
  logic        held_rising [NUM_CANDIDATES];
  logic [5:0]  held_lag;
  logic [NUM_CANDIDATES-1:0] rising;
  logic [NUM_CANDIDATES-1:0] peak;
  logic [NUM_CANDIDATES-1:0] insert_valid;
  logic [29:0] insert_mag [NUM_CANDIDATES];
  logic [5:0]  insert_lag;

  logic        list_clear;
  logic        lists_done;
  logic [NUM_PATHS-1:0]        list_valid [NUM_CANDIDATES];
  logic [NUM_PATHS-1:0][29:0]  list_mag [NUM_CANDIDATES];
  logic [NUM_PATHS-1:0][5:0]   list_lag [NUM_CANDIDATES];

  search_state_t search_state;
  logic [2:0]  scan_cand;
  logic [2:0]  best_cand;
  logic [29:0] best_mag;
  logic [29:0] top_mag;
  logic        scan_clk;
  logic        compare_valid;
  logic        compare_first;
  logic [2:0]  compare_cand;
  logic [29:0] compare_mag;
  logic [2:0]  view_cand;
  logic [NUM_PATHS*38-1:0] view_paths;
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

  // Pipe the stage valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_start <= 1'b0;
      held_valid <= 1'b0;
      insert_last <= 1'b0;
    end else begin
      mag_valid <= dump_valid;
      mag_start <= dump_valid & ~mag_valid;
      held_valid <= mag_valid;
      insert_last <= held_valid & ~mag_valid;
    end
  end

  ric_clock_gate u_mag_gate (
    .clk         (clk),
    .enable      (dump_valid),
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

  // Find the local maxima. One comparison of lag L + 1 with lag L gives both
  // the rise into L + 1 and the strict drop after L.
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_magnitude
    always_ff @(posedge mag_clk) begin
      magnitude[c] <= magnitudes[30*c +: 30];
    end

    assign rising[c] = (magnitude[c] >= held_mag[c]);

    // Lag -1 counts as zero, so lag 0 always rises, and after lag 63 nothing
    // arrives, which counts as zero
    always_ff @(posedge held_clk) begin
      held_mag[c] <= magnitude[c];
      held_rising[c] <= mag_start | rising[c];
    end

    assign peak[c] = held_valid & held_rising[c] & (mag_valid ? ~rising[c] : (held_mag[c] != '0));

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
  // higher lag. Each maximum is compared with the list a cycle before it is
  // inserted. No maximum can be inserted in between, because two adjacent
  // lags are never both local maxima.
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_list
    logic [NUM_PATHS-1:0] early_keep;
    logic [NUM_PATHS-1:0] keep;
    logic [NUM_PATHS-1:0] take;
    logic [NUM_PATHS-1:1] from_new;

    always_ff @(posedge clk) begin
      keep <= early_keep;
    end

    for (genvar i = 0; i < NUM_PATHS; i++) begin : g_entry
      logic        entry_gated_clk;
      logic        entry_valid;
      logic [29:0] entry_mag;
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

  // Read one candidate's list, first each in turn and then the winner's.
  // Ranks without a local maximum read as zero.
  assign view_cand = (search_state == SEARCH_LOAD) ? best_cand : scan_cand;

  always_comb begin
    for (int p = 0; p < NUM_PATHS; p++) begin
      view_paths[38*p +: 38] = {2'b00, list_mag[view_cand][p], list_lag[view_cand][p]} & {38{list_valid[view_cand][p]}};
    end
  end

  // Scan the candidates for the strongest, the lower index among equals
  assign top_mag = view_paths[35:6];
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

  // Report the winner's paths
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
      det_paths <= view_paths;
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
