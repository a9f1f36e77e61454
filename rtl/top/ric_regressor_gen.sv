// Regressor generator
module ric_regressor_gen
  import ric_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // sequencer
  input  logic                    run,
  input  logic                    counting,
  input  logic                    count_start,
  input  logic [2:0]              slot_phase,
  input  logic                    slot_start,
  input  logic                    last_old,
  input  logic                    last_old_next,
  input  logic                    take_delays,
  input  logic [NUM_PATHS*13-1:0] delays,
  input  logic                    eng_load,
  input  logic                    eng_compute,
  input  logic [12:0]             eng_target,
  input  logic                    eng_switch_delays,
  input  logic                    eng_switch_bank,
  input  logic                    swap_busy,

  // regressor of path p in broadcast slot cycle p, and the engine's regressors
  output logic [23:0]             regressor,
  output logic [NUM_PATHS*24-1:0] eng_u,
  output logic                    active_bank,

  // AHB memory port, addr = bank * 2048 + word * 8 + part
  input  logic                    wave_req,
  input  logic                    wave_write,
  input  logic [12:0]             wave_addr,
  input  logic [31:0]             wave_wdata,
  output logic                    wave_ack,
  output logic [31:0]             wave_rdata,
  output logic                    wave_err
);

  localparam int P = NUM_PATHS;
  localparam int REQUESTS = 2 * P;

  // Generator cycle: path p issues in cycle p, the engine in cycle 7
  logic [2:0] cycle;

  assign cycle = slot_phase + 3'd4;

  // Bank SRAMs
  logic         sram_ce    [2];
  logic         sram_we    [2];
  logic [7:0]   sram_addr  [2];
  logic [255:0] sram_wdata [2];
  logic [255:0] sram_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ric_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .rdata (sram_rdata[b])
    );
  end

  // Delays and bank of the engine side, switched one block before the frame
  logic [NUM_PATHS*13-1:0] delays_next;
  logic [12:0]             delay_engine [P];
  logic                    bank_engine;
  logic                    bank_broadcast;
  logic                    delays_next_clk;
  logic                    delay_engine_clk;
  logic                    delay_engine_load;

  ric_clock_gate u_delays_next_gate (
    .clk         (clk),
    .enable      (take_delays),
    .test_enable (scan_en),
    .gated_clk   (delays_next_clk)
  );

  always_ff @(posedge delays_next_clk) begin
    delays_next <= delays;
  end

  assign delay_engine_load = !rst_n || (eng_compute && eng_switch_delays);

  ric_clock_gate u_delay_engine_gate (
    .clk         (clk),
    .enable      (delay_engine_load),
    .test_enable (scan_en),
    .gated_clk   (delay_engine_clk)
  );

  always_ff @(posedge delay_engine_clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        delay_engine[p] <= 13'd0;
      end else begin
        delay_engine[p] <= delays_next[13*p +: 13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_engine <= 1'b0;
    end else if (eng_compute && eng_switch_bank) begin
      bank_engine <= ~bank_engine;
    end
  end

  // Broadcast side follows the engine side after the last old sample
  logic running;
  logic switch_seen;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      running <= 1'b0;
    end else if (cycle == 3'd7) begin
      running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
      bank_broadcast <= 1'b0;
    end else begin
      if (cycle == 3'd7) begin
        switch_seen <= last_old;
      end
      if (slot_start && switch_seen) begin
        bank_broadcast <= bank_engine;
      end
    end
  end

  assign active_bank = bank_broadcast;

  // Position (n - d) mod 8192 and bank of each path's next issue
  logic [12:0] position  [P];
  logic        path_bank [P];
  logic        issue_path;
  logic [2:0]  issue_index;

  assign issue_path = running && cycle < 3'(P);
  assign issue_index = cycle;

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        position[p] <= 13'd0;
        path_bank[p] <= 1'b0;
      end else if (cycle == 3'd7 && run && !running) begin
        // repeat the words of sample 1 until counting starts
        position[p] <= 13'd1 - delay_engine[p];
        path_bank[p] <= bank_engine;
      end else if (count_start) begin
        // the next generator slot serves sample 2
        position[p] <= 13'd2 - delay_engine[p];
        path_bank[p] <= bank_engine;
      end else if (issue_path && issue_index == 3'(p) && counting) begin
        if (last_old) begin
          position[p] <= 13'd0 - delay_engine[p];
          path_bank[p] <= bank_engine;
        end else begin
          position[p] <= position[p] + 13'd1;
        end
      end
    end
  end

  // Plan the words of each path's following sample three cycles before its issue
  logic [2:0]  plan_index;
  logic        plan_valid;
  logic        plan_switch;
  logic [12:0] plan_position;
  logic [7:0]  plan_word;
  logic        plan_bank;
  logic [8:0]  want [P];

  assign plan_index = cycle + 3'd3;
  assign plan_valid = plan_index < 3'(P);
  assign plan_switch = (plan_index >= 3'd3) ? last_old : last_old_next;

  always_comb begin
    plan_position = 13'd0;
    plan_bank = 1'b0;
    for (int p = 0; p < P; p++) begin
      if (plan_index == 3'(p)) begin
        plan_position = plan_switch ? 13'd0 - delay_engine[p] : position[p] + 13'(counting);
        plan_bank = plan_switch ? bank_engine : path_bank[p];
      end
    end
  end

  // word of sample a - 1, with a = position >> 2
  assign plan_word = 8'((plan_position - 13'd4) >> 5);

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        want[p] <= 9'd0;
      end else if (plan_valid && plan_index == 3'(p)) begin
        want[p] <= {plan_bank, plan_word};
      end
    end
  end

  // Two words per path, the even word and the odd word of a pair
  logic [9:0]   tag       [REQUESTS];
  logic [8:0]   tag_want  [REQUESTS];
  logic         request   [REQUESTS];
  logic         pending   [REQUESTS];

  for (genvar r = 0; r < REQUESTS; r++) begin : g_tag_want
    localparam int PATH = r / 2;
    localparam logic ODD = 1'(r % 2);

    logic [7:0] word_base;
    logic [7:0] word;

    assign word_base = want[PATH][7:0];
    assign word = (word_base[0] == ODD) ? word_base : word_base + 8'd1;
    assign tag_want[r] = {want[PATH][8], word};
    assign request[r] = running && !(tag[r][9] && tag[r][8:0] == tag_want[r]);
  end

  // Pick at most one path word a cycle, lowest path first, from requests
  // registered a cycle earlier. The slot schedule leaves room for that stage:
  // path p may be granted from cycle p - 1 to p + 5 for its issue in p + 8,
  // and the five paths need at most ten grants in that span.
  logic       path_grant;
  logic [3:0] path_grant_index;
  logic       path_grant_bank;
  logic [7:0] path_grant_word;
  logic       path_granted;

  always_comb begin
    path_grant = 1'b0;
    path_grant_index = 4'd0;
    for (int r = REQUESTS - 1; r >= 0; r--) begin
      if (pending[r]) begin
        path_grant = 1'b1;
        path_grant_index = 4'(r);
      end
    end
  end

  // a request granted now shows in the register only after the tag has moved
  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTS; r++) begin
      if (!rst_n) begin
        pending[r] <= 1'b0;
      end else begin
        pending[r] <= request[r] && !(path_granted && path_grant_index == 4'(r));
      end
    end
  end

  always_comb begin
    path_grant_bank = 1'b0;
    path_grant_word = 8'd0;
    for (int r = 0; r < REQUESTS; r++) begin
      if (path_grant_index == 4'(r)) begin
        path_grant_bank = tag_want[r][8];
        path_grant_word = tag_want[r][7:0];
      end
    end
  end

  // Engine regressors: two words read on demand for each path
  logic        engine_active;
  logic [2:0]  engine_path;
  logic [12:0] engine_sample;
  logic [12:0] engine_position;
  logic [7:0]  engine_previous;
  logic        engine_first_ok;
  logic        engine_second_ok;
  logic        engine_request;
  logic [7:0]  engine_word;
  logic        engine_grant;
  logic [12:0] engine_delay;

  always_comb begin
    engine_delay = 13'd0;
    for (int p = 0; p < P; p++) begin
      if (engine_path == 3'(p)) begin
        engine_delay = delay_engine[p];
      end
    end
  end

  assign engine_previous = 8'((engine_position - 13'd4) >> 5);
  assign engine_request = engine_active
      && ((cycle == 3'd3) || (cycle == 3'd5 && engine_first_ok));
  assign engine_word = (cycle == 3'd5) ? engine_previous + 8'd1 : engine_previous;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      engine_active <= 1'b0;
      engine_path <= 3'd0;
      engine_sample <= 13'd0;
      engine_position <= 13'd0;
      engine_first_ok <= 1'b0;
      engine_second_ok <= 1'b0;
    end else if (eng_compute) begin
      engine_active <= 1'b1;
      engine_path <= 3'd0;
      engine_sample <= eng_target;
      engine_first_ok <= 1'b0;
      engine_second_ok <= 1'b0;
    end else if (engine_active) begin
      if (cycle == 3'd1) begin
        engine_position <= engine_sample - engine_delay;
      end
      if (cycle == 3'd3) begin
        engine_first_ok <= engine_grant;
      end
      if (cycle == 3'd5) begin
        engine_second_ok <= engine_grant;
      end
      if (cycle == 3'd7) begin
        engine_first_ok <= 1'b0;
        engine_second_ok <= 1'b0;
        if (engine_second_ok) begin
          engine_path <= engine_path + 3'd1;
          if (engine_path == 3'(P - 1)) begin
            engine_active <= 1'b0;
          end
        end
      end
    end
  end

  // AHB transfer: one at a time, refused on a bank in use
  logic        ahb_busy;
  logic        ahb_waiting;
  logic        ahb_accept;
  logic        ahb_refuse;
  logic        ahb_bank;
  logic        ahb_grant;

  assign ahb_bank = wave_addr[11];
  assign ahb_accept = wave_req && !ahb_busy && !wave_ack;
  assign ahb_refuse = wave_addr[12]
      || (wave_write && (ahb_bank == bank_engine || ahb_bank == bank_broadcast || swap_busy));

  // Grant the engine and the AHB transfer on a bank that is free
  typedef enum logic [2:0] {
    DEST_NONE,
    DEST_PATH,
    DEST_FIRST,
    DEST_SECOND,
    DEST_READ,
    DEST_WRITE
  } dest_t;

  logic       bank_taken [2];
  logic       read_now   [2];
  dest_t      read_dest  [2];
  logic [7:0] read_word  [2];
  logic [3:0] read_index [2];

  dest_t      data_dest  [2];
  logic [3:0] data_index [2];
  logic [7:0] data_word  [2];
  dest_t      fetch_dest [2];
  logic [3:0] fetch_index[2];
  logic [7:0] fetch_word [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_now[b] = 1'b0;
      read_dest[b] = DEST_NONE;
      read_word[b] = 8'd0;
      read_index[b] = 4'd0;
      // keep the cycle of an AHB write-back free of reads
      bank_taken[b] = fetch_dest[b] == DEST_WRITE;
    end
    engine_grant = 1'b0;
    ahb_grant = 1'b0;

    if (path_grant && !bank_taken[path_grant_bank]) begin
      read_now[path_grant_bank] = 1'b1;
      read_dest[path_grant_bank] = DEST_PATH;
      read_word[path_grant_bank] = path_grant_word;
      read_index[path_grant_bank] = path_grant_index;
      bank_taken[path_grant_bank] = 1'b1;
    end

    if (engine_request && !bank_taken[bank_engine]) begin
      engine_grant = 1'b1;
      read_now[bank_engine] = 1'b1;
      read_dest[bank_engine] = (cycle == 3'd5) ? DEST_SECOND : DEST_FIRST;
      read_word[bank_engine] = engine_word;
      bank_taken[bank_engine] = 1'b1;
    end

    if (ahb_waiting && !bank_taken[ahb_bank]) begin
      ahb_grant = 1'b1;
      read_now[ahb_bank] = 1'b1;
      read_dest[ahb_bank] = wave_write ? DEST_WRITE : DEST_READ;
      read_word[ahb_bank] = wave_addr[10:3];
    end
  end

  // Read in the cycle after the grant, use the data one cycle later
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        fetch_dest[b] <= DEST_NONE;
        data_dest[b] <= DEST_NONE;
      end else begin
        fetch_dest[b] <= read_now[b] ? read_dest[b] : DEST_NONE;
        data_dest[b] <= fetch_dest[b];
      end
      fetch_word[b] <= read_word[b];
      fetch_index[b] <= read_index[b];
      data_word[b] <= fetch_word[b];
      data_index[b] <= fetch_index[b];
    end
  end

  // Drive the SRAMs; the write-back merges one part into the word just read
  logic [255:0] part_mask;
  logic         write_back [2];
  logic [255:0] ahb_rdata_word;
  logic [255:0] merged_word;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      part_mask[32*k +: 32] = (wave_addr[2:0] == 3'(k)) ? 32'hFFFF_FFFF : 32'd0;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign write_back[b] = data_dest[b] == DEST_WRITE;
    assign sram_ce[b] = (fetch_dest[b] != DEST_NONE) || write_back[b];
    assign sram_we[b] = write_back[b];
    assign sram_addr[b] = write_back[b] ? data_word[b] : fetch_word[b];
    assign sram_wdata[b] = merged_word;
  end

  // only the bank of the AHB transfer is ever written
  assign ahb_rdata_word = ahb_bank ? sram_rdata[1] : sram_rdata[0];
  assign merged_word = (ahb_rdata_word & ~part_mask) | ({8{wave_wdata}} & part_mask);

  // Load path words from the bank just read
  logic         load_path;
  logic [3:0]   load_index;
  logic [191:0] load_data;

  always_comb begin
    load_path = 1'b0;
    load_index = 4'd0;
    load_data = sram_rdata[0][191:0];
    for (int b = 0; b < 2; b++) begin
      if (data_dest[b] == DEST_PATH) begin
        load_path = 1'b1;
        load_index = data_index[b];
        load_data = sram_rdata[b][191:0];
      end
    end
  end

  logic [191:0] word_data [REQUESTS];

  for (genvar r = 0; r < REQUESTS; r++) begin : g_word
    logic word_clk;

    ric_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load_path && load_index == 4'(r)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [191:0] held;

    always_ff @(posedge word_clk) begin
      held <= load_data;
    end

    assign word_data[r] = held;
  end

  // Mark a word as held when its read is granted; forget a bank that AHB writes
  assign path_granted = read_now[path_grant_bank] && read_dest[path_grant_bank] == DEST_PATH;

  always_ff @(posedge clk) begin
    for (int r = 0; r < REQUESTS; r++) begin
      if (!rst_n) begin
        tag[r] <= 10'd0;
      end else if (path_granted && path_grant_index == 4'(r)) begin
        tag[r] <= {1'b1, tag_want[r]};
      end else if (write_back[0] && tag[r][8] == 1'b0) begin
        tag[r][9] <= 1'b0;
      end else if (write_back[1] && tag[r][8] == 1'b1) begin
        tag[r][9] <= 1'b0;
      end
    end
  end

  // Hold the engine's first word
  logic [191:0] engine_word_data;
  logic [191:0] engine_rdata;
  logic         engine_word_clk;
  logic         engine_first_data;

  assign engine_rdata = bank_engine ? sram_rdata[1][191:0] : sram_rdata[0][191:0];
  assign engine_first_data = data_dest[bank_engine] == DEST_FIRST;

  ric_clock_gate u_engine_word_gate (
    .clk         (clk),
    .enable      (engine_first_data),
    .test_enable (scan_en),
    .gated_clk   (engine_word_clk)
  );

  always_ff @(posedge engine_word_clk) begin
    engine_word_data <= engine_rdata;
  end

  // Answer the AHB transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_busy <= 1'b0;
      ahb_waiting <= 1'b0;
      wave_ack <= 1'b0;
      wave_err <= 1'b0;
    end else begin
      wave_ack <= 1'b0;
      wave_err <= 1'b0;
      if (ahb_accept) begin
        if (ahb_refuse) begin
          wave_ack <= 1'b1;
          wave_err <= 1'b1;
        end else begin
          ahb_busy <= 1'b1;
          ahb_waiting <= 1'b1;
        end
      end
      if (ahb_grant) begin
        ahb_waiting <= 1'b0;
      end
      if (data_dest[ahb_bank] == DEST_READ || data_dest[ahb_bank] == DEST_WRITE) begin
        ahb_busy <= 1'b0;
        wave_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (wave_addr[2:0] == 3'(k)) begin
        wave_rdata <= ahb_rdata_word[32*k +: 32];
      end
    end
  end

  // Issue: pick the source words, the four samples and the coefficients
  logic         issue_engine;
  logic [383:0] layout;
  logic [3:0]   layout_base;
  logic [1:0]   fraction;
  logic [5:0]   source_position;

  assign issue_engine = running && cycle == 3'd7 && engine_second_ok;

  always_comb begin
    layout = {engine_rdata, engine_word_data};
    source_position = engine_position[5:0];
    for (int p = 0; p < P; p++) begin
      if (issue_index == 3'(p)) begin
        layout = {word_data[2*p + 1], word_data[2*p]};
        source_position = position[p][5:0];
      end
    end
  end

  logic [3:0] sample_a;

  assign sample_a = source_position[5:2] - 4'd1;
  assign layout_base = issue_path ? sample_a : {1'b0, sample_a[2:0]};
  assign fraction = source_position[1:0];

  logic signed [11:0] window_i [4];
  logic signed [11:0] window_q [4];
  logic signed [8:0]  coef     [4];
  logic               stage1_valid;
  logic               stage1_engine;
  logic [2:0]         stage1_path;

  // Take the four samples in two steps: the eight that start at the group of
  // four holding sample a - 1, then four of those eight
  logic [191:0] group_pair;

  always_comb begin
    group_pair = layout[191:0];
    for (int g = 0; g < 4; g++) begin
      if (layout_base[3:2] == 2'(g)) begin
        group_pair = {layout[96*((g + 1) % 4) +: 96], layout[96*g +: 96]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) begin
        if (layout_base[1:0] == 2'(s)) begin
          window_i[i] <= group_pair[24*(s + i) +: 12];
          window_q[i] <= group_pair[24*(s + i) + 12 +: 12];
        end
      end
    end
    case (fraction)
      2'd0: begin
        coef[0] <= 9'sd0;
        coef[1] <= 9'sd128;
        coef[2] <= 9'sd0;
        coef[3] <= 9'sd0;
      end
      2'd1: begin
        coef[0] <= -9'sd7;
        coef[1] <= 9'sd105;
        coef[2] <= 9'sd35;
        coef[3] <= -9'sd5;
      end
      2'd2: begin
        coef[0] <= -9'sd8;
        coef[1] <= 9'sd72;
        coef[2] <= 9'sd72;
        coef[3] <= -9'sd8;
      end
      default: begin
        coef[0] <= -9'sd5;
        coef[1] <= 9'sd35;
        coef[2] <= 9'sd105;
        coef[3] <= -9'sd7;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_engine;
    end
    stage1_engine <= issue_engine;
    stage1_path <= engine_path;
  end

  // Multiply (coefficients are the table's values divided by 8)
  logic signed [20:0] product_i [4];
  logic signed [20:0] product_q [4];
  logic               stage2_valid;
  logic [2:0]         stage2_path;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_i[i] <= window_i[i] * coef[i];
      product_q[i] <= window_q[i] * coef[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid && stage1_engine;
    end
    stage2_path <= stage1_path;
  end

  // Sum the four taps
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic               stage3_valid;
  logic [2:0]         stage3_path;

  always_ff @(posedge clk) begin
    sum_i <= 23'(product_i[0]) + 23'(product_i[1]) + 23'(product_i[2]) + 23'(product_i[3]);
    sum_q <= 23'(product_q[0]) + 23'(product_q[1]) + 23'(product_q[2]) + 23'(product_q[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_path <= stage2_path;
  end

  // Round by 2^7 (2^10 of the full-scale table) and saturate to 12 bits
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic [11:0]        result_i;
  logic [11:0]        result_q;

  assign shifted_i = 16'((sum_i + 23'sd64) >>> 7);
  assign shifted_q = 16'((sum_q + 23'sd64) >>> 7);
  assign result_i = (shifted_i > 16'sd2047) ? 12'h7FF : (shifted_i < -16'sd2048) ? 12'h800 : shifted_i[11:0];
  assign result_q = (shifted_q > 16'sd2047) ? 12'h7FF : (shifted_q < -16'sd2048) ? 12'h800 : shifted_q[11:0];

  always_ff @(posedge clk) begin
    regressor <= {result_q, result_i};
  end

  // Collect the engine's regressors, then hand them over before its start
  logic [23:0] staging [P];

  for (genvar p = 0; p < P; p++) begin : g_staging
    logic staging_clk;

    ric_clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (stage3_valid && stage3_path == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (staging_clk)
    );

    logic [23:0] held;

    always_ff @(posedge staging_clk) begin
      held <= {result_q, result_i};
    end

    assign staging[p] = held;
  end

  logic eng_u_clk;

  ric_clock_gate u_eng_u_gate (
    .clk         (clk),
    .enable      (eng_load),
    .test_enable (scan_en),
    .gated_clk   (eng_u_clk)
  );

  always_ff @(posedge eng_u_clk) begin
    for (int p = 0; p < P; p++) begin
      eng_u[24*p +: 24] <= staging[p];
    end
  end

endmodule
