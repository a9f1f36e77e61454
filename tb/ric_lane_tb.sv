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
  // rif_shift core edges after every eighth core edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      if ((core_edge - rif_shift) % 8 == 0) begin
        rif_edge = rif_edge + 1;
        {clk_rif, clk_core} = 2'b11;
      end else if ((core_edge - rif_shift) % 8 == 4) begin
        {clk_rif, clk_core} = 2'b01;
      end else begin
        clk_core = 1'b1;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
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
