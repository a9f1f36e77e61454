// Saved-state controller
module ric_state_ctrl
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sequencer
  input  logic        counting,
  input  logic        take,
  input  logic        take_save,
  input  logic        take_restore,
  input  logic        take_clear,
  input  logic [3:0]  save_set,
  input  logic [3:0]  restore_set,
  input  logic        handover_start,
  input  logic        frame_passed,
  output logic        busy,

  // covariance engine
  input  logic [23:0] p_init,
  input  logic [23:0] q_noise,
  input  logic        engine_busy,
  output logic        cov_we,
  output logic [4:0]  cov_index,
  output logic [23:0] cov_wdata,
  input  logic [23:0] cov_rdata,

  // lane bus: a registered request, taken in a cycle in which lb_ready is high
  output logic        lb_req,
  output logic [2:0]  lb_kind,
  output logic [2:0]  lb_lane,
  output logic [4:0]  lb_addr,
  output logic [35:0] lb_word,
  input  logic        lb_ready,
  input  logic        lb_answer_valid,
  // shadow taps are read sign-extended; only their 18 bits are kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] lb_answer,
  /* verilator lint_on UNUSEDSIGNAL */

  // AHB memory port, addr = set * 64 + part
  input  logic        state_req,
  input  logic        state_write,
  input  logic [9:0]  state_addr,
  input  logic [31:0] state_wdata,
  output logic        state_ack,
  output logic [31:0] state_rdata,
  output logic        state_err
);

  localparam int P = NUM_PATHS;
  localparam int VALUES = P * P;
  localparam int TAPS = NUM_LANES * P;
  localparam logic [5:0] COV_PART = 6'(9 * P);
  localparam logic [3:0] MERGE_WORD = 4'(P);
  localparam logic [4:0] SHADOW_LAST = LANE_SHADOW_BASE + 5'(2 * P - 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD_TAPS,
    WAIT_HANDOVER,
    HANDOVER,
    WAIT_FRAME,
    READBACK,
    MERGE_READ,
    MERGE_WRITE
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // Handover steps
  typedef enum logic [2:0] {
    STEP_READ,
    STEP_SECOND,
    STEP_ADD,
    STEP_WRITE,
    STEP_FLUSH,
    STEP_DONE
  } step_t;

  step_t  step;

  // State SRAM pair: record word w of set r is in SRAM w mod 2 at 4r + w / 2.
  // Address and controls come from registers beside the macros: a stream read
  // or an AHB access reaches the macro a cycle after its decision, and a word
  // write is decided a cycle early from the next state, so that word_bits is
  // still the word to write when the write happens.
  logic         sram_ce    [2];
  logic         sram_we    [2];
  logic [5:0]   sram_addr  [2];
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_sram
    ric_sram_64x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata),
      .rdata (sram_rdata[b])
    );
  end

  // Change being carried out
  logic       do_save;
  logic       do_restore;
  logic       do_clear;
  logic [3:0] set_save;
  logic [3:0] set_restore;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      do_save <= 1'b0;
      do_restore <= 1'b0;
      do_clear <= 1'b0;
      set_save <= 4'd0;
      set_restore <= 4'd0;
    end else if (take && phase == IDLE) begin
      do_save <= take_save;
      do_restore <= take_restore;
      do_clear <= take_clear;
      set_save <= save_set;
      set_restore <= restore_set;
    end
  end


  // The frame action can pass before the handover has written its last word
  logic passed_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || phase == IDLE || phase == READBACK) begin
      passed_seen <= 1'b0;
    end else if (frame_passed) begin
      passed_seen <= 1'b1;
    end
  end

  // Select the word just read, for the merge and AHB writes, and one 32-bit
  // part of it, for the record stream or AHB reads. The part is picked in
  // each word first, so that the SRAM select reaches the part through one
  // multiplexer: run 42's global route missed setup by 19.4 ps from part_sram
  // through the whole word into the read stream.
  logic         part_sram;
  logic [2:0]   part_index;
  logic [255:0] read_word;
  logic [31:0]  part_choice [2];
  logic [31:0]  part_data;

  assign read_word = sram_rdata[part_sram];
  assign part_choice[0] = sram_rdata[0][32*part_index +: 32];
  assign part_choice[1] = sram_rdata[1][32*part_index +: 32];
  assign part_data = part_choice[part_sram];

  // ---------------------------------------------------------------
  // Record read stream: a window of three 32-bit parts. Offsets and fills
  // are counted in nibbles, because every field and part is a whole number
  // of them (36 and 24 bits, 32 bits).
  // ---------------------------------------------------------------
  logic [31:0] read_slot [3];
  logic [1:0]  read_valid;
  logic [2:0]  read_offset;
  logic [5:0]  read_part;
  logic        read_active;
  logic        read_start;
  logic [5:0]  read_start_part;
  logic        read_wide;
  logic        read_fetch;
  logic        read_issued;
  logic        read_arriving;
  logic [3:0]  read_issued_part;
  logic [95:0] read_window;
  logic [35:0] read_field;
  logic [4:0]  read_end;
  logic        read_ready;
  logic        read_take;
  logic [4:0]  read_total;
  logic [1:0]  read_drop;
  logic [1:0]  read_kept;

  assign read_window = {read_slot[2], read_slot[1], read_slot[0]};
  assign read_field = read_window[4*read_offset +: 36];
  assign read_end = 5'(read_offset) + (read_wide ? 5'd9 : 5'd6);
  assign read_ready = read_active && read_end <= {read_valid, 3'd0};
  assign read_total = read_take ? read_end : 5'(read_offset);
  assign read_drop = read_total[4:3];
  assign read_kept = read_valid - read_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 2'd0;
      read_offset <= 3'd0;
      read_part <= 6'd0;
      read_issued <= 1'b0;
      read_arriving <= 1'b0;
    end else if (read_start) begin
      read_valid <= 2'd0;
      read_offset <= 3'd0;
      read_part <= read_start_part;
      read_issued <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_issued <= read_fetch;
      read_arriving <= read_issued;
      if (read_fetch) begin
        read_part <= read_part + 6'd1;
      end
      read_offset <= read_total[2:0];
      read_valid <= read_kept + 2'(read_arriving);
    end
  end

  always_ff @(posedge clk) begin
    read_issued_part <= read_part[3:0];
    for (int k = 0; k < 3; k++) begin
      if (read_arriving && 2'(k) == read_kept) begin
        read_slot[k] <= part_data;
      end else if (k + int'(read_drop) < 3) begin
        read_slot[k] <= read_slot[k + int'(read_drop)];
      end
    end
  end

  // ---------------------------------------------------------------
  // Record write stream: fields to parts, parts to 256-bit words
  // ---------------------------------------------------------------
  logic [67:0]  write_bits;
  logic [4:0]   write_fill;
  logic [4:0]   write_fill_next;
  logic         write_empty;
  logic         write_part_ready;
  logic         write_insert;
  logic [35:0]  write_field;
  logic         write_wide;
  logic         write_start;
  logic [3:0]   write_start_word;
  logic         emit;
  logic [31:0]  emit_part;
  logic [255:0] word_bits;
  logic [3:0]   word_count;
  logic [3:0]   word_index;
  logic [3:0]   word_count_next;
  logic [3:0]   word_index_next;
  logic         word_full;
  logic         word_write;
  logic         word_write_next;
  logic         word_merge;
  logic         word_clk;

  assign emit_part = write_empty ? 32'd0 : write_bits[31:0];
  assign word_full = word_count == 4'd8;
  assign word_merge = word_index == MERGE_WORD;
  assign word_write = word_full && (phase == HANDOVER || (phase == READBACK && !word_merge));

  always_ff @(posedge clk) begin
    if (!rst_n || write_start) begin
      write_bits <= 68'd0;
    end else if (write_insert) begin
      write_bits <= write_bits | (68'(write_field) << (4 * write_fill));
    end else if (emit) begin
      write_bits <= write_bits >> 32;
    end
  end

  always_comb begin
    if (write_start) begin
      write_fill_next = 5'd0;
    end else if (write_insert) begin
      write_fill_next = write_fill + (write_wide ? 5'd9 : 5'd6);
    end else if (emit) begin
      write_fill_next = write_part_ready ? write_fill - 5'd8 : 5'd0;
    end else begin
      write_fill_next = write_fill;
    end
  end

  // Register the fill's two compares beside it, because emit decides the
  // next SRAM access and has to settle early in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_fill <= 5'd0;
      write_empty <= 1'b1;
      write_part_ready <= 1'b0;
    end else begin
      write_fill <= write_fill_next;
      write_empty <= write_fill_next == 5'd0;
      write_part_ready <= write_fill_next >= 5'd8;
    end
  end

  always_comb begin
    word_count_next = word_count;
    word_index_next = word_index;
    if (write_start) begin
      word_count_next = (write_start_word == 4'd0) ? 4'd0 : 4'(P);
      word_index_next = write_start_word;
    end else begin
      if (word_write) begin
        word_index_next = word_index + 4'd1;
        word_count_next = emit ? 4'd1 : 4'd0;
      end else if (emit) begin
        word_count_next = word_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_count <= 4'd0;
      word_index <= 4'd0;
    end else begin
      word_count <= word_count_next;
      word_index <= word_index_next;
    end
  end

  // A word is written in the cycle after its eighth part is emitted. While
  // HANDOVER or READBACK goes on, a full word is written at once, so the
  // count can only reach eight from seven, and the word index stays put in
  // that cycle. The decision then waits on emit alone, which keeps it off the
  // write_fill compares and the count adder.
  logic word_ready;

  assign word_ready = word_count == 4'd7
      && ((phase == HANDOVER && step != STEP_DONE) || (phase == READBACK && !word_merge));
  assign word_write_next = emit && word_ready;

  ric_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_bits <= {emit_part, word_bits[255:32]};
  end

  // ---------------------------------------------------------------
  // Restore: taps to the lanes' shadow copies
  // ---------------------------------------------------------------
  logic [2:0] tap_lane;
  logic [2:0] tap_path;
  logic       tap_last;
  logic       tap_taken_all;
  logic       load_tap;

  // a request is loaded only into an empty register, so lb_ready acts on
  // nothing but that register; two taps a slot still finish well before the
  // handover
  assign tap_last = tap_lane == 3'(NUM_LANES - 1) && tap_path == 3'(P - 1);
  assign load_tap = phase == LOAD_TAPS && read_ready && !tap_taken_all && !lb_req;

  // ---------------------------------------------------------------
  // Save: read back the shadow taps after the frame action, one request
  // every other cycle, and take their answers in order
  // ---------------------------------------------------------------
  logic [2:0]  back_lane;
  logic [4:0]  back_reg;
  logic        back_issued_all;
  logic [7:0]  back_answers;
  logic        back_answered_all;
  logic [17:0] back_real;
  logic        load_read;
  logic        answer_valid;
  logic [17:0] answer;

  assign load_read = phase == READBACK && !back_issued_all && !lb_req;
  assign back_answered_all = back_answers == 8'(2 * TAPS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= lb_answer_valid;
    end
    answer <= lb_answer[17:0];
  end

  // ---------------------------------------------------------------
  // Handover: one covariance value at a time through the engine port
  // ---------------------------------------------------------------
  logic [4:0]  value_index;
  logic [4:0]  base_index;
  logic        base_valid;
  logic [25:0] base_value;
  logic        base_fill;
  logic [25:0] current_base;
  logic [25:0] add_input;
  logic [25:0] add_sum;
  logic [23:0] add_result;
  logic [23:0] write_value;
  logic        load;
  logic        value_diagonal;
  logic        value_last;
  logic        save_pending;
  logic [23:0] save_value;

  assign load = do_restore || do_clear;
  assign value_diagonal = value_index < 5'(P);
  assign value_last = value_index == 5'(VALUES - 1);
  assign base_fill = phase == HANDOVER && !base_valid && base_index < 5'(VALUES)
      && (!do_restore || read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || handover_start) begin
      base_valid <= 1'b0;
      base_index <= 5'd0;
    end else begin
      if (base_fill) begin
        base_valid <= 1'b1;
        base_index <= base_index + 5'd1;
      end else if (step == STEP_READ && base_valid && !engine_busy && phase == HANDOVER) begin
        base_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_fill) begin
      if (do_restore) begin
        base_value <= {{2{read_field[23]}}, read_field[23:0]};
      end else if (do_clear && base_index < 5'(P)) begin
        base_value <= {2'b00, p_init};
      end else begin
        base_value <= 26'd0;
      end
    end
  end

  // d + Q limited to 2^23 - 1, with a copy of Q taken beside the adder
  logic [23:0] q_value;

  always_ff @(posedge clk) begin
    q_value <= q_noise;
  end

  assign add_sum = add_input + {2'b00, q_value};
  assign add_result = ($signed(add_sum) > 26'sd8388607) ? 24'h7F_FFFF : add_sum[23:0];

  always_ff @(posedge clk) begin
    if (!rst_n || handover_start) begin
      step <= STEP_READ;
      value_index <= 5'd0;
    end else if (phase == HANDOVER) begin
      case (step)
        STEP_READ: begin
          if (base_valid && !engine_busy) begin
            step <= STEP_SECOND;
          end
        end
        STEP_SECOND: begin
          if (value_diagonal) begin
            step <= STEP_ADD;
          end else if (value_last) begin
            step <= STEP_FLUSH;
          end else begin
            step <= STEP_READ;
            value_index <= value_index + 5'd1;
          end
        end
        STEP_ADD: begin
          step <= STEP_WRITE;
        end
        STEP_WRITE: begin
          if (value_last) begin
            step <= STEP_FLUSH;
          end else begin
            step <= STEP_READ;
            value_index <= value_index + 5'd1;
          end
        end
        STEP_FLUSH: begin
          if (!do_save || word_index == 4'd8) begin
            step <= STEP_DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_READ) begin
      current_base <= base_value;
    end
    if (step == STEP_SECOND) begin
      add_input <= load ? current_base : {{2{cov_rdata[23]}}, cov_rdata};
    end
    if (step == STEP_ADD) begin
      write_value <= add_result;
    end
  end

  // Engine port
  assign cov_index = value_index;
  assign cov_we = phase == HANDOVER
      && ((step == STEP_WRITE) || (step == STEP_SECOND && !value_diagonal && load));
  assign cov_wdata = (step == STEP_WRITE) ? write_value : current_base[23:0];

  // Old values of a save, inserted one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_pending <= 1'b0;
    end else begin
      save_pending <= phase == HANDOVER && step == STEP_SECOND && do_save;
    end
    save_value <= cov_rdata;
  end

  // ---------------------------------------------------------------
  // Stream control by phase
  // ---------------------------------------------------------------
  always_comb begin
    read_start = 1'b0;
    read_start_part = 6'd0;
    read_wide = 1'b1;
    read_take = 1'b0;
    write_start = 1'b0;
    write_start_word = 4'd0;
    write_insert = 1'b0;
    write_field = 36'd0;
    write_wide = 1'b1;
    emit = write_part_ready;

    case (phase)
      IDLE: begin
        read_start = take && take_restore;
      end
      LOAD_TAPS: begin
        read_take = load_tap;
      end
      WAIT_HANDOVER: begin
        read_start = handover_start;
        read_start_part = COV_PART;
        write_start = handover_start;
        write_start_word = MERGE_WORD;
      end
      HANDOVER: begin
        read_wide = 1'b0;
        read_take = base_fill && do_restore;
        write_wide = 1'b0;
        write_insert = save_pending;
        write_field = {12'd0, save_value};
        emit = !write_insert
            && (write_part_ready || (do_save && step == STEP_FLUSH && (!write_empty || word_index != 4'd8)));
      end
      WAIT_FRAME: begin
        write_start = frame_passed || passed_seen;
      end
      READBACK: begin
        write_insert = answer_valid && back_answers[0];
        write_field = {answer, back_real};
        emit = !write_insert && (write_part_ready || (back_answered_all && write_empty && !word_full));
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------
  // Phase sequence
  // ---------------------------------------------------------------
  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (take && (take_save || take_restore || take_clear)) begin
          phase_next = take_restore ? LOAD_TAPS : WAIT_HANDOVER;
        end
      end
      LOAD_TAPS: begin
        if (!counting) begin
          phase_next = IDLE;
        end else if (tap_taken_all && !lb_req) begin
          phase_next = WAIT_HANDOVER;
        end
      end
      WAIT_HANDOVER: begin
        if (!counting) begin
          phase_next = IDLE;
        end else if (handover_start) begin
          phase_next = HANDOVER;
        end
      end
      HANDOVER: begin
        if (step == STEP_DONE) begin
          phase_next = do_save ? WAIT_FRAME : IDLE;
        end
      end
      // A stop can come once the frame action has passed, and the readback of
      // the save then still runs
      WAIT_FRAME: begin
        if (frame_passed || passed_seen) begin
          phase_next = READBACK;
        end else if (!counting) begin
          phase_next = IDLE;
        end
      end
      READBACK: begin
        if (word_full && word_merge) begin
          phase_next = MERGE_READ;
        end
      end
      MERGE_READ: begin
        phase_next = MERGE_WRITE;
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      busy <= 1'b0;
    end else begin
      phase <= phase_next;
      busy <= phase_next != IDLE;
    end
  end

  // Step through the taps as they are taken into the request register
  always_ff @(posedge clk) begin
    if (!rst_n || phase != LOAD_TAPS) begin
      tap_lane <= 3'd0;
      tap_path <= 3'd0;
      tap_taken_all <= 1'b0;
    end else if (load_tap) begin
      tap_taken_all <= tap_last;
      if (tap_path == 3'(P - 1)) begin
        tap_path <= 3'd0;
        tap_lane <= tap_lane + 3'd1;
      end else begin
        tap_path <= tap_path + 3'd1;
      end
    end
  end

  assign read_active = phase == LOAD_TAPS || (phase == HANDOVER && do_restore);

  // Read-back requests and their answers in order
  always_ff @(posedge clk) begin
    if (!rst_n || phase != READBACK) begin
      back_lane <= 3'd0;
      back_reg <= LANE_SHADOW_BASE;
      back_issued_all <= 1'b0;
      back_answers <= 8'd0;
    end else begin
      if (load_read) begin
        if (back_reg == SHADOW_LAST) begin
          back_reg <= LANE_SHADOW_BASE;
          back_lane <= back_lane + 3'd1;
          if (back_lane == 3'(NUM_LANES - 1)) begin
            back_issued_all <= 1'b1;
          end
        end else begin
          back_reg <= back_reg + 5'd1;
        end
      end
      if (answer_valid) begin
        back_answers <= back_answers + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid && !back_answers[0]) begin
      back_real <= answer;
    end
  end

  // Lane bus request register
  always_ff @(posedge clk) begin
    if (!rst_n || (phase != LOAD_TAPS && phase != READBACK)) begin
      lb_req <= 1'b0;
    end else if (load_tap || load_read) begin
      lb_req <= 1'b1;
    end else if (lb_ready) begin
      lb_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_tap) begin
      lb_kind <= BC_TAP_WRITE;
      lb_lane <= tap_lane;
      lb_addr <= {2'b00, tap_path};
      lb_word <= read_field;
    end else if (load_read) begin
      lb_kind <= BC_REG_READ;
      lb_lane <= back_lane;
      lb_addr <= back_reg;
      lb_word <= 36'd0;
    end
  end

  // ---------------------------------------------------------------
  // AHB transfers, served while no change is in progress: the SRAM read in
  // the cycle after the transfer is taken, the data one cycle later, then
  // the write-back of a write
  // ---------------------------------------------------------------
  logic       ahb_accept;
  logic       ahb_fetch;
  logic       ahb_read;
  logic       ahb_write_back;
  logic       ahb_write;
  logic       ahb_sram;
  logic [5:0] ahb_word_addr;
  logic [2:0] ahb_part;
  logic [31:0] ahb_wdata;

  assign ahb_accept = state_req && phase == IDLE && !take
      && !ahb_fetch && !ahb_read && !ahb_write_back && !state_ack;

  always_ff @(posedge clk) begin
    if (ahb_accept) begin
      ahb_write <= state_write;
      ahb_sram <= state_addr[3];
      ahb_word_addr <= {state_addr[9:6], state_addr[5:4]};
      ahb_part <= state_addr[2:0];
      ahb_wdata <= state_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_fetch <= 1'b0;
      ahb_read <= 1'b0;
      ahb_write_back <= 1'b0;
      state_ack <= 1'b0;
    end else begin
      ahb_fetch <= ahb_accept;
      ahb_read <= ahb_fetch;
      ahb_write_back <= ahb_read && ahb_write;
      state_ack <= (ahb_read && !ahb_write) || ahb_write_back;
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_read) begin
      state_rdata <= part_data;
    end
  end

  assign state_err = 1'b0;

  // ---------------------------------------------------------------
  // SRAM ports: word writes, then the merge, then stream reads, then AHB
  // ---------------------------------------------------------------
  logic [255:0] merge_word;
  logic [255:0] ahb_word;
  logic [255:0] part_mask;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      part_mask[32*k +: 32] = (ahb_part == 3'(k)) ? 32'hFFFF_FFFF : 32'd0;
    end
  end

  assign merge_word = {read_word[255:32*P], word_bits[32*P-1:0]};
  assign ahb_word = (read_word & ~part_mask) | ({8{ahb_wdata}} & part_mask);

  // Only one SRAM of the pair is written in a cycle, so both take the same data
  always_comb begin
    if (ahb_write_back) begin
      sram_wdata = ahb_word;
    end else if (phase == MERGE_WRITE) begin
      sram_wdata = merge_word;
    end else begin
      sram_wdata = word_bits;
    end
  end

  // Decide the next cycle's accesses. Every input here but emit settles
  // early, so each port is decided for both values of emit, and emit only
  // makes the last choice. A word write and the merge never meet, because
  // the merge is read after the last word of READBACK.
  logic       ce_next    [2];
  logic       we_next    [2];
  logic [5:0] addr_next  [2];
  logic [5:0] held_addr  [2];
  logic       ahb_bank   [2];
  logic       word_bank  [2];
  logic       merge_bank [2];
  logic       fetch_bank [2];
  logic       merge_read_next;
  logic       merge_write_next;
  logic       ahb_write_next;
  logic       fetch_ready;
  logic       word_conflict;

  assign merge_read_next = phase == READBACK && word_full && word_merge;
  assign merge_write_next = phase == MERGE_READ;
  assign ahb_write_next = ahb_read && ahb_write;

  // The selector serves AHB and the merge, which never overlap a stream read.
  // Set it a cycle ahead from the next values of the AHB, phase and stream
  // registers, since the select reaches the SRAM outputs across the die and
  // decoding the phase in front of it missed setup at placement.
  always_ff @(posedge clk) begin
    if (rst_n && (ahb_fetch || ahb_write_next)) begin
      part_sram <= ahb_sram;
    end else if (rst_n && merge_write_next) begin
      part_sram <= MERGE_WORD[0];
    end else begin
      part_sram <= read_issued_part[3];
    end
    part_index <= (rst_n && ahb_fetch) ? ahb_part : read_issued_part[2:0];
  end

  // AHB transfers are accepted only in IDLE, where no stream read runs, so
  // only a write-back can keep a stream read from the port
  assign fetch_ready = read_active && !read_start && !ahb_write_next
      && (3'(read_valid) + 3'(read_issued) + 3'(read_arriving) < 3'd3);
  assign word_conflict = word_ready && word_index[0] == read_part[3];
  assign read_fetch = fetch_ready && !(emit && word_conflict);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      ahb_bank[b] = (ahb_accept && state_addr[3] == 1'(b)) || (ahb_write_next && ahb_sram == 1'(b));
      word_bank[b] = word_ready && word_index[0] == 1'(b);
      merge_bank[b] = (merge_read_next || merge_write_next) && MERGE_WORD[0] == 1'(b);
      fetch_bank[b] = fetch_ready && read_part[3] == 1'(b);

      if (ahb_accept && state_addr[3] == 1'(b)) begin
        held_addr[b] = {state_addr[9:6], state_addr[5:4]};
      end else if (ahb_write_next && ahb_sram == 1'(b)) begin
        held_addr[b] = ahb_word_addr;
      end else if (merge_bank[b]) begin
        held_addr[b] = {set_save, MERGE_WORD[2:1]};
      end else begin
        held_addr[b] = {set_restore, read_part[5:4]};
      end

      addr_next[b] = (emit && word_bank[b] && !ahb_bank[b]) ? {set_save, word_index[2:1]} : held_addr[b];
      ce_next[b] = ahb_bank[b] || merge_bank[b]
          || (emit ? word_bank[b] || (fetch_bank[b] && !word_conflict) : fetch_bank[b]);
      we_next[b] = (ahb_write_next && ahb_sram == 1'(b)) || (merge_write_next && MERGE_WORD[0] == 1'(b))
          || (emit && word_bank[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        sram_ce[b] <= 1'b0;
        sram_we[b] <= 1'b0;
      end else begin
        sram_ce[b] <= ce_next[b];
        sram_we[b] <= we_next[b];
      end
      sram_addr[b] <= addr_next[b];
    end
  end

endmodule
