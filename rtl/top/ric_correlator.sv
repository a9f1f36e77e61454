// Correlator
module ric_correlator
  import ric_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // decimated feed of the selected antenna, one sample a block
  input  logic                    feed_valid,
  input  logic [9:0]              feed_index,
  input  logic [31:0]             feed_iq,
  input  logic [15:0]             frame_count,

  // detection results
  output logic                    detect_done,
  output logic [2:0]              det_cand,
  output logic [15:0]             det_frame,
  output logic [NUM_PATHS*38-1:0] det_paths,
  output logic [6:0]              hist_ptr,

  // candidate sequences, addr = candidate * 256 + word * 2 + part
  input  logic                    cand_req,
  input  logic                    cand_write,
  input  logic [10:0]             cand_addr,
  input  logic [31:0]             cand_wdata,
  output logic                    cand_ack,
  output logic [31:0]             cand_rdata,
  output logic                    cand_err,

  // path history, read only
  input  logic                    hist_req,
  input  logic                    hist_write,
  input  logic [7:0]              hist_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Writes are refused, so their data is never used
  input  logic [31:0]             hist_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    hist_ack,
  output logic [31:0]             hist_rdata,
  output logic                    hist_err
);

  typedef enum logic [1:0] {
    CAND_IDLE,
    CAND_READ,
    CAND_MERGE,
    CAND_WRITE
  } cand_state_t;

  logic [5:0]  block_cycle;
  logic        block_clk;
  logic [9:0]  block_index;
  logic [31:0] block_sample;
  logic        frame_clk;
  logic [15:0] end_frame_count;

  logic        read_slot;
  logic [2:0]  read_step;
  logic        read_head;
  logic [6:0]  read_offset;
  logic [6:0]  read_word;
  logic        load_head;
  logic        load_even;
  logic        load_odd;

  cand_state_t cand_state;
  logic        cand_busy;
  logic        cand_grant;
  logic        cand_merge_write;
  logic [2:0]  cand_lane;
  logic [NUM_CANDIDATES-1:0] cand_select;
  logic [63:0] cand_word;
  logic        answer_clk;
  logic        merge_clk;

  logic [NUM_CANDIDATES-1:0] sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] lane_rdata [NUM_CANDIDATES];

  logic        pass_start;
  logic        lag_valid;
  logic [5:0]  lag;
  logic [2:0]  pass_offset;
  logic        pass_first;
  logic        pass_last;
  logic        lag_head;
  logic [3:0]  lag_behind;
  logic        lag_odd;
  logic [2:0]  lag_index;

  logic [7:0]  dump_valid_pipe;
  logic [NUM_CANDIDATES*30-1:0] lane_magnitudes;

  // Count cycles from each feed sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_cycle <= 6'd0;
    end else if (feed_valid) begin
      block_cycle <= 6'd1;
    end else if (block_cycle != 6'd0) begin
      block_cycle <= block_cycle + 6'd1;
    end
  end

  // Keep the sample and its index for the block
  ric_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_index <= feed_index;
    block_sample <= feed_iq;
  end

  // Take the frame count with the last sample of an integration
  ric_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (feed_valid & (feed_index == 10'd1023)),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    end_frame_count <= frame_count;
  end

  assign det_frame = end_frame_count;

  // Read one candidate word a slot, 4 cycles after the feed and every 8
  // cycles from there. Step 0 reads the new head word when the index starts
  // a word, and otherwise the oldest word that the previous pass still needs,
  // which relies on feed samples exactly 64 cycles apart. Step k reads the
  // word k before the head.
  assign read_slot = (block_cycle[2:0] == 3'd3);
  assign read_step = block_cycle[5:3];
  assign read_head = (read_step == 3'd0) && (block_index[2:0] == 3'd0);
  assign read_offset = (read_step != 3'd0) ? {4'd0, read_step} : (read_head ? 7'd0 : 7'd8);
  assign read_word = block_index[9:3] - read_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_head <= 1'b0;
      load_even <= 1'b0;
      load_odd <= 1'b0;
    end else begin
      load_head <= read_slot & read_head;
      load_even <= read_slot & ~read_head & ~read_step[0];
      load_odd <= read_slot & read_step[0];
    end
  end

  // Hold software off for the three cycles that could meet a read of ours.
  // A read-modify-write uses the SRAM in its first and third cycle.
  assign cand_busy = (block_cycle[2:0] == 3'd1) || (block_cycle[2:0] == 3'd2) || (block_cycle[2:0] == 3'd3);
  assign cand_grant = (cand_state == CAND_IDLE) & cand_req & ~cand_ack & ~cand_busy;
  assign cand_merge_write = (cand_state == CAND_MERGE) & cand_write;
  assign cand_lane = cand_addr[10:8];
  assign cand_word = lane_rdata[cand_lane];
  assign cand_err = 1'b0;

  always_comb begin
    cand_select = '0;
    cand_select[cand_lane] = 1'b1;
  end

  // Sequence software access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_state <= CAND_IDLE;
      cand_ack <= 1'b0;
    end else begin
      cand_ack <= 1'b0;
      case (cand_state)
        CAND_IDLE: begin
          if (cand_grant) begin
            cand_state <= CAND_READ;
          end
        end
        CAND_READ: begin
          cand_state <= CAND_MERGE;
        end
        CAND_MERGE: begin
          if (cand_write) begin
            cand_state <= CAND_WRITE;
          end else begin
            cand_state <= CAND_IDLE;
            cand_ack <= 1'b1;
          end
        end
        default: begin
          cand_state <= CAND_IDLE;
          cand_ack <= 1'b1;
        end
      endcase
    end
  end

  // Answer the addressed part
  ric_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (cand_state == CAND_MERGE),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cand_rdata <= cand_addr[0] ? cand_word[63:32] : cand_word[31:0];
  end

  // Merge the written part into the word
  ric_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (cand_merge_write),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    sram_wdata <= cand_addr[0] ? {cand_wdata, cand_word[31:0]} : {cand_word[63:32], cand_wdata};
  end

  // Drive the candidate SRAMs, our own reads first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= '0;
      sram_we <= 1'b0;
    end else if (read_slot) begin
      sram_ce <= '1;
      sram_we <= 1'b0;
    end else if (cand_grant) begin
      sram_ce <= cand_select;
      sram_we <= 1'b0;
    end else if (cand_merge_write) begin
      sram_ce <= cand_select;
      sram_we <= 1'b1;
    end else begin
      sram_ce <= '0;
      sram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= read_slot ? read_word : cand_addr[7:1];
  end

  // Issue 64 lags a pass from cycle 12 after the feed. The start is fixed by
  // the stream: a word lands just before its first lag when the index starts
  // a word, and is replaced just after its last lag when the index ends one.
  assign pass_start = (block_cycle == 6'd11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      pass_first <= 1'b0;
      pass_last <= 1'b0;
    end else if (pass_start) begin
      lag_valid <= 1'b1;
      pass_first <= (block_index == 10'd0);
      pass_last <= (block_index == 10'd1023);
    end else if (lag_valid && (lag == 6'd63)) begin
      lag_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      lag <= 6'd0;
      pass_offset <= block_index[2:0];
    end else if (lag_valid) begin
      lag <= lag + 6'd1;
    end
  end

  // Find the word of each lag: the head up to the index within the word,
  // then streamed words alternating between two registers
  assign lag_head = (lag <= {3'd0, pass_offset});
  assign lag_behind = lag[3:0] - {1'b0, pass_offset} - 4'd1;
  assign lag_odd = ~lag_behind[3];
  assign lag_index = ~lag_behind[2:0];

  // Correlate one candidate per lane
  for (genvar c = 0; c < NUM_CANDIDATES; c++) begin : g_lane
    ric_corr_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .cand_ce      (sram_ce[c]),
      .cand_we      (sram_we),
      .cand_addr    (sram_addr),
      .cand_wdata   (sram_wdata),
      .cand_rdata   (lane_rdata[c]),
      .load_head    (load_head),
      .load_even    (load_even),
      .load_odd     (load_odd),
      .lag_valid    (lag_valid),
      .lag          (lag),
      .lag_first    (pass_first),
      .lag_start    (lag == 6'd0),
      .select_head  (lag_head),
      .select_odd   (lag_odd),
      .sample_index (lag_index),
      .feed_sample  (block_sample),
      .dump_load    (dump_valid_pipe[3]),
      .magnitude    (lane_magnitudes[30*c +: 30])
    );
  end

  // Mark the last pass, whose sums the lanes hold five cycles behind the lag
  // control and whose magnitudes they send three cycles later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_valid_pipe <= '0;
    end else begin
      dump_valid_pipe <= {dump_valid_pipe[6:0], lag_valid & pass_last};
    end
  end

  ric_peak_search u_peak_search (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .dump_valid   (dump_valid_pipe[7]),
    .magnitudes   (lane_magnitudes),
    .frame_number (end_frame_count),
    .detect_done  (detect_done),
    .det_cand     (det_cand),
    .det_paths    (det_paths),
    .hist_ptr     (hist_ptr),
    .hist_req     (hist_req),
    .hist_write   (hist_write),
    .hist_addr    (hist_addr),
    .hist_ack     (hist_ack),
    .hist_rdata   (hist_rdata),
    .hist_err     (hist_err)
  );

endmodule
