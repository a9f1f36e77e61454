// Lane partition testbench
`timescale 1ns / 1ps

module ric_lane_tb;
  import ric_pkg::*;

  localparam int P = NUM_PATHS;
  localparam int MAX_SLOTS = 2048;
  localparam int FIRST_SLOT = 16;

  // output expectation modes
  localparam int OUT_NONE = 0;
  localparam int OUT_EXACT = 1;
  localparam int OUT_ZERO = 2;
  localparam int FEED_ANY = 0;
  localparam int FEED_VALUE = 2;
  localparam int READ_NONE = 0;
  localparam int READ_VALUE = 1;

  // clocks and edge counters
  logic clk_core = 1'b0;
  logic clk_rif = 1'b0;
  int core_edge = -1;
  int rif_edge = -1;
  int rif_shift = 0;
  real period_ns = 1.01725;

  // clk_rif moves and the core edge of every clk_rif edge
  int rif_move = 0;
  int rif_shift_next = 0;
  int rif_shift_edge = -1;
  int rif_fall_edge = -1;
  int move_sample = -1;
  int move_length = 8;
  int rif_core [MAX_SLOTS + 64];

  // lane ports
  logic rst_core_n = 1'b0;
  logic rst_rif_n = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [31:0] ant_in_iq = '0;
  logic ant_in_valid = 1'b0;
  logic [31:0] ant_out_iq;
  logic ant_out_valid;
  logic bc_slot = 1'b0;
  logic bc_obs = 1'b0;
  logic [2:0] bc_kind = '0;
  logic bc_sel = 1'b0;
  logic [4:0] bc_addr = '0;
  logic [63:0] bc_word = '0;
  logic ret_feed_valid;
  logic [31:0] ret_feed_iq;
  logic ret_valid;
  logic [31:0] ret_word;

  ric_lane dut (
    .clk_core       (clk_core),
    .clk_rif        (clk_rif),
    .rst_core_n     (rst_core_n),
    .rst_rif_n      (rst_rif_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ant_in_iq      (ant_in_iq),
    .ant_in_valid   (ant_in_valid),
    .ant_out_iq     (ant_out_iq),
    .ant_out_valid  (ant_out_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid),
    .ret_feed_iq    (ret_feed_iq),
    .ret_valid      (ret_valid),
    .ret_word       (ret_word)
  );

  // vectors
  logic [479:0] stim [MAX_SLOTS];
  logic [191:0] expect_mem [MAX_SLOTS];
  logic [31:0] info [1];
  int slot_count = 0;
  string test_name = "datapath";

  // bookkeeping
  int errors = 0;
  int max_reports = 16;
  int out_checks = 0;
  int feed_checks = 0;
  int read_checks = 0;
  bit checking = 1'b0;
  bit done = 1'b0;
  logic [32:0] driven [MAX_SLOTS + 64];
  logic [32:0] captured [MAX_SLOTS + 64];

  // core reset release, and the stimulus of the power-up run
  int core_release = 40;
  bit own_samples = 1'b0;
  bit own_regressors = 1'b0;
  bit own_command_valid = 1'b0;
  logic [2:0] own_command_kind;
  logic [4:0] own_command_addr;
  logic [63:0] own_command_word;

  // stimulus of the move run, indexed by the sample that it serves
  localparam int MOVE_SETUP_SLOT = 10;
  localparam int MOVE_WORDS_FIRST = 24;
  localparam int MOVE_FIRST_OBS = 32;
  localparam int MOVE_FIRST = 64;
  localparam int MOVE_SPACING = 64;
  localparam int MOVE_COUNT = 28;
  localparam logic [31:0] MOVE_LANE_CTRL = 32'h0000_0402;

  typedef struct {
    logic [2:0]  kind;
    logic [4:0]  addr;
    logic [63:0] word;
  } bus_command;

  typedef struct {
    int          answer_edge;
    int          slot;
    logic [4:0]  addr;
    logic [31:0] value;
  } lane_read;

  typedef struct {
    int          edge_number;
    logic [31:0] value;
    bit          used;
  } feed_sample;

  bit move_bus = 1'b0;
  bit move_samples = 1'b0;
  bit move_words [MAX_SLOTS + 64];
  bit move_observed [MAX_SLOTS + 64];
  logic [NUM_PATHS-1:0][23:0] move_regressor [MAX_SLOTS + 64];
  logic [NUM_PATHS-1:0][31:0] move_gain [MAX_SLOTS + 64];
  logic [NUM_PATHS-1:0][35:0] setup_taps;
  bus_command move_commands [$];
  lane_read reads_pending [$];
  lane_read reads_answered [$];
  feed_sample feed_samples [$];
  int move_at [MOVE_COUNT];
  int move_by [MOVE_COUNT];

  // Report a mismatch, the first few in full
  task automatic fail(input string what);
    errors++;
    if (errors <= max_reports) begin
      $display("MISMATCH %s (core edge %0d)", what, core_edge);
    end
  endtask

  function automatic logic [479:0] stim_of(input int slot);
    int index;
    index = slot - FIRST_SLOT;
    if (index < 0 || index >= slot_count) begin
      return '0;
    end
    return stim[index];
  endfunction

  function automatic logic [191:0] expect_of(input int slot);
    return expect_mem[slot - FIRST_SLOT];
  endfunction

  function automatic bit in_vectors(input int slot);
    return slot >= FIRST_SLOT && slot < FIRST_SLOT + slot_count;
  endfunction

  // Generate clk_core and clk_rif at 1:8 from one process, clk_rif rising
  // rif_shift core edges after every eighth core edge. A pending move makes
  // the slot that starts at the next clk_rif edge 8 + rif_move core cycles
  // long. An earlier edge shifts the count at once and a later one after the
  // slot's fall. A slot of four core cycles or fewer falls in its first half,
  // so that the next edge still rises from low.
  initial begin
    int rif_phase;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      rif_phase = (core_edge - rif_shift) % 8;
      if (rif_phase == 0) begin
        rif_edge = rif_edge + 1;
        if (rif_edge < MAX_SLOTS + 64) begin
          rif_core[rif_edge] = core_edge;
        end

        // take a pending move, which sets the length of the slot that starts here
        if (rif_move != 0) begin
          move_sample = rif_edge;
          move_length = 8 + rif_move;
          rif_shift_next = rif_shift + rif_move;
          rif_shift_edge = rif_move > 0 ? core_edge + 7 : core_edge;
          if (move_length <= 4) begin
            rif_fall_edge = core_edge + (move_length - 1) / 2;
          end
          rif_move = 0;
        end
      end
      if (core_edge == rif_shift_edge) begin
        rif_shift = rif_shift_next;
      end

      if (rif_phase == 0) begin
        {clk_rif, clk_core} = 2'b11;
      end else if (rif_phase == 4) begin
        {clk_rif, clk_core} = 2'b01;
      end else begin
        clk_core = 1'b1;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
      if (core_edge == rif_fall_edge) begin
        clk_rif = 1'b0;
      end
    end
  end

  // Load vectors and pick the run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reports=%d", max_reports));

    // The control run leaves rst_rif_n released from power-up, so that the core reset acts alone
    // and the slot timing must come from clk_rif itself
    if (test_name == "control") begin
      rst_rif_n = 1'b1;
    end

    // The power-up run releases rst_core_n 400 core cycles after rst_rif_n and needs no vectors
    if (test_name == "powerup") begin
      core_release = 440;
      own_samples = 1'b1;
      $display("lane run powerup: %0d paths, clk_core period %0.5f ns", P, period_ns);
    end else if (test_name == "move") begin
      move_samples = 1'b1;
      $display("lane run move: %0d paths, clk_core period %0.5f ns", P, period_ns);
    end else begin
      load_vectors();
    end
  end

  // Load the vectors of the run
  task automatic load_vectors();
    $readmemh("tests/cases/vectors_info.hex", info);
    if (info[0] != 32'(P)) begin
      $display("BENCH FAIL vectors were generated for %0d paths, the design has %0d", info[0], P);
      $finish;
    end
    // Clear the memories first, so that a random start leaves no slot marked beyond the file
    for (int i = 0; i < MAX_SLOTS; i++) begin
      stim[i] = '0;
      expect_mem[i] = '0;
    end
    $readmemh({"tests/cases/lane_", test_name, "_stim.hex"}, stim);
    $readmemh({"tests/cases/lane_", test_name, "_expect.hex"}, expect_mem);
    while (slot_count < MAX_SLOTS && stim[slot_count][37] === 1'b1) begin
      slot_count++;
    end
    if (slot_count == 0) begin
      $display("BENCH FAIL no vectors for run %s", test_name);
      $finish;
    end
    $display("lane run %s: %0d slots, %0d paths, clk_core period %0.5f ns", test_name, slot_count, P,
             period_ns);
  endtask

  // Stop a hung run
  initial begin
    #(period_ns * 8.0 * (MAX_SLOTS + 200));
    $display("BENCH FAIL watchdog expired at core edge %0d", core_edge);
    $finish;
  end

  // Drive the core reset and the lane bus one cycle ahead of the lane's pin registers
  always @(posedge clk_core) begin
    int slot;
    int cycle;
    logic [479:0] vector;
    logic [47:0] command;
    int edge_slot;
    int edge_cycle;
    bit shortened;
    bus_command next_command;
    slot = (core_edge - 1 - rif_shift) >>> 3;
    cycle = (core_edge - 1 - rif_shift) & 7;
    vector = stim_of(slot);

    // core reset requested by the slot
    if (core_edge == core_release) begin
      rst_core_n <= 1'b1;
    end
    if (cycle == 0 && vector[36]) begin
      rst_core_n <= 1'b0;
      core_release = core_edge + 32;
    end

    // ignored fields carry noise
    bc_slot <= cycle == 0;
    bc_obs <= cycle == 0 ? vector[34] : 1'($urandom);
    bc_kind <= BC_IDLE;
    bc_sel <= 1'($urandom);
    bc_addr <= 5'($urandom);
    bc_word <= {$urandom, $urandom};

    // regressor words, with gains in an observation slot
    if (cycle < P && vector[33]) begin
      bc_kind <= BC_REGRESSOR;
      bc_addr <= 5'(cycle);
      bc_word <= {8'h00, vector[34] ? vector[160 + 32 * cycle +: 32] : 32'h0, vector[40 + 24 * cycle +: 24]};
    end

    // commands in slot cycles 5 to 7
    if (cycle >= 5) begin
      command = vector[320 + 48 * (cycle - 5) +: 48];
      if (command[45]) begin
        bc_kind <= command[44:42];
        bc_sel <= command[41];
        bc_addr <= command[40:36];
        bc_word <= {28'h0, command[35:0]};
        if (command[44:42] == BC_FRAME) begin
          bc_sel <= 1'($urandom);
          bc_word <= {$urandom, $urandom};
        end
      end
    end

    // regressor words and one command a slot from the power-up run
    if (own_regressors && cycle < P) begin
      bc_kind <= BC_REGRESSOR;
      bc_addr <= 5'(cycle);
      bc_word <= {40'h0, 12'($urandom_range(0, 3000) - 1500), 12'($urandom_range(0, 3000) - 1500)};
    end
    if (own_command_valid && cycle == 7) begin
      bc_kind <= own_command_kind;
      bc_sel <= 1'b1;
      bc_addr <= own_command_addr;
      bc_word <= own_command_word;
      own_command_valid = 1'b0;
    end

    // The move run's bus restarts its slot at every clk_rif edge, moved or
    // not, as the top's does. A shortened slot carries no regressor words or
    // commands, so the next sample gets a zero replica rather than part of one.
    if (move_bus) begin
      edge_slot = rif_core[rif_edge] == core_edge ? rif_edge - 1 : rif_edge;
      edge_cycle = core_edge - 1 - rif_core[edge_slot];
      shortened = edge_slot == move_sample && move_length < 8;
      if (edge_cycle == 0) begin
        plan_slot(edge_slot, shortened);
      end
      bc_slot <= edge_cycle == 0;
      bc_obs <= edge_cycle == 0 ? move_observed[edge_slot + 1] : 1'($urandom);

      // regressor words for the next sample, with gains in an observation slot
      if (!shortened && edge_cycle < P && move_words[edge_slot + 1]) begin
        bc_kind <= BC_REGRESSOR;
        bc_addr <= 5'(edge_cycle);
        bc_word <= {8'h00, move_gain[edge_slot + 1][edge_cycle], move_regressor[edge_slot + 1][edge_cycle]};
      end

      // one command a cycle after the words, a frame action only in slot cycle 7
      if (!shortened && edge_cycle >= P && edge_cycle < 8 && move_commands.size() > 0) begin
        if (move_commands[0].kind != BC_FRAME || edge_cycle == 7) begin
          next_command = move_commands.pop_front();
          bc_kind <= next_command.kind;
          bc_sel <= 1'b1;
          bc_addr <= next_command.addr;
          bc_word <= next_command.word;
          if (next_command.kind == BC_REG_READ) begin
            reads_pending.push_back('{core_edge + 4, edge_slot, next_command.addr, 32'h0});
          end
        end
      end
    end
  end

  // Drive samples and the rif reset for the next rif edge
  int rif_release = 4;
  int step_first = 0;
  always @(posedge clk_rif) begin
    logic [479:0] vector;
    int slot;
    slot = rif_edge + 1;
    vector = stim_of(slot);
    if (step_first > 0 || own_samples) begin
      vector[32:0] = {1'b1, $urandom};
    end
    if (move_samples) begin
      vector[32:0] = {1'b1, 16'($urandom_range(0, 24000) - 12000), 16'($urandom_range(0, 24000) - 12000)};
    end
    ant_in_iq <= vector[31:0];
    ant_in_valid <= vector[32];
    if (slot < MAX_SLOTS + 64) begin
      driven[slot] = {vector[32], vector[32] ? vector[31:0] : 32'h0};
    end
    if (rif_edge + 1 == rif_release) begin
      rst_rif_n <= 1'b1;
    end
    if (vector[35]) begin
      rst_rif_n <= 1'b0;
      rif_release = slot + 4;
    end
  end

  // Check the residual that a downstream register captures three rif edges after the input
  always @(posedge clk_rif) begin
    int sample;
    logic [191:0] expected;
    int mode;
    sample = rif_edge - 3;
    if (sample >= 0 && sample < MAX_SLOTS + 64) begin
      captured[sample] = {ant_out_valid, ant_out_iq};
    end
    if (rif_edge > 8 && $isunknown({ant_out_valid, ant_out_iq})) begin
      fail($sformatf("unknown residual output for sample %0d", sample));
    end else if (in_vectors(sample)) begin
      expected = expect_of(sample);
      mode = int'(expected[34:33]);
      out_checks++;
      if (mode == OUT_EXACT && {ant_out_valid, ant_out_iq} != expected[32:0]) begin
        fail($sformatf("residual of sample %0d: got valid %0b I %0d Q %0d, expected valid %0b I %0d Q %0d",
                       sample - FIRST_SLOT, ant_out_valid, $signed(ant_out_iq[15:0]),
                       $signed(ant_out_iq[31:16]), expected[32], $signed(expected[15:0]),
                       $signed(expected[31:16])));
      end else if (mode == OUT_ZERO && {ant_out_valid, ant_out_iq} != 33'h0) begin
        fail($sformatf("residual of sample %0d in rif reset: got valid %0b %08h, expected zero and invalid",
                       sample - FIRST_SLOT, ant_out_valid, ant_out_iq));
      end
    end else if (sample >= 12 && checking && step_first == 0 && {ant_out_valid, ant_out_iq} != 33'h0) begin
      fail($sformatf("residual of idle sample %0d: valid %0b %08h", sample, ant_out_valid, ant_out_iq));
    end
  end

  // Check the feed and the readback of each core cycle
  always @(posedge clk_core) begin
    int cycle;
    int slot;
    int offset;
    int index;
    logic [191:0] expected;
    logic [39:0] read;
    bit want;
    cycle = core_edge - 1;

    if (core_edge > 48 && $isunknown({ret_feed_valid, ret_feed_iq, ret_valid, ret_word})) begin
      fail("unknown lane return outputs");
    end

    // feed leaves 24 core cycles after its observation sample entered at slot cycle 0
    slot = (cycle - 26) >>> 3;
    offset = (cycle - 26) & 7;
    if (in_vectors(slot)) begin
      expected = expect_of(slot);
      if (int'(expected[36:35]) != FEED_ANY) begin
        want = int'(expected[36:35]) == FEED_VALUE && offset == 0;
        if (ret_feed_valid != want) begin
          fail($sformatf("ret_feed_valid %0b in cycle %0d after sample %0d entered, expected %0b",
                         ret_feed_valid, offset + 24, slot - FIRST_SLOT, want));
        end else if (want) begin
          feed_checks++;
          if (ret_feed_iq != expected[71:40]) begin
            fail($sformatf("feed at sample %0d: got I %0d Q %0d, expected I %0d Q %0d", slot - FIRST_SLOT,
                           $signed(ret_feed_iq[15:0]), $signed(ret_feed_iq[31:16]),
                           $signed(expected[55:40]), $signed(expected[71:56])));
          end
        end
      end
    end else if (checking && ret_feed_valid) begin
      fail("ret_feed_valid outside the vectors");
    end

    // a read in slot cycle 5 + i answers two cycles after it leaves the pin register
    slot = (cycle - 9) >>> 3;
    index = (cycle - 9) & 7;
    want = 1'b0;
    read = '0;
    if (in_vectors(slot) && index < 3) begin
      expected = expect_of(slot);
      read = expected[72 + 40 * index +: 40];
      want = read[33:32] != 2'(READ_NONE);
    end
    if (checking || want) begin
      if (ret_valid != want) begin
        fail($sformatf("ret_valid %0b for slot %0d command %0d, expected %0b", ret_valid, slot - FIRST_SLOT,
                       index, want));
      end else if (want && read[33:32] == 2'(READ_VALUE)) begin
        read_checks++;
        if (ret_word != read[31:0]) begin
          fail($sformatf("read in slot %0d command %0d: got %08h, expected %08h", slot - FIRST_SLOT, index,
                         ret_word, read[31:0]));
        end
      end
    end
  end

  // Measure the port latency on the pass-through samples at the start of the data path run
  task automatic measure_latency();
    int latency;
    bit match;
    latency = 0;
    for (int delay = 1; delay <= 6 && latency == 0; delay++) begin
      match = 1'b1;
      for (int sample = FIRST_SLOT + 4; sample < FIRST_SLOT + 90; sample++) begin
        if (captured[sample + delay - 3] != driven[sample]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        latency = delay;
      end
    end
    if (latency == 0) begin
      fail("no pass-through latency from 1 to 6 rif cycles matches the input samples");
    end else begin
      $display("pass-through samples reappear %0d rif cycles after capture", latency);
      $display("FIGURE port_latency_rif_cycles %0d", latency);
      if (latency != 3) begin
        fail($sformatf("port latency is %0d rif cycles, the specification gives 3", latency));
      end
    end
  endtask

  // Move clk_rif by three core cycles after the vectors, with rst_rif_n high. A
  // sample captured at a clk_rif edge starts slot cycle 0 two core edges
  // later, so the lane must take its slot timing from the new edges. A step
  // of 1 or of 4 to 7 core cycles leaves a lane that kept the old slot timing
  // with the same port latency, so the step is 3. A core reset first clears
  // the taps, so that every residual equals its sample.
  localparam int PHASE_STEP = 3;
  localparam int STEP_SAMPLES = 32;
  int step_checks = 0;

  task automatic phase_step();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (32) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (8) @(posedge clk_rif);
    step_first = rif_edge + 8;
    rif_shift = PHASE_STEP;
    $display("moved clk_rif by %0d core cycles at rif edge %0d", PHASE_STEP, rif_edge);

    // every residual after the step is its own sample, three rif cycles later
    wait (rif_edge == step_first + STEP_SAMPLES + 4);
    for (int sample = step_first; sample < step_first + STEP_SAMPLES; sample++) begin
      step_checks++;
      if (captured[sample] != driven[sample]) begin
        fail($sformatf("residual of sample %0d after the phase step: got valid %0b %08h, expected valid %0b %08h",
                       sample - step_first, captured[sample][32], captured[sample][31:0], driven[sample][32],
                       driven[sample][31:0]));
      end
    end
  endtask

  // Check that every residual from sample first to last - 1 is its input, or an invalid zero where
  // idle is set
  task automatic expect_inputs(input int first, input int last, input bit idle, input string what);
    for (int sample = first; sample < last; sample++) begin
      powerup_checks++;
      if (captured[sample] != driven[sample] && !(idle && captured[sample] == 33'h0)) begin
        fail($sformatf("%s: residual of sample %0d is valid %0b I %0d Q %0d, expected its input I %0d Q %0d%s", what,
                       sample, captured[sample][32], $signed(captured[sample][15:0]), $signed(captured[sample][31:16]),
                       $signed(driven[sample][15:0]), $signed(driven[sample][31:16]), idle ? " or an invalid zero" : ""));
      end
    end
  endtask

  // Send one command in slot cycle 7 of the next slot
  task automatic send_command(input logic [2:0] kind, input logic [4:0] addr, input logic [63:0] word);
    own_command_kind = kind;
    own_command_addr = addr;
    own_command_word = word;
    own_command_valid = 1'b1;
    wait (!own_command_valid);
  endtask

  // Power-up from the simulator's start state, rst_rif_n released first and rst_core_n 400 core
  // cycles later with the bus idle, then a core reset alone while the replica is not zero
  int powerup_checks = 0;

  task automatic run_powerup();
    int release_slot;
    int reset_slot;
    wait (core_edge >= core_release + 8);
    release_slot = (core_release - rif_shift) / 8;
    $display("rst_rif_n released at rif edge 4, rst_core_n at core edge %0d (slot %0d)", core_release, release_slot);
    wait (rif_edge >= release_slot + 48);
    expect_inputs(8, release_slot + 4, 1'b1, "power-up core reset");
    expect_inputs(release_slot + 4, release_slot + 44, 1'b0, "after the power-up core reset");

    // Active taps loaded through the shadow copy and random regressor words each slot, then a core
    // reset alone, asserted in each cycle of the slot. The words go on until the reset ends, as the
    // lane must ignore them, and the bus is idle after it.
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int p = 0; p < P; p++) begin
        send_command(BC_TAP_WRITE, 5'(p), {28'h0, 18'($urandom_range(0, 120000) - 60000),
                                           18'($urandom_range(0, 120000) - 60000)});
      end
      send_command(BC_FRAME, 5'(FRAME_LOAD), 64'h0);
      own_regressors = 1'b1;
      wait (rif_edge >= release_slot + 60);
      wait (((core_edge - 1 - rif_shift) & 7) == cycle);
      reset_slot = rif_edge;
      rst_core_n <= 1'b0;
      core_release = core_edge + 32;
      wait (core_edge >= core_release);
      own_regressors = 1'b0;
      wait (core_edge >= core_release + 8);
      release_slot = (core_release - rif_shift) / 8;
      wait (rif_edge >= release_slot + 48);
      expect_inputs(reset_slot + 2, release_slot + 4, 1'b1,
                    $sformatf("core reset in mid-traffic in slot cycle %0d", cycle));
      expect_inputs(release_slot + 4, release_slot + 44, 1'b0, "after the core reset in mid-traffic");
    end
    $display("checked %0d residuals around the power-up core reset and eight in mid-traffic", powerup_checks);
  endtask

  // Plan the words that a slot carries for the next sample, and queue the
  // commands of the move run
  function automatic void plan_slot(input int slot, input bit shortened);
    int served;
    served = slot + 1;
    move_observed[served] = served >= MOVE_FIRST_OBS && (served - MOVE_FIRST_OBS) % 8 == 0;
    move_words[served] = served >= MOVE_WORDS_FIRST && !shortened;
    for (int p = 0; p < P; p++) begin
      move_regressor[served][p] = {12'($urandom_range(0, 2000) - 1000), 12'($urandom_range(0, 2000) - 1000)};
      move_gain[served][p] = '0;
      if (move_observed[served] && move_words[served]) begin
        move_gain[served][p] = {16'($urandom_range(0, 300) - 150), 16'($urandom_range(0, 300) - 150)};
      end
    end

    // load non-zero taps through the shadow copy
    if (slot == MOVE_SETUP_SLOT) begin
      for (int p = 0; p < P; p++) begin
        setup_taps[p] = {18'($urandom_range(0, 60000) - 30000), 18'($urandom_range(0, 60000) - 30000)};
        move_commands.push_back('{BC_TAP_WRITE, 5'(p), {28'h0, setup_taps[p]}});
      end
      move_commands.push_back('{BC_FRAME, 5'(FRAME_LOAD), 64'h0});
    end

    // start the monitor windows of 16 slots with the first observation sample
    if (slot == MOVE_FIRST_OBS - 1) begin
      move_commands.push_back('{BC_REG_WRITE, LANE_CTRL, {32'h0, MOVE_LANE_CTRL}});
    end

    // read the monitor and every tap two slots after each observation sample
    if (slot >= MOVE_FIRST_OBS + 2 && (slot - MOVE_FIRST_OBS) % 8 == 2) begin
      move_commands.push_back('{BC_REG_READ, LANE_MON_COUNT, 64'h0});
      move_commands.push_back('{BC_REG_READ, LANE_MON_INPUT, 64'h0});
      move_commands.push_back('{BC_REG_READ, LANE_MON_RESID, 64'h0});
      for (int p = 0; p < P; p++) begin
        move_commands.push_back('{BC_REG_READ, LANE_TAP_BASE + 5'(2 * p), 64'h0});
        move_commands.push_back('{BC_REG_READ, LANE_TAP_BASE + 5'(2 * p + 1), 64'h0});
      end
    end
  endfunction

  // Collect the move run's register answers and decimated samples
  always @(posedge clk_core) begin
    lane_read answer;
    if (move_bus) begin
      if (reads_pending.size() > 0 && reads_pending[0].answer_edge == core_edge) begin
        answer = reads_pending.pop_front();
        if (ret_valid) begin
          answer.value = ret_word;
          reads_answered.push_back(answer);
        end else begin
          fail($sformatf("no answer to the read of lane register %0d in slot %0d", answer.addr, answer.slot));
        end
      end else if (ret_valid) begin
        fail("ret_valid without a register read");
      end
      if (ret_feed_valid) begin
        feed_samples.push_back('{core_edge, ret_feed_iq, 1'b0});
      end
    end
  end

  // Reference arithmetic of the specification
  function automatic longint rounded(input longint value, input int bits);
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint saturated(input longint value, input int bits);
    longint limit;
    limit = (longint'(1) <<< (bits - 1)) - 1;
    if (value > limit) begin
      return limit;
    end
    if (value < -limit - 1) begin
      return -limit - 1;
    end
    return value;
  endfunction

  function automatic longint real_part(input logic [31:0] value);
    return longint'($signed(value[15:0]));
  endfunction

  function automatic longint imaginary_part(input logic [31:0] value);
    return longint'($signed(value[31:16]));
  endfunction

  function automatic logic [31:0] residual_of(input int sample, input int served,
                                              input logic [NUM_PATHS-1:0][35:0] taps);
    longint sum_i;
    longint sum_q;
    longint tap_i;
    longint tap_q;
    longint word_i;
    longint word_q;
    logic [31:0] y;
    y = driven[sample][31:0];
    sum_i = 0;
    sum_q = 0;
    if (move_words[served]) begin
      for (int p = 0; p < P; p++) begin
        tap_i = longint'($signed(taps[p][17:0]));
        tap_q = longint'($signed(taps[p][35:18]));
        word_i = longint'($signed(move_regressor[served][p][11:0]));
        word_q = longint'($signed(move_regressor[served][p][23:12]));
        sum_i += tap_i * word_i - tap_q * word_q;
        sum_q += tap_i * word_q + tap_q * word_i;
      end
    end
    return {16'(saturated(imaginary_part(y) - rounded(sum_q, 12), 16)),
            16'(saturated(real_part(y) - rounded(sum_i, 12), 16))};
  endfunction

  function automatic logic [35:0] updated_tap(input logic [35:0] tap, input logic [31:0] gain,
                                              input logic [31:0] residual);
    longint step_i;
    longint step_q;
    step_i = real_part(gain) * real_part(residual) - imaginary_part(gain) * imaginary_part(residual);
    step_q = real_part(gain) * imaginary_part(residual) + imaginary_part(gain) * real_part(residual);
    return {18'(saturated(longint'($signed(tap[35:18])) + rounded(step_q, 11), 18)),
            18'(saturated(longint'($signed(tap[17:0])) + rounded(step_i, 11), 18))};
  endfunction

  function automatic longint power_of(input logic [31:0] value);
    return real_part(value) * real_part(value) + imaginary_part(value) * imaginary_part(value);
  endfunction

  localparam int FEED_TAPS [32] = '{-39, -59, -91, -130, -162, -159, -90, 79, 370, 787, 1313, 1906, 2506, 3042,
                                    3446, 3665, 3665, 3446, 3042, 2506, 1906, 1313, 787, 370, 79, -90, -159, -162,
                                    -130, -91, -59, -39};

  function automatic logic [31:0] feed_of(input int sample, input int replaced, input logic [31:0] replacement);
    longint sum_i;
    longint sum_q;
    logic [31:0] s;
    sum_i = 0;
    sum_q = 0;
    for (int t = 0; t < 32; t++) begin
      s = sample - t == replaced ? replacement : driven[sample - t][31:0];
      sum_i += longint'(FEED_TAPS[t]) * real_part(s);
      sum_q += longint'(FEED_TAPS[t]) * imaginary_part(s);
    end
    return {16'(saturated(rounded(sum_q, 15), 16)), 16'(saturated(rounded(sum_i, 15), 16))};
  endfunction

  // Name a move with its sign
  function automatic string move_name(input int move);
    return move_by[move] > 0 ? $sformatf("+%0d", move_by[move]) : $sformatf("%0d", move_by[move]);
  endfunction

  // Return the move whose slot starts with this sample, or -1
  function automatic int move_index(input int sample);
    for (int i = 0; i < MOVE_COUNT; i++) begin
      if (move_at[i] == sample) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Model of the move run, advanced sample by sample after the lane has
  // answered. An observation sample at a move, or right after one, may keep
  // each tap or update it once with a residual that the sample may leave
  // with. The first tap reads after it tell which, and the model goes on
  // from them.
  logic [NUM_PATHS-1:0][35:0] model_taps;
  logic [NUM_PATHS-1:0][35:0] taps_before_move;
  logic [NUM_PATHS-1:0][35:0] mixed_taps;
  logic [NUM_PATHS-1:0][35:0] update_choices [$];
  logic [31:0] model_residual [MAX_SLOTS + 64];
  bit update_pending = 1'b0;
  int update_sample = -1;
  int mixed_sample = -1;
  int model_next = MOVE_WORDS_FIRST;
  int feed_reported = 0;
  int move_out_checks = 0;
  int move_tap_checks = 0;
  int move_monitor_checks = 0;
  int move_feed_checks = 0;

  // Take each tap after an update near a move from its first read, which
  // must show the tap kept or updated once
  task automatic resolve_taps(input int sample, input int move);
    logic [35:0] read_tap;
    bit seen_i;
    bit seen_q;
    bit matched;
    string place;
    place = sample == move_at[move] ? "at" : "after";
    for (int p = 0; p < P; p++) begin
      seen_i = 1'b0;
      seen_q = 1'b0;
      read_tap = '0;
      foreach (reads_answered[r]) begin
        if (reads_answered[r].slot <= sample + 1) begin
          continue;
        end
        if (!seen_i && reads_answered[r].addr == LANE_TAP_BASE + 5'(2 * p)) begin
          read_tap[17:0] = reads_answered[r].value[17:0];
          seen_i = 1'b1;
        end
        if (!seen_q && reads_answered[r].addr == LANE_TAP_BASE + 5'(2 * p + 1)) begin
          read_tap[35:18] = reads_answered[r].value[17:0];
          seen_q = 1'b1;
        end
      end
      move_tap_checks++;
      matched = 1'b0;
      foreach (update_choices[c]) begin
        matched = matched || read_tap == update_choices[c][p];
      end
      if (!seen_i || !seen_q) begin
        fail($sformatf("no tap read of path %0d after the move at sample %0d", p, move_at[move]));
      end else if (matched && read_tap != model_taps[p]) begin
        $display("- move %s: tap %0d updated once by the sample %s the move", move_name(move), p, place);
      end else if (read_tap == model_taps[p]) begin
        $display("- move %s: tap %0d kept by the sample %s the move", move_name(move), p, place);
      end else begin
        fail($sformatf({"tap %0d after the move by %s, updated by sample %0d: I %0d Q %0d, expected kept ",
                        "(I %0d Q %0d) or updated once (I %0d Q %0d)"}, p, move_name(move), sample,
                       $signed(read_tap[17:0]), $signed(read_tap[35:18]),
                       $signed(model_taps[p][17:0]), $signed(model_taps[p][35:18]),
                       $signed(update_choices[0][p][17:0]), $signed(update_choices[0][p][35:18])));
      end
      update_choices[0][p] = read_tap;
    end
  endtask

  // Check the monitor, tap and feed results that belong to this sample
  task automatic check_results(input int sample);
    int windows;
    int last_window;
    int move;
    longint input_sum;
    longint resid_sum;
    bit resid_known;
    logic [31:0] expected;
    logic [35:0] tap;
    bit accepted;
    int low;
    int high;
    int found;
    logic [31:0] candidates [4];
    string note;

    // Monitor windows have 16 slots from the first observation sample. The
    // residual sum is not known where a sample near a move had a choice.
    windows = sample - MOVE_FIRST_OBS >= 17 ? (sample - MOVE_FIRST_OBS - 17) / 16 + 1 : 0;
    last_window = MOVE_FIRST_OBS + 16 * (windows - 1);
    input_sum = 0;
    resid_sum = 0;
    resid_known = 1'b1;
    move = -1;
    for (int n = last_window; windows > 0 && n < last_window + 16; n++) begin
      input_sum += power_of(driven[n][31:0]);
      resid_sum += power_of(model_residual[n]);
      if (move_index(n) >= 0) begin
        move = n;
        input_sum -= power_of(driven[n][31:0]);
      end
      if (move_index(n) >= 0 || move_index(n - 1) >= 0 || move_index(n - 2) >= 0) begin
        resid_known = 1'b0;
      end
    end

    foreach (reads_answered[r]) begin
      if (reads_answered[r].slot != sample) begin
        continue;
      end
      case (reads_answered[r].addr)
        LANE_MON_COUNT: begin
          move_monitor_checks++;
          if (reads_answered[r].value != 32'(windows)) begin
            fail($sformatf("MON_COUNT read in slot %0d is %0d, expected %0d windows", sample,
                           reads_answered[r].value, windows));
          end
        end
        LANE_MON_INPUT: begin
          move_monitor_checks++;
          accepted = reads_answered[r].value == 32'(input_sum >> 4);
          if (move >= 0) begin
            accepted = accepted
                    || reads_answered[r].value == 32'((input_sum + power_of(driven[move][31:0])) >> 4)
                    || reads_answered[r].value == 32'((input_sum + power_of(driven[move - 1][31:0])) >> 4)
                    || reads_answered[r].value == 32'((input_sum + power_of(driven[move + 1][31:0])) >> 4);
          end
          if (!accepted) begin
            note = move < 0 ? "" : " with the sample at the move counted at most once";
            fail($sformatf("MON_INPUT read in slot %0d is %0d, expected %0d%s", sample, reads_answered[r].value,
                           32'((input_sum + (move < 0 ? 0 : power_of(driven[move][31:0]))) >> 4), note));
          end
        end
        LANE_MON_RESID: begin
          if (resid_known) begin
            move_monitor_checks++;
            if (reads_answered[r].value != 32'(windows > 0 ? resid_sum >> 4 : 0)) begin
              fail($sformatf("MON_RESID read in slot %0d is %0d, expected %0d", sample, reads_answered[r].value,
                             32'(windows > 0 ? resid_sum >> 4 : 0)));
            end
          end
        end
        default: begin
          move_tap_checks++;
          tap = model_taps[(reads_answered[r].addr - LANE_TAP_BASE) / 2];
          expected = reads_answered[r].addr[0] ? 32'($signed(tap[35:18])) : 32'($signed(tap[17:0]));
          if (reads_answered[r].value != expected) begin
            fail($sformatf("lane register %0d read in slot %0d is %0d, expected %0d", reads_answered[r].addr,
                           sample, $signed(reads_answered[r].value), $signed(expected)));
          end
        end
      endcase
    end

    // One decimated sample leaves 24 core cycles after each observation
    // sample entered. At a move it may instead keep its place in the slot,
    // and its value is free, but the next ones may differ only in the sample
    // at the move.
    if (move_observed[sample]) begin
      move = move_index(sample);
      low = rif_core[sample] + 27;
      high = low;
      if (move >= 0) begin
        low = move_by[move] < 0 ? low + move_by[move] : low;
        high = move_by[move] > 0 ? high + move_by[move] : high;
      end
      found = 0;
      foreach (feed_samples[f]) begin
        if (feed_samples[f].edge_number >= low && feed_samples[f].edge_number <= high) begin
          found++;
          feed_samples[f].used = 1'b1;
          expected = feed_samples[f].value;
        end
      end
      move_feed_checks++;
      if (found != 1) begin
        fail($sformatf("%0d decimated samples for the observation sample %0d, expected one at core edge %0d%s",
                       found, sample, low, high > low ? $sformatf(" to %0d", high) : ""));
      end else if (sample >= MOVE_FIRST_OBS + 8 && move < 0) begin
        move = -1;
        for (int n = sample - 31; n <= sample; n++) begin
          if (move_index(n) >= 0) begin
            move = n;
          end
        end
        accepted = expected == feed_of(sample, -1, 32'h0);
        if (move >= 0) begin
          candidates = '{32'h0, driven[move - 1][31:0], driven[move + 1][31:0], driven[move][31:0]};
          foreach (candidates[c]) begin
            accepted = accepted || expected == feed_of(sample, move, candidates[c]);
          end
        end
        if (!accepted) begin
          candidates[0] = feed_of(sample, -1, 32'h0);
          fail($sformatf("decimated sample of observation sample %0d: I %0d Q %0d, expected I %0d Q %0d", sample,
                         $signed(expected[15:0]), $signed(expected[31:16]), $signed(candidates[0][15:0]),
                         $signed(candidates[0][31:16])));
        end
      end
    end
  endtask

  // Check every sample before `last` against the reference arithmetic
  task automatic check_move_samples(input int last);
    int move;
    int previous;
    int update_move;
    logic [31:0] expected;
    logic [31:0] residuals [$];
    logic [NUM_PATHS-1:0][35:0] choice;
    logic [32:0] output_sample;
    bit accepted;
    string note;
    for (int sample = model_next; sample < last; sample++) begin
      move = move_index(sample);
      previous = move_index(sample - 1);
      expected = residual_of(sample, sample, model_taps);
      model_residual[sample] = expected;
      output_sample = captured[sample];
      residuals = '{expected};

      // commit the update of the sample before, which this replica must not see
      if (update_pending) begin
        update_move = move_index(update_sample) >= 0 ? move_index(update_sample) : move_index(update_sample - 1);
        if (update_move >= 0) begin
          resolve_taps(update_sample, update_move);
          if (update_sample == move_at[update_move] && move_by[update_move] <= -3) begin
            taps_before_move = model_taps;
            mixed_sample = update_sample + 2;
          end
        end
        model_taps = update_choices[0];
        update_pending = 1'b0;
        if (previous >= 0) begin
          residuals.push_back(residual_of(sample, sample, model_taps));
        end
      end

      // A sample at a move, or right after one, may leave as its input, and
      // the one after may also take its replica from the taps after the
      // update. A one-cycle slot holds the next input instead of its own.
      if (move >= 0 || previous >= 0) begin
        residuals.push_back(driven[sample][31:0]);
      end
      if (move >= 0 && move_by[move] == -7) begin
        residuals.push_back(residual_of(sample + 1, sample, model_taps));
      end

      // The second sample after a shortened slot may also leave as its input,
      // since the top sends its first regressor words against the old edges
      if (move_index(sample - 2) >= 0 && move_by[move_index(sample - 2)] < 0) begin
        residuals.push_back(driven[sample][31:0]);
      end

      // A slot of five cycles or fewer can end before the update at the move
      // is written, so the sample after next may take each tap from before it.
      if (sample == mixed_sample) begin
        for (int mask = 1; mask < 2 ** P; mask++) begin
          for (int p = 0; p < P; p++) begin
            mixed_taps[p] = mask[p] ? taps_before_move[p] : model_taps[p];
          end
          residuals.push_back(residual_of(sample, sample, mixed_taps));
        end
      end

      // The residual register takes a sample in its slot cycle 0, so a
      // clk_rif edge three core cycles or less after the sample's own edge
      // takes the sample before it again.
      move_out_checks++;
      accepted = 1'b0;
      foreach (residuals[r]) begin
        accepted = accepted || output_sample == {1'b1, residuals[r]};
      end
      if (move >= 0 && move_by[move] <= -5) begin
        accepted = accepted || output_sample == captured[sample - 1] || output_sample == 33'h0;
      end
      if (!accepted) begin
        note = move >= 0 ? " at a move" : previous >= 0 ? " after a move" : "";
        fail($sformatf("residual of sample %0d%s: got valid %0b I %0d Q %0d, expected I %0d Q %0d", sample,
                       note, output_sample[32], $signed(output_sample[15:0]), $signed(output_sample[31:16]),
                       $signed(expected[15:0]), $signed(expected[31:16])));
      end

      // update the taps of an observation sample with each residual it may have
      if (move_observed[sample]) begin
        update_choices.delete();
        foreach (residuals[r]) begin
          for (int p = 0; p < P; p++) begin
            choice[p] = updated_tap(model_taps[p], move_gain[sample][p], residuals[r]);
          end
          update_choices.push_back(choice);
        end
        update_pending = 1'b1;
        update_sample = sample;
      end

      check_results(sample);
    end
    model_next = last;

    // every decimated sample belongs to an observation sample
    foreach (feed_samples[f]) begin
      if (!feed_samples[f].used && f >= feed_reported && feed_samples[f].edge_number < rif_core[last - 1] + 20) begin
        fail($sformatf("decimated sample at core edge %0d without an observation sample",
                       feed_samples[f].edge_number));
        feed_reported = f + 1;
      end
    end
  endtask

  // Move clk_rif by +1 to +7 and -1 to -7 core cycles, one move every 64
  // samples, first with the observation sample at the move and then with
  // it right after, and check each stretch once the lane has answered for it
  task automatic run_move();
    string place;
    for (int i = 0; i < MOVE_COUNT; i++) begin
      move_at[i] = MOVE_FIRST + MOVE_SPACING * i - (i < MOVE_COUNT / 2 ? 0 : 1);
      move_by[i] = i % 2 == 0 ? i % (MOVE_COUNT / 2) / 2 + 1 : -(i % (MOVE_COUNT / 2) / 2 + 1);
    end
    wait (rif_edge == 8);
    move_bus = 1'b1;

    // check the settled lane before the first move
    wait (rif_edge == MOVE_FIRST - 4);
    model_taps = setup_taps;
    check_move_samples(MOVE_FIRST - 8);
    $display("before the moves: %0d residuals, %0d tap reads, %0d monitor reads, %0d decimated samples, %0d %s",
             move_out_checks, move_tap_checks, move_monitor_checks, move_feed_checks, errors, "mismatches");

    for (int i = 0; i < MOVE_COUNT; i++) begin
      wait (rif_edge == move_at[i] - 1);
      rif_move = move_by[i];
      wait (rif_edge == move_at[i] + 1);
      if (move_sample != move_at[i] || move_length != 8 + move_by[i]) begin
        $display("BENCH FAIL the move by %0d made a slot of %0d core cycles at sample %0d, not at sample %0d",
                 move_by[i], move_length, move_sample, move_at[i]);
        $finish;
      end
      place = move_observed[move_at[i]] ? "an observation sample" : "one before an observation sample";
      $display("moved clk_rif by %s core cycles at sample %0d, %s", move_name(i), move_at[i], place);
      wait (rif_edge == move_at[i] + 60);
      check_move_samples(move_at[i] + 48);
      $display("after move %0d of %0d: %0d residuals, %0d tap reads, %0d monitor reads, %0d decimated samples, %0d %s",
               i + 1, MOVE_COUNT, move_out_checks, move_tap_checks, move_monitor_checks, move_feed_checks, errors,
               "mismatches");
    end
  endtask

  // Run the vectors, then drain
  initial begin
    #1;
    if (test_name == "powerup") begin
      run_powerup();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d mismatches", errors);
      end
      $finish;
    end
    if (test_name == "move") begin
      run_move();
      $display("checked %0d residuals, %0d tap reads, %0d monitor reads and %0d decimated samples around %0d %s",
               move_out_checks, move_tap_checks, move_monitor_checks, move_feed_checks, MOVE_COUNT, "moves");
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d mismatches", errors);
      end
      $finish;
    end
    wait (slot_count > 0);
    wait (rif_edge == 12);
    checking = 1'b1;
    $display("resets released, vectors start at slot %0d", FIRST_SLOT);
    for (int step = 1; step <= 4; step++) begin
      wait (rif_edge == FIRST_SLOT + step * slot_count / 4);
      $display("slot %0d of %0d: %0d residuals, %0d feeds, %0d reads checked, %0d mismatches",
               rif_edge - FIRST_SLOT, slot_count, out_checks, feed_checks, read_checks, errors);
    end
    wait (rif_edge == FIRST_SLOT + slot_count + 8);
    if (test_name == "datapath") begin
      measure_latency();
    end
    checking = 1'b0;
    phase_step();
    $display("checked %0d residuals, %0d feed samples, %0d register reads and %0d residuals after the phase step",
             out_checks, feed_checks, read_checks, step_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
