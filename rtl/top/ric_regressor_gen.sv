// Regressor generator
module ric_regressor_gen
  import ric_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // sequencer
  input  logic                    slot_sync,
  input  logic                    run,
  input  logic                    counting,
  input  logic                    count_start,
  input  logic                    last_old,
  input  logic                    last_old_next,
  input  logic                    take_delays,
  input  logic [NUM_PATHS*13-1:0] delays,
  input  logic                    eng_load,
  input  logic                    eng_compute,
  input  logic [12:0]             eng_target,
  input  logic                    eng_switch_delays,
  input  logic                    eng_switch_bank,
  input  logic                    eng_next_delays,
  input  logic                    eng_next_bank,
  input  logic                    swap_busy,

  // regressor of path p in broadcast slot cycle p, the engine's regressors,
  // and those of the sample after the engine's last block
  output logic [23:0]             regressor,
  output logic [NUM_PATHS*24-1:0] eng_u,
  output logic [NUM_PATHS*24-1:0] first_u,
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
  localparam int HELD = 12;
  localparam int ACC = 21;
  localparam int ROWS = 13;

  typedef logic [23:0] sample_t;
  typedef logic [ROWS-1:0][ACC-1:0] rows_t;
  typedef logic [3:0][ACC-1:0] partial_t;

  // Generator cycle: path p issues in cycle p, the engine in cycle 7. The
  // counter is locked to the radio-interface toggle as the sequencer's slot
  // phase is, four cycles ahead of it. A slot that a SYSREF move stretches
  // past eight cycles waits in cycle 8, which decodes to nothing, so that no
  // event of the slot comes twice.
  logic [3:0] cycle;
  logic [3:0] cycle_next;

  always_comb begin
    if (slot_sync) begin
      cycle_next = 4'd7;
    end else if (cycle == 4'd7) begin
      cycle_next = 4'd0;
    end else if (cycle == 4'd6 || cycle[3]) begin
      cycle_next = 4'd8;
    end else begin
      cycle_next = cycle + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    cycle <= cycle_next;
  end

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
  logic running_next;
  logic switch_seen;

  always_comb begin
    running_next = running;
    if (!rst_n || !run) begin
      running_next = 1'b0;
    end else if (cycle == 4'd7) begin
      running_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    running <= running_next;
  end

  // Keep the switch until a cycle 0 takes it, which a shortened slot can leave out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_seen <= 1'b0;
      bank_broadcast <= 1'b0;
    end else begin
      if (cycle == 4'd7 && last_old) begin
        switch_seen <= 1'b1;
      end else if (cycle == 4'd0) begin
        switch_seen <= 1'b0;
      end
      if (cycle == 4'd0 && switch_seen) begin
        bank_broadcast <= bank_engine;
      end
    end
  end

  assign active_bank = bank_broadcast;

  // Position (n - d) mod 8192 and bank of each path's next issue
  logic [12:0] position      [P];
  logic [12:0] position_next [P];
  logic        path_bank     [P];
  logic        path_bank_next[P];
  logic        advance       [P];
  logic        issue_missed  [P];

  // The sync of a slot of one core cycle falls in cycle 7 of the slot before,
  // whose frame flags still show. The moved slot's own last old sample is then
  // flagged by last_old_next, and whether its next one is cannot be known yet.
  logic slot_last_old;
  logic slot_last_old_next;

  assign slot_last_old = (slot_sync && cycle == 4'd7) ? last_old_next : last_old;
  assign slot_last_old_next = !(slot_sync && cycle == 4'd7) && last_old_next;

  // Move each path on at its issue. A slot that a SYSREF move shortens can end
  // before a path's issue cycle, and that path then moves on at the sync, so
  // that every position keeps in step with the sample count. A slot starts in
  // cycle 7, so elapsed counts the cycles of the slot before its sync.
  logic [2:0] elapsed;

  assign elapsed = cycle[2:0] + 3'd1;

  for (genvar p = 0; p < P; p++) begin : g_advance
    assign issue_missed[p] = slot_sync && !cycle[3] && elapsed <= 3'(p);
    assign advance[p] = running && counting && (cycle == 4'(p) || issue_missed[p]);
  end

  always_comb begin
    for (int p = 0; p < P; p++) begin
      position_next[p] = position[p];
      path_bank_next[p] = path_bank[p];
      if (!rst_n) begin
        position_next[p] = 13'd0;
        path_bank_next[p] = 1'b0;
      end else if (cycle == 4'd7 && run && !running) begin
        // repeat the words of sample 1 until counting starts
        position_next[p] = 13'd1 - delay_engine[p];
        path_bank_next[p] = bank_engine;
      end else if (count_start) begin
        // the next generator slot serves sample 2
        position_next[p] = 13'd2 - delay_engine[p];
        path_bank_next[p] = bank_engine;
      end else if (advance[p]) begin
        if (slot_last_old) begin
          position_next[p] = 13'd0 - delay_engine[p];
          path_bank_next[p] = bank_engine;
        end else begin
          position_next[p] = position[p] + 13'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      position[p] <= position_next[p];
      path_bank[p] <= path_bank_next[p];
    end
  end

  // Plan the word of each path's following sample three cycles before its
  // issue. A path holds twelve samples: the last four of word W - 1 and word W,
  // with W the word of sample a + 3.
  logic [2:0]  plan_index;
  logic        plan_now    [P];
  logic        plan_switch [P];
  logic        plan_ahead  [P];
  logic [8:0]  want        [P];
  logic [8:0]  previous    [P];

  assign plan_index = cycle[2:0] + 3'd3;

  // Plan at the sync instead when a shortened slot ends before the planning
  // cycle. Paths 0 to 2 plan after their issue, so when their position moves
  // on in the cycle of the plan, the plan looks one sample further. Paths 0 to
  // 2 plan again in cycle 7, as path 2 does in every slot, which mends a plan
  // at the sync of a one-cycle slot made before its frame flags were known.
  for (genvar p = 0; p < P; p++) begin : g_plan
    logic plan_missed;

    if (p == 2) begin : g_every_slot
      assign plan_missed = 1'b0;
    end else begin : g_sync
      assign plan_missed = slot_sync && !cycle[3] && elapsed < 3'(p + 6);
    end

    assign plan_now[p] = (!cycle[3] && plan_index == 3'(p)) || plan_missed || (p < 3 && cycle == 4'd7);
    assign plan_ahead[p] = p < 3 && advance[p];
    assign plan_switch[p] = (p >= 3) ? slot_last_old : (slot_last_old_next || (plan_ahead[p] && slot_last_old));
  end

  // The words for a counting and a waiting slot are formed apart, so that
  // counting only selects between them. Word W - 1 is planned with W.
  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        want[p] <= 9'd0;
        previous[p] <= 9'd0;
      end else if (plan_now[p]) begin
        if (plan_switch[p]) begin
          want[p] <= {bank_engine, 8'((13'd12 + 13'(slot_last_old && plan_ahead[p]) - delay_engine[p]) >> 5)};
          previous[p] <= {bank_engine, 8'((13'd0 - 13'd20 + 13'(slot_last_old && plan_ahead[p]) - delay_engine[p]) >> 5)};
        end else if (counting) begin
          want[p] <= {path_bank[p], 8'((position[p] + 13'd13 + 13'(plan_ahead[p])) >> 5)};
          previous[p] <= {path_bank[p], 8'((position[p] - 13'd19 + 13'(plan_ahead[p])) >> 5)};
        end else begin
          want[p] <= {path_bank[p], 8'((position[p] + 13'd12) >> 5)};
          previous[p] <= {path_bank[p], 8'((position[p] - 13'd20) >> 5)};
        end
      end
    end
  end

  // Read word W - 1 first, which then moves into the tail, and W after it
  logic [9:0] word_tag [P];
  logic [9:0] tail_tag [P];
  logic [8:0] target   [P];
  logic       request  [P];
  logic       pending  [P];

  for (genvar p = 0; p < P; p++) begin : g_request
    logic word_previous;
    logic complete;

    assign word_previous = word_tag[p] == {1'b1, previous[p]};
    assign complete = word_tag[p] == {1'b1, want[p]} && tail_tag[p] == {1'b1, previous[p]};
    assign target[p] = word_previous ? want[p] : previous[p];
    assign request[p] = running && !complete;
  end

  // Pick at most one path read a cycle from requests registered a cycle
  // earlier, the path whose window closes first. Path p may be granted from
  // cycle p - 1 to p + 5 for its issue in p + 8, so the order starts at path
  // (cycle + 3) mod 8 and wraps. After a jump every path needs two reads, two
  // cycles apart, and at P = 5 a fixed order leaves the last path too late.
  logic       path_grant;
  logic [2:0] path_grant_index;
  logic       path_grant_bank;
  logic [7:0] path_grant_word;
  logic       path_granted;
  logic [2:0] order_start;
  logic       leading [P];

  assign order_start = cycle[2:0] + 3'd3;

  for (genvar p = 0; p < P; p++) begin : g_order
    assign leading[p] = 3'(p) >= order_start;
  end

  // Take the lowest pending path, then the lowest from the start of the order.
  // Grant nothing in cycle 8 of a stretched slot: the word would land before
  // the path's next issue, which still needs the words held now.
  always_comb begin
    path_grant = 1'b0;
    path_grant_index = 3'd0;
    for (int p = P - 1; p >= 0; p--) begin
      if (pending[p] && !cycle[3]) begin
        path_grant = 1'b1;
        path_grant_index = 3'(p);
      end
    end
    for (int p = P - 1; p >= 0; p--) begin
      if (pending[p] && leading[p]) begin
        path_grant_index = 3'(p);
      end
    end
  end

  always_comb begin
    path_grant_bank = 1'b0;
    path_grant_word = 8'd0;
    for (int p = 0; p < P; p++) begin
      if (path_grant_index == 3'(p)) begin
        path_grant_bank = target[p][8];
        path_grant_word = target[p][7:0];
      end
    end
  end

  // a request granted now shows in the register only after the tag has moved
  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        pending[p] <= 1'b0;
      end else begin
        pending[p] <= request[p] && !(path_granted && path_grant_index == 3'(p));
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
  logic        engine_second_ok_next;
  logic        engine_request;
  logic [7:0]  engine_word;
  logic        engine_grant;
  logic [12:0] engine_delay;
  logic        engine_new_delays;
  logic        engine_bank;
  logic        engine_ahead;
  logic        select_engine;

  // Take the delays and bank of the next frame for a job that serves it,
  // which is the frame's first sample, or for the job at the switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_new_delays <= 1'b0;
      engine_bank <= 1'b0;
      engine_ahead <= 1'b0;
    end else if (eng_compute) begin
      engine_new_delays <= eng_next_delays;
      engine_bank <= bank_engine ^ (eng_next_bank | eng_switch_bank);
      engine_ahead <= eng_next_delays | eng_next_bank;
    end
  end

  // Register the delay of the path that the next cycle serves: a start
  // switches to path 0 and possibly to the new delays at the same edge. The
  // engine's jobs also run while the generator does not, to form sample 8's
  // regressors before a count starts.
  always_ff @(posedge clk) begin
    if (!rst_n || eng_compute) begin
      engine_delay <= (eng_compute && (eng_next_delays || eng_switch_delays)) ? delays_next[12:0] : delay_engine[0];
    end else if (engine_active && cycle == 4'd7 && select_engine) begin
      for (int p = 1; p < P; p++) begin
        if (engine_path + 3'd1 == 3'(p)) begin
          engine_delay <= engine_new_delays ? delays_next[13*p +: 13] : delay_engine[p];
        end
      end
    end
  end

  // Count the engine's issue cycles left before the hand-over, seven from a
  // block-end start. A path read yields to the engine once no issue cycle is
  // left to spare, because path reads of a frame start and shortened slots
  // can otherwise take three of them at five paths.
  logic [2:0] engine_chances;
  logic       engine_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_chances <= 3'd0;
    end else if (eng_compute) begin
      engine_chances <= 3'd7;
    end else if (cycle == 4'd7 && engine_chances != 3'd0) begin
      engine_chances <= engine_chances - 3'd1;
    end
  end

  assign engine_urgent = {1'b0, engine_chances} <= 4'(P) - {1'b0, engine_path};

  assign engine_previous = 8'((engine_position - 13'd4) >> 5);
  assign engine_request = engine_active
      && ((cycle == 4'd2) || (cycle == 4'd4 && engine_first_ok));
  assign engine_word = (cycle == 4'd4) ? engine_previous + 8'd1 : engine_previous;

  always_comb begin
    engine_second_ok_next = engine_second_ok;
    if (!rst_n || eng_compute) begin
      engine_second_ok_next = 1'b0;
    end else if (engine_active) begin
      if (cycle == 4'd4) begin
        engine_second_ok_next = engine_grant;
      end
      if (cycle == 4'd7) begin
        engine_second_ok_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    engine_second_ok <= engine_second_ok_next;
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_path <= 3'd0;
      engine_sample <= 13'd0;
      engine_position <= 13'd0;
      engine_first_ok <= 1'b0;
    end else if (eng_compute) begin
      engine_active <= 1'b1;
      engine_path <= 3'd0;
      engine_sample <= eng_target;
      engine_first_ok <= 1'b0;
    end else if (engine_active) begin
      if (cycle == 4'd1) begin
        engine_position <= engine_sample - engine_delay;
      end
      if (cycle == 4'd2) begin
        engine_first_ok <= engine_grant;
      end
      if (cycle == 4'd7) begin
        engine_first_ok <= 1'b0;
        if (select_engine) begin
          engine_path <= engine_path + 3'd1;
          if (engine_path == 3'(P - 1)) begin
            engine_active <= 1'b0;
          end
        end
      end
    end
  end

  // AHB transfer: one at a time, checked in the cycle after it is taken
  logic        ahb_busy;
  logic        ahb_check;
  logic        ahb_waiting;
  logic        ahb_accept;
  logic        ahb_refuse;
  logic        ahb_grant;
  logic        ahb_write;
  logic [12:0] ahb_addr;
  logic [31:0] ahb_wdata;
  logic        ahb_bank;

  assign ahb_accept = wave_req && !ahb_busy && !wave_ack;
  assign ahb_bank = ahb_addr[11];
  assign ahb_refuse = ahb_addr[12]
      || (ahb_write && (ahb_bank == bank_engine || ahb_bank == bank_broadcast || swap_busy));

  always_ff @(posedge clk) begin
    if (ahb_accept) begin
      ahb_write <= wave_write;
      ahb_addr <= wave_addr;
      ahb_wdata <= wave_wdata;
    end
  end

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
  logic [2:0] read_index [2];

  dest_t      data_dest  [2];
  logic [2:0] data_index [2];
  logic [7:0] data_word  [2];
  dest_t      fetch_dest [2];
  logic [2:0] fetch_index[2];
  logic [7:0] fetch_word [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_now[b] = 1'b0;
      read_dest[b] = DEST_NONE;
      read_word[b] = 8'd0;
      read_index[b] = 3'd0;
      // keep the cycle of an AHB write-back free of reads
      bank_taken[b] = fetch_dest[b] == DEST_WRITE;
    end
    engine_grant = 1'b0;
    ahb_grant = 1'b0;

    if (path_grant && !bank_taken[path_grant_bank]
        && !(engine_urgent && engine_request && path_grant_bank == engine_bank)) begin
      read_now[path_grant_bank] = 1'b1;
      read_dest[path_grant_bank] = DEST_PATH;
      read_word[path_grant_bank] = path_grant_word;
      read_index[path_grant_bank] = path_grant_index;
      bank_taken[path_grant_bank] = 1'b1;
    end

    if (engine_request && !bank_taken[engine_bank]) begin
      engine_grant = 1'b1;
      read_now[engine_bank] = 1'b1;
      read_dest[engine_bank] = (cycle == 4'd4) ? DEST_SECOND : DEST_FIRST;
      read_word[engine_bank] = engine_word;
      bank_taken[engine_bank] = 1'b1;
    end

    if (ahb_waiting && !bank_taken[ahb_bank]) begin
      ahb_grant = 1'b1;
      read_now[ahb_bank] = 1'b1;
      read_dest[ahb_bank] = ahb_write ? DEST_WRITE : DEST_READ;
      read_word[ahb_bank] = ahb_addr[10:3];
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
      part_mask[32*k +: 32] = (ahb_addr[2:0] == 3'(k)) ? 32'hFFFF_FFFF : 32'd0;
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
  assign merged_word = (ahb_rdata_word & ~part_mask) | ({8{ahb_wdata}} & part_mask);

  // Load a path's word, moving the last four samples of its old word into the tail
  logic         load_path;
  logic [2:0]   load_index;
  logic [191:0] load_data;

  always_comb begin
    load_path = 1'b0;
    load_index = 3'd0;
    load_data = sram_rdata[0][191:0];
    for (int b = 0; b < 2; b++) begin
      if (data_dest[b] == DEST_PATH) begin
        load_path = 1'b1;
        load_index = data_index[b];
        load_data = sram_rdata[b][191:0];
      end
    end
  end

  sample_t held [P][HELD];

  for (genvar p = 0; p < P; p++) begin : g_held
    logic    held_clk;
    sample_t samples [HELD];

    ric_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (load_path && load_index == 3'(p)),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      for (int s = 0; s < 4; s++) begin
        samples[s] <= samples[s + 8];
      end
      for (int s = 0; s < 8; s++) begin
        samples[s + 4] <= load_data[24*s +: 24];
      end
    end

    for (genvar s = 0; s < HELD; s++) begin : g_sample
      assign held[p][s] = samples[s];
    end
  end

  // Move the tags when a path read is granted; forget a bank that AHB writes
  assign path_granted = read_now[path_grant_bank] && read_dest[path_grant_bank] == DEST_PATH;

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        word_tag[p] <= 10'd0;
        tail_tag[p] <= 10'd0;
      end else begin
        if (write_back[word_tag[p][8]]) begin
          word_tag[p][9] <= 1'b0;
        end
        if (write_back[tail_tag[p][8]]) begin
          tail_tag[p][9] <= 1'b0;
        end
        if (path_granted && path_grant_index == 3'(p)) begin
          word_tag[p] <= {1'b1, target[p]};
          tail_tag[p] <= {word_tag[p][9] && !write_back[word_tag[p][8]], word_tag[p][8:0]};
        end
      end
    end
  end

  // Fill the engine's four samples a - 1 to a + 2 from its first and second
  // word. Bank, sample and load enable are decided before the data arrive.
  logic [2:0]  engine_base;
  logic [15:0] engine_pick [4];
  logic [3:0]  engine_second;
  logic [3:0]  engine_load;
  sample_t     engine_window [4];

  assign engine_base = engine_position[4:2] - 3'd1;

  always_ff @(posedge clk) begin
    if (cycle == 4'd2) begin
      for (int i = 0; i < 4; i++) begin
        engine_pick[i] <= 16'd1 << {engine_bank, 3'(engine_base + 3'(i))};
        engine_second[i] <= 4'(engine_base) + 4'(i) >= 4'd8;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n) begin
        engine_load[i] <= 1'b0;
      end else begin
        engine_load[i] <= (fetch_dest[engine_bank] == DEST_FIRST && !engine_second[i])
            || (fetch_dest[engine_bank] == DEST_SECOND && engine_second[i]);
      end
    end
  end

  sample_t engine_sample_in [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      engine_sample_in[i] = '0;
      for (int b = 0; b < 2; b++) begin
        for (int k = 0; k < 8; k++) begin
          engine_sample_in[i] = engine_sample_in[i] | ({24{engine_pick[i][8*b + k]}} & sram_rdata[b][24*k +: 24]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (engine_load[i]) begin
        engine_window[i] <= engine_sample_in[i];
      end
    end
  end

  // Answer the AHB transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_busy <= 1'b0;
      ahb_check <= 1'b0;
      ahb_waiting <= 1'b0;
      wave_ack <= 1'b0;
      wave_err <= 1'b0;
    end else begin
      wave_ack <= 1'b0;
      wave_err <= 1'b0;
      ahb_check <= ahb_accept;
      if (ahb_accept) begin
        ahb_busy <= 1'b1;
      end
      if (ahb_check) begin
        if (ahb_refuse) begin
          ahb_busy <= 1'b0;
          wave_ack <= 1'b1;
          wave_err <= 1'b1;
        end else begin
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

  // Pick the read part by a one-hot of bank and part, set well before the data
  logic [15:0] ahb_pick;

  always_ff @(posedge clk) begin
    ahb_pick <= 16'd1 << {ahb_bank, ahb_addr[2:0]};
  end

  logic [31:0] ahb_part_data;

  always_comb begin
    ahb_part_data = '0;
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 8; k++) begin
        ahb_part_data = ahb_part_data | ({32{ahb_pick[8*b + k]}} & sram_rdata[b][32*k +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    wave_rdata <= ahb_part_data;
  end

  // Follow the lowest word bit that each path holds in the next cycle. A word
  // granted late lands after the tag has moved, so the issue looks at this
  // bit to find whether its samples are still in the old word.
  logic held_bit [P];

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      if (!rst_n) begin
        held_bit[p] <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (fetch_dest[b] == DEST_PATH && fetch_index[b] == 3'(p)) begin
            held_bit[p] <= fetch_word[b][0];
          end
        end
      end
    end
  end

  // Select the source of the next issue a cycle ahead: the path's offset
  // (a + 3) mod 8 into its twelve samples, or the engine's four, and the fraction
  logic [3:0]  next_index;
  logic [5:0]  next_position;
  logic        next_word_bit;
  logic        next_behind;
  logic [2:0]  next_offset;
  logic [P-1:0] select_path;
  logic        engine_landed;
  logic [8:0]  select_offset;
  logic [3:0]  select_fraction;
  logic [1:0]  next_fraction;

  assign next_index = cycle_next;

  // A position moves only at its own issue or at the sync, never in the cycle
  // before its issue, so only the start of the run and of counting are looked
  // at here
  always_comb begin
    next_position = position[0][5:0];
    next_word_bit = held_bit[0];
    for (int p = 0; p < P; p++) begin
      if (next_index == 4'(p)) begin
        next_word_bit = held_bit[p];
        if (cycle == 4'd7 && run && !running) begin
          next_position = 6'd1 - delay_engine[p][5:0];
        end else if (count_start) begin
          next_position = 6'd2 - delay_engine[p][5:0];
        end else begin
          next_position = position[p][5:0];
        end
      end
    end
  end

  // An issue whose a + 3 has just moved into the next word (a mod 8 = 5) needs
  // only the last four samples of the word before, at offset 8, and takes
  // them there while that word is still held. This serves the first issues of
  // a count, which use the words planned for sample 1 while waiting, and a
  // word that a shortened slot leaves no time to read. Word W - 1 differs from
  // W in its lowest bit, which is bit 5 of the position there.
  assign next_behind = next_position[4:2] == 3'd5 && next_word_bit == next_position[5];
  assign next_offset = next_position[4:2] + 3'd3;
  assign next_fraction = (next_index == 4'd7) ? engine_position[1:0] : next_position[1:0];

  // The engine's second word lands at the end of cycle 6. Skip the engine's
  // issue when a shortened slot ends before that; it reads the path again in
  // the next slot.
  assign engine_landed = cycle == 4'd6 || cycle == 4'd8;

  always_ff @(posedge clk) begin
    for (int p = 0; p < P; p++) begin
      select_path[p] <= running_next && next_index == 4'(p);
    end
    select_engine <= next_index == 4'd7 && engine_second_ok_next && engine_landed;
    select_offset <= next_behind ? 9'h100 : 9'(8'd1 << next_offset);
    select_fraction <= 4'd1 << next_fraction;
  end

  // Take the four samples: the selected path's twelve, then four of those
  sample_t source [HELD];
  sample_t window [4];

  always_comb begin
    for (int s = 0; s < HELD; s++) begin
      source[s] = '0;
      for (int p = 0; p < P; p++) begin
        source[s] = source[s] | ({24{select_path[p]}} & held[p][s]);
      end
    end
  end

  sample_t offset_sample [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offset_sample[i] = {24{select_engine}} & engine_window[i];
      for (int j = 0; j < 9; j++) begin
        offset_sample[i] = offset_sample[i] | ({24{select_offset[j]}} & source[j + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      window[i] <= offset_sample[i];
    end
  end

  // Carry the fraction and the engine's path along
  logic [3:0] fraction;
  logic       stage1_valid;
  logic [2:0] stage1_path;
  logic       stage2_valid;
  logic [2:0] stage2_path;
  logic       stage3_valid;
  logic [2:0] stage3_path;

  always_ff @(posedge clk) begin
    fraction <= select_fraction;
    stage1_path <= engine_path;
    stage2_path <= stage1_path;
    stage3_path <= stage2_path;
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= select_engine;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Interpolate with the table's coefficients divided by 8 as sums of shifted
  // samples: -7 = 1 - 8, 105 = 64 + 32 + 8 + 1, 35 = 32 + 2 + 1, -5 = -4 - 1,
  // 72 = 64 + 8. A negative row is inverted, and its +1 goes into the last row
  // with the rounding constant 64.
  function automatic rows_t interpolation_rows(
    input logic [11:0] w0,
    input logic [11:0] w1,
    input logic [11:0] w2,
    input logic [11:0] w3,
    input logic [3:0]  f
  );
    rows_t rows;
    logic [ACC-1:0] x0;
    logic [ACC-1:0] x1;
    logic [ACC-1:0] x2;
    logic [ACC-1:0] x3;

    x0 = ACC'($signed(w0));
    x1 = ACC'($signed(w1));
    x2 = ACC'($signed(w2));
    x3 = ACC'($signed(w3));
    rows[0] = ({ACC{f[1]}} & x0) | ({ACC{f[3]}} & ~x0);
    rows[1] = ({ACC{f[1] | f[2]}} & ~(x0 << 3)) | ({ACC{f[3]}} & ~(x0 << 2));
    rows[2] = ({ACC{f[3]}} & x3) | ({ACC{f[1]}} & ~x3);
    rows[3] = ({ACC{f[3] | f[2]}} & ~(x3 << 3)) | ({ACC{f[1]}} & ~(x3 << 2));
    rows[4] = ({ACC{f[0]}} & (x1 << 7)) | ({ACC{f[1] | f[2]}} & (x1 << 6)) | ({ACC{f[3]}} & (x1 << 5));
    rows[5] = ({ACC{f[1]}} & (x1 << 5)) | ({ACC{f[2]}} & (x1 << 3)) | ({ACC{f[3]}} & (x1 << 1));
    rows[6] = ({ACC{f[1]}} & (x1 << 3)) | ({ACC{f[3]}} & x1);
    rows[7] = {ACC{f[1]}} & x1;
    rows[8] = ({ACC{f[3] | f[2]}} & (x2 << 6)) | ({ACC{f[1]}} & (x2 << 5));
    rows[9] = ({ACC{f[3]}} & (x2 << 5)) | ({ACC{f[2]}} & (x2 << 3)) | ({ACC{f[1]}} & (x2 << 1));
    rows[10] = ({ACC{f[3]}} & (x2 << 3)) | ({ACC{f[1]}} & x2);
    rows[11] = {ACC{f[3]}} & x2;
    rows[12] = ACC'(64) | ACC'({f[1] | f[2] | f[3], f[1] | f[3]});
    return rows;
  endfunction

  function automatic logic [ACC-1:0] csa_sum(
    input logic [ACC-1:0] x,
    input logic [ACC-1:0] y,
    input logic [ACC-1:0] z
  );
    return x ^ y ^ z;
  endfunction

  function automatic logic [ACC-1:0] csa_carry(
    input logic [ACC-1:0] x,
    input logic [ACC-1:0] y,
    input logic [ACC-1:0] z
  );
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Reduce 13 rows to 4 with three carry-save levels
  function automatic partial_t compress_rows(input rows_t rows);
    logic [8:0][ACC-1:0] level1;
    logic [5:0][ACC-1:0] level2;
    partial_t level3;

    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(rows[3*g], rows[3*g+1], rows[3*g+2]);
      level1[2*g+1] = csa_carry(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    return level3;
  endfunction

  // Reduce four rows to two and keep their upper 14 bits, with the carry out
  // of the 7 bits that rounding drops
  function automatic logic [28:0] split_rows(input partial_t rows);
    logic [ACC-1:0] sum1;
    logic [ACC-1:0] carry1;
    logic [ACC-1:0] sum2;
    logic [ACC-1:0] carry2;
    logic           dropped_carry;

    sum1 = csa_sum(rows[0], rows[1], rows[2]);
    carry1 = csa_carry(rows[0], rows[1], rows[2]);
    sum2 = csa_sum(sum1, carry1, rows[3]);
    carry2 = csa_carry(sum1, carry1, rows[3]);
    dropped_carry = 1'(({1'b0, sum2[6:0]} + {1'b0, carry2[6:0]}) >> 7);
    return {dropped_carry, sum2[ACC-1:7], carry2[ACC-1:7]};
  endfunction

  // Form the rows and reduce them to four
  partial_t partial_i;
  partial_t partial_q;

  always_ff @(posedge clk) begin
    partial_i <= compress_rows(interpolation_rows(window[0][11:0], window[1][11:0], window[2][11:0],
                                                  window[3][11:0], fraction));
    partial_q <= compress_rows(interpolation_rows(window[0][23:12], window[1][23:12], window[2][23:12],
                                                  window[3][23:12], fraction));
  end

  // Reduce to two rows, then add their upper bits with the carry from below.
  // The 7 bits dropped are the rounding by 2^7 (2^10 of the full-scale table).
  logic [28:0] split_i;
  logic [28:0] split_q;
  logic [13:0] shifted_i;
  logic [13:0] shifted_q;
  logic [11:0] result_i;
  logic [11:0] result_q;

  always_ff @(posedge clk) begin
    split_i <= split_rows(partial_i);
    split_q <= split_rows(partial_q);
  end

  assign shifted_i = split_i[27:14] + split_i[13:0] + 14'(split_i[28]);
  assign shifted_q = split_q[27:14] + split_q[13:0] + 14'(split_q[28]);

  // Saturate to 12 bits
  assign result_i = ($signed(shifted_i) > 14'sd2047) ? 12'h7FF
      : ($signed(shifted_i) < -14'sd2048) ? 12'h800 : shifted_i[11:0];
  assign result_q = ($signed(shifted_q) > 14'sd2047) ? 12'h7FF
      : ($signed(shifted_q) < -14'sd2048) ? 12'h800 : shifted_q[11:0];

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

    logic [23:0] held_result;

    always_ff @(posedge staging_clk) begin
      held_result <= {result_q, result_i};
    end

    assign staging[p] = held_result;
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

  // Keep the regressors of a frame's first sample for the lane bus
  logic first_u_clk;

  ric_clock_gate u_first_u_gate (
    .clk         (clk),
    .enable      (eng_load && engine_ahead),
    .test_enable (scan_en),
    .gated_clk   (first_u_clk)
  );

  always_ff @(posedge first_u_clk) begin
    for (int p = 0; p < P; p++) begin
      first_u[24*p +: 24] <= staging[p];
    end
  end

endmodule
