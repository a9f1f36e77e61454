// Canceller top-level testbench
`timescale 1ns / 1ps

module ric_top_tb;
  import ric_pkg::*;

  localparam int P = NUM_PATHS;
  localparam int LANES = 8;
  localparam int PERIOD = 8192;
  localparam int MAX_BLOCKS = 5120;
  localparam int MAX_EXACT = 512;
  localparam int RING = 128;
  localparam int AHB_TIMEOUT = 4000;

  // hclk is 400 MHz with an odd start and a slightly long period, so its phase drifts against clk_core
  localparam real HCLK_HIGH_NS = 1.254;
  localparam real HCLK_LOW_NS = 1.255;
  localparam real HCLK_START_NS = 0.3137;
  localparam real DRIVE_NS = 0.2;
  localparam real SCAN_HALF_NS = 5.0;

  // plan word indices, as tests/cases/make_vectors.py writes them
  localparam int PLAN_P = 0;
  localparam int PLAN_PATHS = 2;
  localparam int PLAN_NOISE = 3;
  localparam int PLAN_SEED = 4;
  localparam int PLAN_ANTENNA = 5;
  localparam int PLAN_FRAME_PERIODS = 6;
  localparam int PLAN_Q_NOISE = 7;
  localparam int PLAN_UL_UNIT = 8;
  localparam int PLAN_UL_PATTERN = 9;
  localparam int PLAN_BLOCKS = 10;
  localparam int PLAN_GAPS = 11;
  localparam int PLAN_CAND_MASK = 12;
  localparam int PLAN_EXACT = 13;
  localparam int PLAN_CANCEL_OFF = 14;
  localparam int PLAN_R_NOISE = 15;
  localparam int PLAN_SOURCE = 16;
  localparam int PLAN_DELAY = 24;
  localparam int PLAN_TAPS = 32;
  localparam int PLAN_GAP = 160;
  localparam int PLAN_DET = 192;
  localparam int PLAN_HIST_PTR = 198;
  localparam int PLAN_HIST = 200;
  localparam int PLAN_DELAYS_A = 210;
  localparam int PLAN_DELAYS_B = 215;
  localparam int PLAN_GAIN_BASE = 220;
  localparam int PLAN_POWER_LANES = 222;
  localparam int PLAN_ANTENNA_SECOND = 223;
  localparam int PLAN_TAP_CHECK = 224;
  localparam int PLAN_RECORD_A = 256;
  localparam int PLAN_RECORD_W = 384;
  localparam int PLAN_DET_SECOND = 448;
  localparam int PLAN_SILENT_LANES = 488;
  localparam int PLAN_SILENT_FROM = 489;
  localparam int PLAN_WORDS = 512;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_EN = 16'h000C;
  localparam logic [15:0] REG_ARM = 16'h0010;
  localparam logic [15:0] REG_FRAME_PERIODS = 16'h0014;
  localparam logic [15:0] REG_UL_PATTERN = 16'h0018;
  localparam logic [15:0] REG_UL_UNIT = 16'h001C;
  localparam logic [15:0] REG_R_NOISE = 16'h0020;
  localparam logic [15:0] REG_Q_NOISE = 16'h0024;
  localparam logic [15:0] REG_P_INIT = 16'h0028;
  localparam logic [15:0] REG_CORR_CTRL = 16'h002C;
  localparam logic [15:0] REG_DELAY = 16'h0030;
  localparam logic [15:0] REG_DET_CAND = 16'h0050;
  localparam logic [15:0] REG_DET_PATH = 16'h0054;
  localparam logic [15:0] REG_HIST_PTR = 16'h0068;
  localparam logic [15:0] REG_FRAME_COUNT = 16'h006C;
  localparam logic [15:0] REG_GAIN_UPDATES = 16'h0070;
  localparam logic [15:0] REG_CORE_CYCLES = 16'h0074;
  localparam logic [15:0] LANE_BASE = 16'h0100;
  localparam logic [15:0] HISTORY_BASE = 16'h0800;
  localparam logic [15:0] CANDIDATE_BASE = 16'h2000;
  localparam logic [15:0] STATE_BASE = 16'h4000;
  localparam logic [15:0] BANK_BASE = 16'h8000;

  // output check modes
  localparam int CHECK_NONE = 0;
  localparam int CHECK_PASS = 1;
  localparam int CHECK_MODEL = 2;

  // ---------------------------------------------------------------------------
  // Clocks

  logic clk_core = 1'b0;
  logic [LANES-1:0] clk_rif = '0;
  logic hclk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_clk;
  logic hclk_port;
  int core_edge = -1;
  int rif_edge = -1;
  int hclk_edge = -1;
  real period_ns = 1.01725;

  // core edges of the next clk_rif rise and fall, and the sum of all moves of clk_rif. A slot of one
  // core cycle drops clk_rif at the falling core edge after rif_fall_low.
  int rif_rise = 0;
  int rif_fall = 4;
  int rif_fall_low = -1;
  int rif_offset = 0;

  // Generate clk_core and the eight clk_rif at 1:8 from one process, so their edges coincide
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    scan_mode = 1'($test$plusargs("test=scan"));
    while (!scan_mode) begin
      #(period_ns / 2.0);
      core_edge = core_edge + 1;
      if (core_edge == rif_rise) begin
        rif_edge = rif_edge + 1;
        rif_rise = core_edge + 8;
        rif_fall = core_edge + 4;
        {clk_rif, clk_core} = {{LANES{1'b1}}, 1'b1};
      end else if (core_edge == rif_fall) begin
        {clk_rif, clk_core} = {{LANES{1'b0}}, 1'b1};
      end else begin
        clk_core = 1'b1;
      end
      #(period_ns / 2.0);
      clk_core = 1'b0;
      if (core_edge == rif_fall_low) begin
        clk_rif = '0;
      end
    end
  end

  // Generate hclk with its own phase. In the scan run the same generator makes scan_clk at 100 MHz,
  // and every other clock port stays low.
  initial begin
    #(HCLK_START_NS);
    if ($test$plusargs("test=scan")) begin
      forever begin
        hclk_edge = hclk_edge + 1;
        hclk = 1'b1;
        #(SCAN_HALF_NS);
        hclk = 1'b0;
        #(SCAN_HALF_NS);
      end
    end
    forever begin
      hclk_edge = hclk_edge + 1;
      hclk = 1'b1;
      #(HCLK_HIGH_NS);
      hclk = 1'b0;
      #(HCLK_LOW_NS);
    end
  end

  assign scan_clk = scan_mode & hclk;
  assign hclk_port = !scan_mode & hclk;

  // ---------------------------------------------------------------------------
  // Device under test

  logic rst_core_n = 1'b0;
  logic [LANES-1:0] rst_rif_n = '0;
  logic hresetn = 1'b0;
  logic [31:0] ant_in_iq [LANES];
  logic ant_in_valid [LANES];
  logic [31:0] ant_out_iq [LANES];
  logic ant_out_valid [LANES];
  logic frame_strobe = 1'b0;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [2:0] hburst = '0;
  logic [3:0] hprot = 4'h3;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [35:0] scan_out;

  ric_top dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_rif0       (clk_rif[0]),
    .clk_rif1       (clk_rif[1]),
    .clk_rif2       (clk_rif[2]),
    .clk_rif3       (clk_rif[3]),
    .clk_rif4       (clk_rif[4]),
    .clk_rif5       (clk_rif[5]),
    .clk_rif6       (clk_rif[6]),
    .clk_rif7       (clk_rif[7]),
    .rst_rif_n      (rst_rif_n),
    .ant_in0_iq     (ant_in_iq[0]),
    .ant_in1_iq     (ant_in_iq[1]),
    .ant_in2_iq     (ant_in_iq[2]),
    .ant_in3_iq     (ant_in_iq[3]),
    .ant_in4_iq     (ant_in_iq[4]),
    .ant_in5_iq     (ant_in_iq[5]),
    .ant_in6_iq     (ant_in_iq[6]),
    .ant_in7_iq     (ant_in_iq[7]),
    .ant_in0_valid  (ant_in_valid[0]),
    .ant_in1_valid  (ant_in_valid[1]),
    .ant_in2_valid  (ant_in_valid[2]),
    .ant_in3_valid  (ant_in_valid[3]),
    .ant_in4_valid  (ant_in_valid[4]),
    .ant_in5_valid  (ant_in_valid[5]),
    .ant_in6_valid  (ant_in_valid[6]),
    .ant_in7_valid  (ant_in_valid[7]),
    .ant_out0_iq    (ant_out_iq[0]),
    .ant_out1_iq    (ant_out_iq[1]),
    .ant_out2_iq    (ant_out_iq[2]),
    .ant_out3_iq    (ant_out_iq[3]),
    .ant_out4_iq    (ant_out_iq[4]),
    .ant_out5_iq    (ant_out_iq[5]),
    .ant_out6_iq    (ant_out_iq[6]),
    .ant_out7_iq    (ant_out_iq[7]),
    .ant_out0_valid (ant_out_valid[0]),
    .ant_out1_valid (ant_out_valid[1]),
    .ant_out2_valid (ant_out_valid[2]),
    .ant_out3_valid (ant_out_valid[3]),
    .ant_out4_valid (ant_out_valid[4]),
    .ant_out5_valid (ant_out_valid[5]),
    .ant_out6_valid (ant_out_valid[6]),
    .ant_out7_valid (ant_out_valid[7]),
    .frame_strobe   (frame_strobe),
    .hclk           (hclk_port),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .irq            (irq),
    .test_mode      (scan_mode),
    .scan_clk       (scan_clk),
    .scan_en        (1'b0),
    .scan_in        (36'h0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bookkeeping

  string test_name = "workload";
  int origin = 1 << 30;
  bit use_plan = 1'b0;
  int errors = 0;
  int max_reports = 16;
  int checked_samples = 0;
  int checked_blocks = 0;
  int checked_reads = 0;

  // Report a mismatch, the first few in full
  function automatic void fail(input string what);
    errors++;
    if (errors <= max_reports) begin
      if (use_plan) begin
        $display("MISMATCH %s (%0.3f us, sample %0d of the run)", what, $realtime / 1000.0, rif_edge - origin);
      end else begin
        $display("MISMATCH %s (%0.3f us)", what, $realtime / 1000.0);
      end
    end
  endfunction

  function automatic void note(input string what);
    $display("[%0.1f us] %s", $realtime / 1000.0, what);
  endfunction

  // Stop a hung run
  initial begin
    real limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reports=%d", max_reports));
    case (test_name)
      "frame": limit_us = 300.0;
      "resets", "scan", "powerup": limit_us = 60.0;
      "restart": limit_us = 100.0;
      "change": limit_us = 200.0;
      "converge": limit_us = 330.0;
      "rifreset": limit_us = 300.0;
      "moves": limit_us = 1400.0;
      "startwin": limit_us = 450.0;
      default: limit_us = 220.0;
    endcase
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog expired after %0.1f us in run %s", limit_us, test_name);
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Fixed-point helpers, as the specification defines them

  function automatic longint rnd(input longint value, input int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    high = (64'sd1 <<< (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus: the run's plan, waveforms, candidates and the antenna samples made from them

  logic [31:0] plan [PLAN_WORDS];
  logic [23:0] wave [2 * 2048];
  logic [63:0] candidates [8 * 128];
  logic [255:0] block_mem [MAX_BLOCKS];
  logic [319:0] exact_mem [MAX_EXACT];
  logic [31:0] info [1];
  logic [31:0] y_mem [LANES][PERIOD];
  bit valid_mem [LANES][PERIOD];
  int block_count = 0;
  int exact_count = 0;
  int frame_length = PERIOD;

  int interpolator [4][4] = '{'{0, 1024, 0, 0}, '{-56, 840, 280, -40}, '{-64, 576, 576, -64},
                              '{-40, 280, 840, -56}};

  // Regressor of one path, as the regressor generator forms it
  function automatic void regressor(input int source, input int delay, input int n, output longint u_i,
                                    output longint u_q);
    int j;
    int a;
    int f;
    longint acc_i;
    longint acc_q;
    logic [23:0] sample;
    j = ((n - delay) % PERIOD + PERIOD) % PERIOD;
    a = j >> 2;
    f = j & 3;
    acc_i = 0;
    acc_q = 0;
    for (int m = -1; m <= 2; m++) begin
      sample = wave[source * 2048 + ((a + m + 2048) % 2048)];
      acc_i += longint'(interpolator[f][m + 1]) * longint'($signed(sample[11:0]));
      acc_q += longint'(interpolator[f][m + 1]) * longint'($signed(sample[23:12]));
    end
    u_i = sat(rnd(acc_i, 10), 12);
    u_q = sat(rnd(acc_q, 10), 12);
  endfunction

  function automatic longint noise(input int lane, input int n, input int part);
    int amplitude;
    logic [31:0] value;
    amplitude = int'(plan[PLAN_NOISE]);
    if (amplitude == 0) begin
      return 0;
    end
    value = hash32(((plan[PLAN_SEED] * 8 + 32'(lane)) * PERIOD + 32'(n)) * 2 + 32'(part));
    return longint'(value % (2 * amplitude + 1)) - longint'(amplitude);
  endfunction

  // Build one period of every antenna's samples from the true paths
  task automatic build_stimulus();
    longint u_i [8];
    longint u_q [8];
    longint acc_i;
    longint acc_q;
    longint h_i;
    longint h_q;
    int paths;
    paths = int'(plan[PLAN_PATHS]);
    for (int n = 0; n < PERIOD; n++) begin
      for (int q = 0; q < paths; q++) begin
        regressor(int'(plan[PLAN_SOURCE + q]), int'(plan[PLAN_DELAY + q]), n, u_i[q], u_q[q]);
      end
      for (int k = 0; k < LANES; k++) begin
        acc_i = 0;
        acc_q = 0;
        for (int q = 0; q < paths; q++) begin
          h_i = longint'($signed(plan[PLAN_TAPS + 16 * k + 2 * q]));
          h_q = longint'($signed(plan[PLAN_TAPS + 16 * k + 2 * q + 1]));
          acc_i += h_i * u_i[q] - h_q * u_q[q];
          acc_q += h_i * u_q[q] + h_q * u_i[q];
        end
        y_mem[k][n] = {16'(sat(rnd(acc_q, 12) + noise(k, n, 1), 16)), 16'(sat(rnd(acc_i, 12) + noise(k, n, 0), 16))};
        valid_mem[k][n] = 1'b1;
      end
    end
    for (int g = 0; g < int'(plan[PLAN_GAPS]); g++) begin
      for (int k = 0; k < LANES; k++) begin
        if (plan[PLAN_GAP + 4 * g][k]) begin
          for (int n = int'(plan[PLAN_GAP + 4 * g + 1]); n < int'(plan[PLAN_GAP + 4 * g + 2]); n++) begin
            valid_mem[k][n] = 1'b0;
          end
        end
      end
    end
  endtask

  // Load the vector files of the run
  task automatic load_vectors();
    $readmemh("tests/cases/vectors_info.hex", info);
    if (info[0] != 32'(P)) begin
      $display("BENCH FAIL vectors were generated for %0d paths, the design has %0d", info[0], P);
      $finish;
    end
    $readmemh({"tests/cases/top_", test_name, "_plan.hex"}, plan);
    $readmemh({"tests/cases/top_", test_name, "_wave.hex"}, wave);
    $readmemh({"tests/cases/top_", test_name, "_blocks.hex"}, block_mem);
    $readmemh({"tests/cases/top_", test_name, "_exact.hex"}, exact_mem);
    $readmemh("tests/cases/top_candidates.hex", candidates);
    block_count = int'(plan[PLAN_BLOCKS]);
    exact_count = int'(plan[PLAN_EXACT]);
    frame_length = PERIOD * int'(plan[PLAN_FRAME_PERIODS]);
    if (plan[PLAN_P] != 32'(P) || block_count == 0) begin
      $display("BENCH FAIL plan of run %s is missing or was made for other paths", test_name);
      $finish;
    end
    build_stimulus();
    note($sformatf("run %s: %0d paths tracked, %0d model blocks, %0d exact samples", test_name, P,
                   block_count, exact_count));
  endtask

  // ---------------------------------------------------------------------------
  // Antenna drivers

  logic [32:0] driven [LANES][RING];
  bit own_samples = 1'b0;

  // Valid sample of I and Q within -8192 .. 8192, from the sample's index in the run (the same
  // steps as bench_sample in tests/cases/make_defect_cases.py)
  function automatic logic [31:0] own_sample(input int lane, input int sample);
    int part_i;
    int part_q;
    part_i = int'(hash32(32'(sample * 16 + lane * 2) ^ 32'h9E37_79B9) % 32'd16385) - 8192;
    part_q = int'(hash32(32'(sample * 16 + lane * 2 + 1) ^ 32'h9E37_79B9) % 32'd16385) - 8192;
    return {16'(part_q), 16'(part_i)};
  endfunction

  // Drive the sample that the next clk_rif edge captures, like an upstream register
  always @(posedge clk_rif[0]) begin
    int edge_next;
    int n;
    logic [32:0] sample;
    edge_next = rif_edge + 1;
    n = ((edge_next - origin) % PERIOD + PERIOD) % PERIOD;
    for (int k = 0; k < LANES; k++) begin
      if (own_samples) begin
        sample = {1'b1, own_sample(k, edge_next - origin)};
      end else if (use_plan && plan[PLAN_SILENT_LANES][k] && edge_next - origin >= int'(plan[PLAN_SILENT_FROM])) begin
        sample = {1'b1, 32'h0};
      end else if (use_plan) begin
        sample = {valid_mem[k][n], y_mem[k][n]};
      end else begin
        sample = {edge_next % 23 != 7, hash32(32'(edge_next) ^ (32'(k) << 28))};
      end
      ant_in_iq[k] <= sample[31:0];
      ant_in_valid[k] <= sample[32];
      driven[k][edge_next % RING] = {sample[32], sample[32] ? sample[31:0] : 32'h0};
    end
  end

  // ---------------------------------------------------------------------------
  // Output checkers

  int check_mode = CHECK_NONE;
  bit xcheck = 1'b0;
  int skip_from [LANES];
  int skip_to [LANES];
  int zero_from [LANES];
  int zero_to [LANES];
  int loose_from [LANES];
  int loose_to [LANES];
  logic [32:0] captured [LANES][RING];
  logic [31:0] hash_acc [LANES];
  bit hash_ok [LANES];
  int exact_ptr = 0;

  // throughput window
  bit rate_enable = 1'b0;
  int rate_first [LANES];
  int rate_last [LANES];
  int rate_count [LANES];

  // residual power window
  bit power_enable = 1'b0;
  real power_in = 0.0;
  real power_out = 0.0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      skip_from[k] = 0;
      skip_to[k] = 0;
      zero_from[k] = 0;
      zero_to[k] = 0;
      loose_from[k] = 0;
      loose_to[k] = 0;
      rate_count[k] = 0;
      ant_in_iq[k] = '0;
      ant_in_valid[k] = 1'b0;
    end
  end

  function automatic logic [31:0] fnv(input logic [31:0] value, input logic [31:0] word);
    return (value ^ word) * 32'h01000193;
  endfunction

  // Power of every residual, for the monitor check
  longint resid_power [LANES][PERIOD];

  function automatic longint square_sum(input logic [31:0] iq);
    return longint'($signed(iq[15:0])) ** 2 + longint'($signed(iq[31:16])) ** 2;
  endfunction

  // Capture every residual three rif edges after its input, like the downstream register
  always @(posedge clk_rif[0]) begin
    int sample;
    int n;
    logic [32:0] got;
    logic [32:0] want;
    logic [32:0] exact;
    bit exact_here;
    sample = rif_edge - 3;
    n = sample - origin;
    exact_here = 1'b0;
    if (check_mode == CHECK_MODEL) begin
      while (exact_ptr < exact_count && int'(exact_mem[exact_ptr][31:0]) < n) begin
        exact_ptr++;
      end
      exact_here = exact_ptr < exact_count && int'(exact_mem[exact_ptr][31:0]) == n;
    end
    for (int k = 0; k < LANES; k++) begin
      got = {ant_out_valid[k], ant_out_iq[k]};
      captured[k][(sample + RING) % RING] = got;
      if (n >= 0) begin
        resid_power[k][n % PERIOD] = square_sum(got[31:0]);
      end
      if (xcheck && $isunknown(got)) begin
        fail($sformatf("antenna %0d residual is unknown", k));
      end else if (sample >= zero_from[k] && sample < zero_to[k]) begin
        if (got != 33'h0) begin
          fail($sformatf("antenna %0d sample %0d must be zero and invalid around its rif reset, got valid %0b %08h",
                         k, sample, got[32], got[31:0]));
        end
      end else if (sample >= skip_from[k] && sample < skip_to[k]) begin
        hash_ok[k] = 1'b0;
      end else if (check_mode == CHECK_PASS || (check_mode == CHECK_MODEL && n < 0)) begin
        want = driven[k][(sample + RING) % RING];
        checked_samples++;
        if (got != want && !(sample >= loose_from[k] && sample < loose_to[k] && got == 33'h0)) begin
          fail($sformatf("antenna %0d sample %0d: got valid %0b I %0d Q %0d, expected the input valid %0b I %0d Q %0d",
                         k, n, got[32], $signed(got[15:0]), $signed(got[31:16]), want[32],
                         $signed(want[15:0]), $signed(want[31:16])));
        end
      end else if (check_mode == CHECK_MODEL && n < block_count * 8) begin
        checked_samples++;
        if (n % 8 == 0) begin
          hash_acc[k] = 32'h811C9DC5;
          hash_ok[k] = 1'b1;
        end
        hash_acc[k] = fnv(fnv(hash_acc[k], got[31:0]), {31'h0, got[32]});
        if (exact_here) begin
          exact = exact_mem[exact_ptr][32 + 36 * k +: 33];
          if (got != exact) begin
            fail($sformatf("antenna %0d sample %0d: got valid %0b I %0d Q %0d, the model gives valid %0b I %0d Q %0d",
                           k, n, got[32], $signed(got[15:0]), $signed(got[31:16]), exact[32],
                           $signed(exact[15:0]), $signed(exact[31:16])));
          end
        end
        if (n % 8 == 7 && hash_ok[k]) begin
          checked_blocks++;
          if (hash_acc[k] != block_mem[n / 8][32 * k +: 32]) begin
            fail($sformatf("antenna %0d block %0d (samples %0d to %0d of the run) differs from the model",
                           k, n / 8, n - 7, n));
          end
        end
      end
      if (rate_enable && got[32]) begin
        if (rate_count[k] == 0) begin
          rate_first[k] = core_edge;
        end
        rate_last[k] = core_edge;
        rate_count[k]++;
      end
      if (power_enable && n >= 0 && plan[PLAN_POWER_LANES][k]) begin
        power_in += real'($signed(y_mem[k][n % PERIOD][15:0])) ** 2 + real'($signed(y_mem[k][n % PERIOD][31:16])) ** 2;
        power_out += real'($signed(got[15:0])) ** 2 + real'($signed(got[31:16])) ** 2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame strobe and resets on clk_core

  int strobe_edges [16];
  int strobe_next = 0;

  initial begin
    for (int i = 0; i < 16; i++) begin
      strobe_edges[i] = -1;
    end
  end

  always @(posedge clk_core) begin
    bit pulse;
    pulse = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (strobe_edges[i] == core_edge + 1) begin
        pulse = 1'b1;
      end
    end
    frame_strobe <= pulse;
  end

  // Sample frame_strobe high at core edge 8 * (origin + n) + rif_offset - phase, which marks sample n
  function automatic void strobe_at(input int n, input int phase);
    strobe_edges[strobe_next % 16] = 8 * (origin + n) + rif_offset - phase;
    strobe_next++;
  endfunction

  task automatic wait_sample(input int n);
    wait (rif_edge >= origin + n);
  endtask

  task automatic wait_core(input int cycles);
    int target;
    target = core_edge + cycles;
    wait (core_edge >= target);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  logic s_ready = 1'b1;
  logic s_resp = 1'b0;
  logic [31:0] s_rdata = '0;
  logic s_hresetn = 1'b0;
  realtime hclk_time = 0.0;

  // Sample the slave's outputs at every hclk edge, like the master's input registers
  always @(posedge hclk) begin
    hclk_time = $realtime;
    s_ready <= hreadyout;
    s_resp <= hresp;
    s_rdata <= hrdata;
    s_hresetn <= hresetn;
  end

  // Check that hreadyout is high after an hclk edge that saw hresetn low, as AHB-Lite requires of a
  // slave in reset
  bit hreset_seen = 1'b0;

  always @(posedge hclk) begin
    hreset_seen = !hresetn;
  end

  always @(negedge hclk) begin
    if (hreset_seen && hreadyout !== 1'b1) begin
      fail("hreadyout is low while hresetn is asserted");
    end
  end

  bit op_write [32];
  logic [15:0] op_addr [32];
  logic [31:0] op_wdata [32];
  logic [2:0] op_size [32];
  logic [1:0] op_trans [32];
  logic [31:0] op_rdata [32];
  bit op_error [32];
  int op_waits [32];
  bit ahb_aborted = 1'b0;
  semaphore ahb_lock = new(1);
  bit bus_shared = 1'b0;

  task automatic ahb_edge();
    @(posedge hclk);
    #(DRIVE_NS);
  endtask

  task automatic ahb_present(input int i);
    hsel = 1'b1;
    haddr = op_addr[i];
    htrans = op_trans[i];
    hwrite = op_write[i];
    hsize = op_size[i];
    hburst = 3'($urandom_range(0, 7));
    hprot = 4'($urandom);
  endtask

  task automatic ahb_idle();
    hsel = 1'($urandom);
    htrans = 2'b00;
    haddr = 16'($urandom);
    hwrite = 1'($urandom);
    hsize = 3'd2;
  endtask

  // Run count transfers back to back, each address phase during the previous data phase
  task automatic ahb_run(input int count);
    int next;
    int data;
    int guard;
    bit error_first;
    next = 0;
    data = -1;
    guard = 0;
    error_first = 1'b0;
    ahb_aborted = 1'b0;
    for (int i = 0; i < count; i++) begin
      op_waits[i] = 0;
      op_error[i] = 1'b1;
      op_rdata[i] = '0;
    end
    if (count > 0) begin
      ahb_present(0);
    end
    forever begin
      ahb_edge();
      guard++;
      if (!s_hresetn) begin
        ahb_aborted = 1'b1;
        ahb_idle();
        break;
      end
      if (s_ready) begin
        if (data >= 0) begin
          op_rdata[data] = s_rdata;
          op_error[data] = s_resp;
          if (s_resp && !error_first) begin
            fail($sformatf("ERROR response to %04h without its first cycle", op_addr[data]));
          end
        end
        error_first = 1'b0;
        if (next < count) begin
          data = next;
          next++;
        end else begin
          data = -1;
        end
        hwdata = (data >= 0 && op_write[data]) ? op_wdata[data] : $urandom;
        if (next < count) begin
          ahb_present(next);
        end else begin
          ahb_idle();
        end
        if (data < 0) begin
          break;
        end
      end else begin
        if (data >= 0) begin
          op_waits[data]++;
        end
        error_first = s_resp;
      end
      if (guard > AHB_TIMEOUT) begin
        $display("BENCH FAIL AHB transfer to %04h hangs", op_addr[data < 0 ? 0 : data]);
        $finish;
      end
    end
  endtask

  // Move to the drive point after an hclk edge, where every transfer starts
  task automatic ahb_align();
    if ($realtime < hclk_time + DRIVE_NS - 0.001 || $realtime > hclk_time + DRIVE_NS + 0.001) begin
      ahb_edge();
    end
  endtask

  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error);
    ahb_lock.get(1);
    ahb_align();
    op_write[0] = write;
    op_addr[0] = addr;
    op_wdata[0] = wdata;
    op_size[0] = size;
    op_trans[0] = 2'b10;
    ahb_run(1);
    rdata = op_rdata[0];
    error = op_error[0] || ahb_aborted;
    ahb_lock.put(1);
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1'b1, addr, data, 3'd2, unused, error);
    if (error) begin
      fail($sformatf("write of %08h to %04h answered ERROR", data, addr));
    end
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, addr, 32'h0, 3'd2, data, error);
    if (error) begin
      fail($sformatf("read of %04h answered ERROR", addr));
    end
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    checked_reads++;
    if (data !== expected) begin
      fail($sformatf("%s at %04h: read %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  task automatic expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    ahb_access(write, addr, 32'hDEAD_0000 ^ 32'(addr), size, data, error);
    checked_reads++;
    if (!error) begin
      fail($sformatf("%s at %04h was answered OKAY, the specification requires ERROR", what, addr));
    end
  endtask

  // Lane register access through the top
  function automatic logic [15:0] lane_reg(input int lane, input int register);
    return LANE_BASE + 16'(lane * 'h80 + register * 4);
  endfunction

  // ---------------------------------------------------------------------------
  // Resets

  // Hold every reset for the given lengths from now, then release them in their own time
  task automatic reset_all(input int core_cycles, input int rif_cycles, input int hclk_cycles);
    fork
      begin
        rst_core_n = 1'b0;
        #(period_ns * core_cycles);
        rst_core_n = 1'b1;
      end
      begin
        rst_rif_n = '0;
        #(period_ns * 8.0 * rif_cycles);
        rst_rif_n = '1;
      end
      begin
        hresetn = 1'b0;
        repeat (hclk_cycles) begin
          @(posedge hclk);
        end
        #(DRIVE_NS);
        hresetn = 1'b1;
      end
    join
  endtask

  // Wait until the bridge answers OKAY, and return the hclk cycles that it took
  task automatic wait_ahb_ready(output int attempts);
    logic [31:0] data;
    bit error;
    attempts = 0;
    do begin
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
      attempts++;
      if (attempts > 200) begin
        $display("BENCH FAIL the AHB slave still answers ERROR long after reset");
        $finish;
      end
    end while (error);
    if (data != 32'h5249_C000 + 32'(P)) begin
      fail($sformatf("ID reads %08h, expected %08h", data, 32'h5249_C000 + 32'(P)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Setup steps

  task automatic bring_up();
    int attempts;
    reset_all(40, 6, 12);
    wait_ahb_ready(attempts);
    xcheck = 1'b1;
    note($sformatf("out of reset, ID read after %0d attempts", attempts));
  endtask

  task automatic configure();
    ahb_write(REG_FRAME_PERIODS, plan[PLAN_FRAME_PERIODS]);
    ahb_write(REG_Q_NOISE, plan[PLAN_Q_NOISE]);
    ahb_write(REG_R_NOISE, plan[PLAN_R_NOISE]);
    ahb_write(REG_UL_UNIT, plan[PLAN_UL_UNIT]);
    ahb_write(REG_UL_PATTERN, plan[PLAN_UL_PATTERN]);
    for (int k = 0; k < LANES; k++) begin
      if (plan[PLAN_CANCEL_OFF][k]) begin
        ahb_write(lane_reg(k, 0), 32'h0000_0400);
      end
    end
  endtask

  task automatic write_delays(input int index);
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), plan[index + p]);
    end
  endtask

  task automatic write_candidates();
    for (int c = 0; c < 8; c++) begin
      if (!plan[PLAN_CAND_MASK][c]) begin
        continue;
      end
      for (int w = 0; w < 128; w++) begin
        ahb_write(CANDIDATE_BASE + 16'(c * 'h400 + 8 * w), candidates[c * 128 + w][31:0]);
        ahb_write(CANDIDATE_BASE + 16'(c * 'h400 + 8 * w + 4), candidates[c * 128 + w][63:32]);
      end
    end
    note($sformatf("candidate sequences written (mask %02h)", plan[PLAN_CAND_MASK][7:0]));
  endtask

  function automatic logic [255:0] bank_word(input int source, input int w);
    logic [255:0] word;
    word = '0;
    for (int j = 0; j < 8; j++) begin
      word[24 * j +: 24] = wave[source * 2048 + 8 * w + j];
    end
    return word;
  endfunction

  // Write the six used parts of every word of a bank, the last word last. Leave the bus free for
  // a cycle after each write while another thread shares it, because the semaphore is not fair.
  task automatic write_bank(input int bank, input int source);
    logic [255:0] word;
    for (int w = 0; w < 256; w++) begin
      word = bank_word(source, w);
      for (int part = 0; part < 6; part++) begin
        ahb_write(BANK_BASE + 16'(bank * 'h2000 + 32 * w + 4 * part), word[32 * part +: 32]);
        if (bus_shared) begin
          ahb_edge();
        end
      end
    end
    note($sformatf("waveform bank %0d written", bank));
  endtask

  task automatic check_record(input int set, input int index, input string what);
    logic [31:0] data;
    int wrong;
    wrong = 0;
    for (int i = 0; i < 64; i++) begin
      ahb_read(STATE_BASE + 16'(set * 'h100 + 4 * i), data);
      checked_reads++;
      if (data != plan[index + i]) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("%s: word %0d of set %0d reads %08h, the model gives %08h", what, i, set, data,
                         plan[index + i]));
        end
      end
    end
    if (wrong == 0) begin
      note($sformatf("%s: set %0d matches the model", what, set));
    end
  endtask

  // Start counting with sample 0 of frame 0 a hundred samples from now
  task automatic start_counting(input int phase, input bit model);
    ahb_write(REG_CTRL, 32'h1);
    origin = rif_edge + 100;
    use_plan = 1'b1;
    exact_ptr = 0;
    strobe_at(0, phase);
    check_mode = model ? CHECK_MODEL : CHECK_PASS;
    note($sformatf("frame strobe in phase %0d marks frame 0", phase));
  endtask

  task automatic poll_status(input int bit_index, input int limit_us, input string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      ahb_read(REG_STATUS, data);
      if (!data[bit_index]) begin
        #(500.0);
      end
    end while (!data[bit_index] && $realtime < deadline);
    if (!data[bit_index]) begin
      fail($sformatf("STATUS bit %0d (%s) not set within %0d us", bit_index, what, limit_us));
    end
  endtask

  task automatic check_detection(input string finding, input int base = PLAN_DET);
    logic [31:0] data;
    int entry;
    poll_status(0, 80, "detection done");
    note($sformatf("%s: detection done", finding));
    read_expect(REG_DET_CAND, plan[base], {finding, " DET_CAND"});
    for (int p = 0; p < P; p++) begin
      read_expect(REG_DET_PATH + 16'(4 * p), plan[base + 1 + p], $sformatf("%s DET_PATH%0d", finding, p));
    end
    read_expect(REG_HIST_PTR, plan[base + PLAN_HIST_PTR - PLAN_DET], {finding, " HIST_PTR"});

    // the entries end at HIST_PTR
    for (int r = 0; r < P; r++) begin
      entry = (int'(plan[base + PLAN_HIST_PTR - PLAN_DET]) - P + r + 128) % 128;
      read_expect(HISTORY_BASE + 16'(8 * entry), plan[base + PLAN_HIST - PLAN_DET + 2 * r],
                  $sformatf("%s history entry %0d low", finding, entry));
      read_expect(HISTORY_BASE + 16'(8 * entry + 4), plan[base + PLAN_HIST - PLAN_DET + 2 * r + 1],
                  $sformatf("%s history entry %0d high", finding, entry));
    end
    ahb_read(REG_DET_CAND, data);
    note($sformatf("%s: candidate %0d, lags %0d %0d %0d", finding, data[2:0], plan[base + 1][5:0],
                   plan[base + 2][5:0], plan[base + 3][5:0]));
  endtask

  // ---------------------------------------------------------------------------
  // Measurements

  // Pass-through latency of each antenna, from the rings of driven and captured samples
  task automatic measure_latency(output int largest, output int smallest);
    int latency;
    bit match;
    int last;
    largest = 0;
    smallest = 99;
    last = rif_edge - 8;
    for (int k = 0; k < LANES; k++) begin
      latency = 0;
      for (int delay = 1; delay <= 6 && latency == 0; delay++) begin
        match = 1'b1;
        for (int e = last - 80; e < last - 6; e++) begin
          if (captured[k][(e + delay - 3 + RING) % RING] != driven[k][(e + RING) % RING]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          latency = delay;
        end
      end
      if (latency == 0) begin
        fail($sformatf("antenna %0d: no latency of 1 to 6 rif cycles gives back its input", k));
        latency = 99;
      end
      largest = latency > largest ? latency : largest;
      smallest = latency < smallest ? latency : smallest;
    end
  endtask

  // Count full updates over exactly 64 K core cycles; each read is bracketed by a second one
  task automatic measure_gain_rate(input int blocks, output real cycles_per_update, output int updates);
    logic [31:0] first_a;
    logic [31:0] first_b;
    logic [31:0] second_a;
    logic [31:0] second_b;
    logic [31:0] cycles_a;
    logic [31:0] cycles_b;
    int launch;
    cycles_per_update = 0.0;
    updates = 0;
    for (int attempt = 0; attempt < 6; attempt++) begin
      launch = core_edge + 8;
      wait (core_edge >= launch);
      ahb_read(REG_GAIN_UPDATES, first_a);
      ahb_read(REG_GAIN_UPDATES, first_b);
      ahb_read(REG_CORE_CYCLES, cycles_a);
      wait (core_edge >= launch + 64 * blocks);
      ahb_read(REG_GAIN_UPDATES, second_a);
      ahb_read(REG_GAIN_UPDATES, second_b);
      ahb_read(REG_CORE_CYCLES, cycles_b);
      if (first_a == first_b && second_a == second_b) begin
        updates = int'(second_a - first_a);
        cycles_per_update = 64.0 * blocks / updates;
        if ((cycles_b - cycles_a) < 32'(64 * blocks - 8) || (cycles_b - cycles_a) > 32'(64 * blocks + 8)) begin
          fail($sformatf("CORE_CYCLES advanced %0d over %0d core cycles", cycles_b - cycles_a, 64 * blocks));
        end
        return;
      end
    end
    fail("GAIN_UPDATES changed under every bracketed read");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // Sustained traffic: a restart in mid-integration, detection on one antenna, then a period of
  // tracking on all eight (R1, R2)
  task automatic run_workload();
    logic [31:0] data;
    int attempts;
    int largest;
    int smallest;
    int updates;
    int expected_updates;
    real per_update;
    real per_sample;
    logic [LANES-1:0] gap_lanes;
    load_vectors();
    bring_up();
    check_candidate_parts();
    configure();
    ahb_write(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA] << 4);
    write_candidates();

    // rst_core_n in mid-integration leaves partial sums in the accumulators
    start_counting(5, 1'b0);
    wait_sample(1000);
    for (int k = 0; k < LANES; k++) begin
      skip_from[k] = rif_edge - 4;
      skip_to[k] = rif_edge + 16;
    end
    #(0.37);
    rst_core_n = 1'b0;
    #(period_ns * 32.0);
    rst_core_n = 1'b1;
    wait_ahb_ready(attempts);
    read_expect(REG_STATUS, 32'h0, "R1 workload: STATUS after rst_core_n in mid-integration");
    read_expect(REG_CORR_CTRL, 32'h0, "R1 workload: CORR_CTRL after rst_core_n");
    note($sformatf("R1 workload: rst_core_n for 32 cycles in mid-integration, ID read after %0d attempts", attempts));

    // the integration of frame 0 must not depend on the old sums
    configure();
    ahb_write(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA] << 4);
    ahb_write(REG_IRQ_EN, 32'h9);
    write_delays(PLAN_DELAYS_A);
    start_counting(0, 1'b1);
    for (int f = 1; f <= 2; f++) begin
      strobe_at(f * frame_length, 0);
    end
    write_bank(1, 0);
    ahb_write(REG_ARM, 32'h13);
    read_expect(REG_ARM, 32'h13, "R5 workload: ARM pending");
    ahb_read(REG_STATUS, data);
    if (!data[9] || data[0]) begin
      fail($sformatf("STATUS %08h with a change armed in frame 0, expected pending and no detection yet", data));
    end

    // latency on the pass-through samples of frame 0
    wait_sample(5000);
    measure_latency(largest, smallest);
    $display("FIGURE port_latency_rif_cycles %0d", largest);
    $display("FIGURE port_latency_spread_rif_cycles %0d", largest - smallest);
    if (largest != 3 || smallest != 3) begin
      fail($sformatf("port latency %0d to %0d rif cycles, the specification gives 3 on every lane", smallest,
                     largest));
    end

    // Point CORR_CTRL at other antennas in mid-period, the last one for the next period. It is read
    // only at period starts, so this detection must not change.
    if (rif_edge - origin > 5600) begin
      fail("workload: the CORR_CTRL change comes too late in the period");
    end
    wait_sample(5600);
    ahb_write(REG_CORR_CTRL, 32'h1 | ((plan[PLAN_ANTENNA] + 3) % 8) << 4);
    wait_sample(6400);
    ahb_write(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA_SECOND] << 4);
    read_expect(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA_SECOND] << 4, "workload: CORR_CTRL changed in mid-period");

    // detection at the start of frame 1, where the change is taken
    wait_sample(frame_length + 100);
    check_detection("R1 workload");
    if (irq !== 1'b1) begin
      fail("irq low with STATUS.detect and STATUS.change set and enabled");
    end
    ahb_read(REG_STATUS, data);
    if (!data[3] || data[9] || !data[10]) begin
      fail($sformatf("STATUS %08h in frame 1: expected the change taken, nothing pending, bank 1 active", data));
    end
    read_expect(REG_ARM, 32'h0, "R5 workload: ARM after the change");
    ahb_write(REG_STATUS, 32'h9);
    wait_core(8);
    if (irq !== 1'b0) begin
      fail("irq stays high after STATUS was cleared");
    end

    // throughput over frame 1
    rate_enable = 1'b1;
    measure_gain_rate(128, per_update, updates);
    $display("FIGURE core_cycles_per_gain_update %0.3f", per_update);
    if (updates != 128) begin
      fail($sformatf("%0d gain updates in 128 uplink blocks", updates));
    end
    ahb_read(REG_GAIN_UPDATES, data);
    expected_updates = int'(plan[PLAN_GAIN_BASE]) + (rif_edge - origin - frame_length) / 8 - 1;
    if (int'(data) < expected_updates - 3 || int'(data) > expected_updates + 1) begin
      fail($sformatf("GAIN_UPDATES %0d, the model counts about %0d", data, expected_updates));
    end
    check_monitor("R2 workload");
    wait_sample(2 * frame_length - 1024);
    power_enable = 1'b1;
    arm_after_decision(2 * frame_length, 32'h1);
    wait_sample(2 * frame_length);
    power_enable = 1'b0;
    rate_enable = 1'b0;
    wait_sample(2 * frame_length + 64);
    check_detection("R1 workload: second antenna", PLAN_DET_SECOND);

    // a change armed less than 8 blocks before frame 2 waits for frame 3
    read_expect(REG_ARM, 32'h1, "R5 workload: ARM written just after the decision for frame 2");
    ahb_read(REG_STATUS, data);
    if (data[3] || !data[9]) begin
      fail($sformatf("R5 workload: STATUS %08h in frame 2, expected the late change pending and not taken", data));
    end

    // an antenna with a gap in its samples gives no rate
    gap_lanes = '0;
    for (int g = 0; g < int'(plan[PLAN_GAPS]); g++) begin
      gap_lanes |= plan[PLAN_GAP + 4 * g][LANES-1:0];
    end
    per_sample = 0.0;
    for (int k = 0; k < LANES; k++) begin
      if (rate_count[k] < 2) begin
        fail($sformatf("antenna %0d gave %0d valid residuals while tracking", k, rate_count[k]));
      end else if (!gap_lanes[k] && real'(rate_last[k] - rate_first[k]) / (rate_count[k] - 1) > per_sample) begin
        per_sample = real'(rate_last[k] - rate_first[k]) / (rate_count[k] - 1);
      end
    end
    $display("FIGURE core_cycles_per_sample %0.3f", per_sample);
    note($sformatf("R2 workload: residual %0.1f dB below the input over the last 1024 samples of the period",
                   10.0 * $log10((power_out + 1.0) / power_in)));
    if (power_out * 100.0 > power_in) begin
      fail("R2 workload: the residual is less than 20 dB below the input after a period of tracking");
    end
  endtask

  // Write ARM so that the write reaches the register 2 to 4 core cycles after the capture edge of
  // the sample 8 blocks before frame sample n. The bridge takes 7 to 8 core cycles from the address
  // phase to the register, so the address phase goes in an hclk edge 5.5 to 3 cycles before that
  // capture edge. A slower bridge would still pass this case but no longer test the window's edge.
  task automatic arm_after_decision(input int n, input logic [31:0] value);
    wait (core_edge >= 8 * (origin + n - 64) - 8);
    ahb_edge();
    ahb_write(REG_ARM, value);
  endtask

  // Read MON_INPUT and MON_RESID of every lane, bracketed by MON_COUNT, and compare them with the sums
  // over a window of 2^W samples that ends between the start of the reads and their end (W at its
  // reset value 10). The window start is not known to the sample, so every end in that span is tried.
  task automatic check_monitor(input string finding);
    localparam int W = 10;
    int first;
    int last;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] input_mean;
    logic [31:0] resid_mean;
    longint input_sum;
    longint resid_sum;
    bit input_found;
    bit resid_found;
    int index;
    for (int k = 0; k < LANES; k++) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        first = rif_edge - origin;
        ahb_read(lane_reg(k, 1), count_before);
        ahb_read(lane_reg(k, 2), input_mean);
        ahb_read(lane_reg(k, 3), resid_mean);
        ahb_read(lane_reg(k, 1), count_after);
        last = rif_edge - origin;
        if (count_before == count_after) begin
          break;
        end
      end
      wait_sample(last + 8);
      checked_reads += 2;
      if (count_before != count_after || count_before == 0) begin
        fail($sformatf("%s: lane %0d MON_COUNT %0d then %0d", finding, k, count_before, count_after));
        continue;
      end
      input_sum = 0;
      resid_sum = 0;
      for (int n = first - 1100 - (1 << W) + 1; n <= first - 1100; n++) begin
        index = n % PERIOD;
        input_sum += valid_mem[k][index] ? square_sum(y_mem[k][index]) : 0;
        resid_sum += resid_power[k][index];
      end
      input_found = 1'b0;
      resid_found = 1'b0;
      for (int n = first - 1100; n <= last; n++) begin
        input_found |= input_mean == 32'(input_sum >>> W);
        resid_found |= resid_mean == 32'(resid_sum >>> W);
        index = (n + 1) % PERIOD;
        input_sum += valid_mem[k][index] ? square_sum(y_mem[k][index]) : 0;
        resid_sum += resid_power[k][index];
        index = (n + 1 - (1 << W)) % PERIOD;
        input_sum -= valid_mem[k][index] ? square_sum(y_mem[k][index]) : 0;
        resid_sum -= resid_power[k][index];
      end
      if (!input_found) begin
        fail($sformatf("%s: lane %0d MON_INPUT %0d is the mean of no window of %0d input samples", finding, k,
                       input_mean, 1 << W));
      end
      if (!resid_found) begin
        fail($sformatf("%s: lane %0d MON_RESID %0d is the mean of no window of %0d residuals", finding, k,
                       resid_mean, 1 << W));
      end
    end
    note($sformatf("%s: MON_INPUT and MON_RESID of every lane match a window of the traffic", finding));
  endtask

  // Candidate words written in parts and interleaved, then cleared again (R7)
  task automatic check_candidate_parts();
    logic [15:0] base;
    base = CANDIDATE_BASE + 16'h1C00;
    ahb_write(base + 16'h4, 32'h1111_2222);
    ahb_write(base + 16'h8, 32'h3333_4444);
    ahb_write(base + 16'h0, 32'h5555_6666);
    ahb_write(base + 16'hC, 32'h7777_8888);
    ahb_write(base + 16'h4, 32'h9999_AAAA);
    read_expect(base + 16'h0, 32'h5555_6666, "R7 workload: candidate 7 word 0 low");
    read_expect(base + 16'h4, 32'h9999_AAAA, "R7 workload: candidate 7 word 0 high");
    read_expect(base + 16'h8, 32'h3333_4444, "R7 workload: candidate 7 word 1 low");
    read_expect(base + 16'hC, 32'h7777_8888, "R7 workload: candidate 7 word 1 high");
    ahb_write(base + 16'hC, 32'hBBBB_CCCC);
    read_expect(base + 16'h8, 32'h3333_4444, "R7 workload: low part kept after a write of the high part alone");
    read_expect(base + 16'hC, 32'hBBBB_CCCC, "R7 workload: high part written alone");
    for (int i = 0; i < 4; i++) begin
      ahb_write(base + 16'(4 * i), 32'h0);
    end
  endtask

  // Frame changes, strobe phases, an early and a missing strobe (R5, R14), memories in use (R7),
  // an antenna with invalid samples and a downlink period on all (R6), monitor pairs (R15), and an
  // integration whose sums are all zero
  task automatic run_frame();
    logic [31:0] data;
    load_vectors();
    bring_up();
    configure();
    ahb_write(REG_IRQ_EN, 32'h6);
    write_delays(PLAN_DELAYS_A);
    ahb_write(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA] << 4);
    write_candidates();

    // a record written in parts, interleaved with another set, odd words first
    for (int i = 1; i < 64; i += 2) begin
      ahb_write(STATE_BASE + 16'(9 * 'h100 + 4 * i), plan[PLAN_RECORD_W + i]);
      ahb_write(STATE_BASE + 16'(11 * 'h100 + 4 * i), 32'(i) * 32'h0101_0101);
    end
    for (int i = 0; i < 64; i += 2) begin
      ahb_write(STATE_BASE + 16'(11 * 'h100 + 4 * i), ~(32'(i) * 32'h0101_0101));
      ahb_write(STATE_BASE + 16'(9 * 'h100 + 4 * i), plan[PLAN_RECORD_W + i]);
    end
    check_record(9, PLAN_RECORD_W, "R7 frame: record written in parts");
    for (int i = 0; i < 64; i++) begin
      read_expect(STATE_BASE + 16'(11 * 'h100 + 4 * i), (i % 2) ? 32'(i) * 32'h0101_0101 : ~(32'(i) * 32'h0101_0101),
                  "R7 frame: interleaved set 11");
    end

    // frame 0: the whole bank, six of the eight parts of its last word last, then the change
    start_counting(2, 1'b1);
    strobe_at(frame_length, 7);
    strobe_at(frame_length, 5);
    strobe_at(frame_length, 3);
    strobe_at(frame_length, 1);
    expect_error(1'b1, BANK_BASE + 16'd32 * 16'd10, 3'd2, "R7 frame: write to the active bank");
    write_bank(1, 0);
    ahb_write(REG_ARM, 32'h13);
    read_expect(REG_STATUS, 32'h0000_0300, "R5 frame: STATUS in frame 0, counting with a change pending");
    expect_error(1'b1, BANK_BASE + 16'h2000 + 16'd32 * 16'd255, 3'd2,
                 "R7 frame: write to the bank that an armed swap will read");
    expect_error(1'b1, BANK_BASE + 16'd32 * 16'd10, 3'd2, "R7 frame: write to the active bank");
    for (int part = 0; part < 6; part++) begin
      read_expect(BANK_BASE + 16'h2000 + 16'd32 * 16'd255 + 16'(4 * part), bank_word(0, 255) >> (32 * part),
                  "R7 frame: last word of bank 1, written in six parts");
    end

    // frame 1: strobes in all eight phases before its first sample mark that sample
    wait_sample(frame_length + 100);
    strobe_at(2 * frame_length, 7);
    strobe_at(2 * frame_length, 6);
    strobe_at(2 * frame_length, 5);
    strobe_at(2 * frame_length, 4);
    strobe_at(2 * frame_length, 3);
    strobe_at(2 * frame_length, 2);
    strobe_at(2 * frame_length, 1);
    strobe_at(2 * frame_length, 0);
    strobe_at(2 * frame_length, -1);
    ahb_read(REG_STATUS, data);
    if (data[2:1] != 2'b00 || !data[3] || !data[10]) begin
      fail($sformatf("R5 frame: STATUS %08h at frame 1, expected the change taken, bank 1 and no strobe error", data));
    end
    if (irq !== 1'b0) begin
      fail("R5 frame: irq high with no enabled status bit set");
    end
    check_detection("R6 frame: detection on the antenna with invalid samples");
    ahb_write(REG_STATUS, 32'h8);
    bus_shared = 1'b1;
    fork
      write_bank(0, 1);
      frame_one_checks();
    join
    bus_shared = 1'b0;
    if (rif_edge > origin + 2 * frame_length - 100) begin
      fail("the bench wrote bank 0 too late to arm the change for frame 2");
    end
    expect_error(1'b1, BANK_BASE + 16'h2000 + 16'd32 * 16'd7 + 16'd8, 3'd2, "R7 frame: write to the active bank");
    read_expect(BANK_BASE + 16'h2000 + 16'd32 * 16'd7 + 16'd8, bank_word(0, 7) >> 64,
                "R7 frame: active bank read between the generator's reads");
    write_delays(PLAN_DELAYS_B);
    wait_sample(frame_length + 6500);
    ahb_write(REG_ARM, 32'h0000_930F);

    // correlate frame 2 on an antenna whose input is zero from shortly before it
    ahb_write(REG_CORR_CTRL, 32'h1 | plan[PLAN_ANTENNA_SECOND] << 4);

    // frame 2: restore of set 9 with a save of set 3, new delays and the shifted bank; the strobe
    // one core cycle after the frame's capture edge marks the next sample
    wait_sample(2 * frame_length + 50);
    ahb_read(REG_STATUS, data);
    if (!data[1] || !data[3] || data[10]) begin
      fail($sformatf("R5 frame: STATUS %08h at frame 2, expected early set, the change taken and bank 0", data));
    end
    if (irq !== 1'b1) begin
      fail("R5 frame: irq low with STATUS.early set and enabled");
    end
    ahb_write(REG_STATUS, 32'hA);
    wait_core(8);
    if (irq !== 1'b0) begin
      fail("R5 frame: irq stays high after STATUS.early was cleared");
    end
    wait_sample(2 * frame_length + 1000);
    check_record(3, PLAN_RECORD_A, "R14 frame: set 3 saved at frame 2 while set 9 was restored");

    // an early strobe in mid-frame, the restore of set 3 for frame 3, then no strobe at frame 3
    strobe_at(2 * frame_length + 3000, 0);
    wait_sample(2 * frame_length + 3050);
    ahb_read(REG_STATUS, data);
    if (!data[1]) begin
      fail($sformatf("R5 frame: STATUS %08h after an early strobe", data));
    end
    ahb_write(REG_STATUS, 32'hF);
    wait_sample(2 * frame_length + 4000);
    ahb_write(REG_ARM, 32'h0000_3008);
    wait_sample(3 * frame_length + 100);
    ahb_read(REG_STATUS, data);
    if (!data[2] || data[1] || !data[3]) begin
      fail($sformatf("R5 frame: STATUS %08h at frame 3 without a strobe, expected missing and the change taken", data));
    end
    read_expect(REG_FRAME_COUNT, 32'h3, "R5 frame: FRAME_COUNT");

    // expect candidate 0 with empty entries, because no lag of an all-zero integration is a local maximum
    check_detection("frame: detection on the silent antenna", PLAN_DET_SECOND);
    wait_sample(3 * frame_length + 1024);
  endtask

  // Frame 1 checks beside the bank writes: monitor pairs of lane 7, frozen taps of lanes 2 and 0
  task automatic frame_one_checks();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] input_power;
    logic [31:0] residual_power;
    logic [31:0] data;
    int pairs;
    int lane;
    pairs = 0;
    while (rif_edge < origin + frame_length + 800) begin
      ahb_read(lane_reg(7, 1), count_before);
      ahb_read(lane_reg(7, 2), input_power);
      ahb_read(lane_reg(7, 3), residual_power);
      ahb_read(lane_reg(7, 1), count_after);
      checked_reads++;
      if (count_after == count_before && input_power != residual_power) begin
        fail($sformatf("R15 frame: lane 7 MON_INPUT %08h and MON_RESID %08h differ with cancellation off (count %0d to %0d)",
                       input_power, residual_power, count_before, count_after));
      end
      if (count_after == count_before) begin
        pairs++;
      end
    end
    note($sformatf("R15 frame: %0d monitor pairs read within one window of lane 7", pairs));
    for (int check = 0; check < 2; check++) begin
      wait_sample(frame_length + (check == 0 ? 1700 : 2700));
      lane = int'(plan[PLAN_TAP_CHECK + 12 * check]);
      for (int p = 0; p < P; p++) begin
        read_expect(lane_reg(lane, int'(LANE_TAP_BASE) + 2 * p), plan[PLAN_TAP_CHECK + 12 * check + 1 + 2 * p],
                    $sformatf("R6 frame: lane %0d TAP_I%0d frozen", lane, p));
        read_expect(lane_reg(lane, int'(LANE_TAP_BASE) + 2 * p + 1), plan[PLAN_TAP_CHECK + 12 * check + 2 + 2 * p],
                    $sformatf("R6 frame: lane %0d TAP_Q%0d frozen", lane, p));
      end
      if (rif_edge - origin >= frame_length + (check == 0 ? 2300 : 3072)) begin
        fail("R6 frame: the bench read the taps after the end of the gap");
      end
    end
    note("R6 frame: taps of lane 2 frozen in its gap and of lane 0 in the downlink period");
    ahb_read(lane_reg(7, 1), data);
    if (data < 32'(frame_length / 16)) begin
      fail($sformatf("R15 frame: lane 7 completed %0d windows of 16 samples in over a period", data));
    end
  endtask

  // Register map, reset values and the responses of the slave
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] cycles;
    read_expect(REG_CTRL, 32'h0, "reset value of CTRL");
    read_expect(REG_STATUS, 32'h0, "reset value of STATUS");
    read_expect(REG_IRQ_EN, 32'h0, "reset value of IRQ_EN");
    read_expect(REG_ARM, 32'h0, "reset value of ARM");
    read_expect(REG_FRAME_PERIODS, 32'd150, "reset value of FRAME_PERIODS");
    read_expect(REG_UL_PATTERN, 32'hFFFF_FFFF, "reset value of UL_PATTERN");
    read_expect(REG_UL_UNIT, 32'h1, "reset value of UL_UNIT");
    read_expect(REG_R_NOISE, 32'h10, "reset value of R_NOISE");
    read_expect(REG_Q_NOISE, 32'h1, "reset value of Q_NOISE");
    read_expect(REG_P_INIT, 32'h4_0000, "reset value of P_INIT");
    read_expect(REG_CORR_CTRL, 32'h0, "reset value of CORR_CTRL");
    for (int p = 0; p < P; p++) begin
      read_expect(REG_DELAY + 16'(4 * p), 32'h0, "reset value of DELAY");
      read_expect(REG_DET_PATH + 16'(4 * p), 32'h0, "reset value of DET_PATH");
    end
    read_expect(REG_DET_CAND, 32'h0, "reset value of DET_CAND");
    read_expect(REG_HIST_PTR, 32'h0, "reset value of HIST_PTR");
    read_expect(REG_FRAME_COUNT, 32'h0, "reset value of FRAME_COUNT");
    read_expect(REG_GAIN_UPDATES, 32'h0, "reset value of GAIN_UPDATES");
    ahb_read(REG_CORE_CYCLES, cycles);
    ahb_read(REG_CORE_CYCLES, data);
    if (data == cycles) begin
      fail("CORE_CYCLES does not count");
    end

    // writable fields and their widths
    ahb_write(REG_DELAY, 32'hFFFF_FFFF);
    read_expect(REG_DELAY, 32'h0000_1FFF, "DELAY0 width");
    ahb_write(REG_DELAY, 32'h0);
    ahb_write(REG_R_NOISE, 32'hFFFF_FFFF);
    read_expect(REG_R_NOISE, 32'h00FF_FFFF, "R_NOISE width");
    ahb_write(REG_R_NOISE, 32'h10);

    // undefined offsets read zero, read-only registers ignore writes
    ahb_write(REG_ID, 32'h1234_5678);
    read_expect(REG_ID, 32'h5249_C000 + 32'(P), "ID after a write");
    ahb_write(REG_HIST_PTR, 32'h55);
    read_expect(REG_HIST_PTR, 32'h0, "HIST_PTR after a write");
    ahb_write(16'h0078, 32'hFFFF_FFFF);
    read_expect(16'h0078, 32'h0, "undefined offset 0x78");
    read_expect(16'h00FC, 32'h0, "undefined offset 0xFC");
    if (P < 5) begin
      read_expect(REG_DELAY + 16'(4 * P), 32'h0, "DELAY of a path beyond P");
    end

    // lane registers through the top
    read_expect(lane_reg(3, 0), 32'h0000_0A02, "LANE_CTRL reset value");
    ahb_write(lane_reg(3, 0), 32'hFFFF_FFFF);
    read_expect(lane_reg(3, 0), 32'h0000_0F03, "LANE_CTRL write mask");
    ahb_write(lane_reg(3, 0), 32'h0000_0A02);
    ahb_write(lane_reg(3, 1), 32'h1234);
    read_expect(lane_reg(3, 1), 32'h0, "MON_COUNT after a write");
    read_expect(lane_reg(6, 31), 32'h0, "undefined lane register");

    // responses that must be ERROR
    expect_error(1'b0, REG_STATUS, 3'd1, "halfword read");
    expect_error(1'b1, REG_CTRL, 3'd0, "byte write");
    expect_error(1'b0, REG_STATUS + 16'd2, 3'd2, "unaligned read");
    expect_error(1'b0, 16'h0500, 3'd2, "read of an unmapped address");
    expect_error(1'b1, 16'h0C00, 3'd2, "write to an unmapped address");
    expect_error(1'b0, 16'h1000, 3'd2, "read of an unmapped address");
    expect_error(1'b0, 16'h5000, 3'd2, "read of an unmapped address");
    expect_error(1'b0, 16'hC000, 3'd2, "read of an unmapped address");
    expect_error(1'b1, HISTORY_BASE, 3'd2, "write to the path history");
    read_expect(REG_CTRL, 32'h0, "CTRL after a refused byte write");

    // IDLE and BUSY get a zero-wait OKAY, pipelined between real transfers
    ahb_lock.get(1);
    ahb_align();
    op_write[0] = 1'b1;
    op_addr[0] = REG_P_INIT;
    op_wdata[0] = 32'h0012_3456;
    op_size[0] = 3'd2;
    op_trans[0] = 2'b10;
    op_write[1] = 1'b0;
    op_addr[1] = REG_P_INIT;
    op_size[1] = 3'd2;
    op_trans[1] = 2'b00;
    op_write[2] = 1'b0;
    op_addr[2] = REG_P_INIT;
    op_size[2] = 3'd2;
    op_trans[2] = 2'b10;
    op_write[3] = 1'b1;
    op_addr[3] = REG_CTRL;
    op_size[3] = 3'd2;
    op_trans[3] = 2'b01;
    op_write[4] = 1'b0;
    op_addr[4] = REG_ID;
    op_size[4] = 3'd2;
    op_trans[4] = 2'b10;
    ahb_run(5);
    ahb_lock.put(1);
    for (int i = 0; i < 5; i++) begin
      if (op_error[i]) begin
        fail($sformatf("pipelined transfer %0d answered ERROR", i));
      end
    end
    if (op_waits[1] != 0 || op_waits[3] != 0) begin
      fail($sformatf("IDLE and BUSY waited %0d and %0d cycles, expected none", op_waits[1], op_waits[3]));
    end
    if (op_rdata[2] != 32'h0012_3456 || op_rdata[4] != 32'h5249_C000 + 32'(P)) begin
      fail($sformatf("pipelined reads gave %08h and %08h", op_rdata[2], op_rdata[4]));
    end
    ahb_write(REG_P_INIT, 32'h4_0000);
    note("register map, reset values and slave responses checked");
  endtask

  // ---------------------------------------------------------------------------
  // Resets (R3, R4, R16)

  // Release a reset of one lane's clk_rif in mid-cycle and check what is lost around it
  task automatic rif_reset_alone(input int k);
    int edge_after;
    @(posedge clk_rif[0]);
    #(period_ns * 8.0 * 0.45);
    edge_after = rif_edge + 1;
    rst_rif_n[k] = 1'b0;
    loose_from[k] = edge_after - 2;
    loose_to[k] = edge_after;
    zero_from[k] = edge_after;
    zero_to[k] = edge_after + 8;
    #(period_ns * 8.0 * 4.0);
    rst_rif_n[k] = 1'b1;
    wait (rif_edge >= edge_after + 14);
  endtask

  // A core reset alone at its minimum length, an offset after the start of a transfer
  task automatic core_reset_during(input real offset_ns, input bit write);
    logic [31:0] data;
    bit error;
    int attempts;
    int released;
    ahb_write(REG_R_NOISE, 32'h0000_1234);
    fork
      begin
        ahb_access(write, write ? REG_R_NOISE : REG_ID, 32'h0000_4321, 3'd2, data, error);
      end
      begin
        #(offset_ns);
        for (int k = 0; k < LANES; k++) begin
          skip_from[k] = rif_edge - 4;
          skip_to[k] = rif_edge + 16;
        end
        rst_core_n = 1'b0;
        #(period_ns * 32.0);
        rst_core_n = 1'b1;
        released = hclk_edge;
      end
    join
    if (!error && !write && data != 32'h5249_C000 + 32'(P)) begin
      fail($sformatf("R3 resets: read of ID across rst_core_n returned %08h with OKAY", data));
    end

    // the first access after release is refused until the release reaches hclk
    wait (hclk_edge >= released + 1);
    ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
    if (!error) begin
      fail("R3 resets: access in the first hclk cycle after rst_core_n answered OKAY");
    end
    wait_ahb_ready(attempts);
    if (attempts > 4) begin
      fail($sformatf("R16 resets: %0d transfers refused after rst_core_n, more than its synchronizer explains", attempts));
    end
    read_expect(REG_R_NOISE, 32'h10, "R3 resets: R_NOISE after rst_core_n (a replayed write would show)");
    ahb_write(REG_R_NOISE, 32'h0000_0ABC);
    read_expect(REG_R_NOISE, 32'h0000_0ABC, "R3 resets: write and read back after rst_core_n");
  endtask

  // hresetn alone at its minimum length, some hclk cycles after a write starts
  task automatic ahb_reset_during(input int cycles);
    logic [31:0] data;
    bit error;
    logic [31:0] previous;
    previous = 32'h0000_1000 + 32'(cycles);
    ahb_write(REG_P_INIT, previous);
    fork
      begin
        ahb_access(1'b1, REG_P_INIT, 32'h0000_2000 + 32'(cycles), 3'd2, data, error);
      end
      begin
        repeat (cycles) begin
          @(posedge hclk);
        end
        #(DRIVE_NS);
        hresetn = 1'b0;
        repeat (8) begin
          @(posedge hclk);
        end
        #(DRIVE_NS);
      end
    join

    // a transfer in the first cycle after release waits for the core half and is served
    ahb_lock.get(1);
    hresetn = 1'b1;
    op_write[0] = 1'b0;
    op_addr[0] = REG_P_INIT;
    op_size[0] = 3'd2;
    op_trans[0] = 2'b10;
    op_write[1] = 1'b1;
    op_addr[1] = REG_P_INIT;
    op_wdata[1] = 32'h0000_3000 + 32'(cycles);
    op_size[1] = 3'd2;
    op_trans[1] = 2'b10;
    op_write[2] = 1'b0;
    op_addr[2] = REG_P_INIT;
    op_size[2] = 3'd2;
    op_trans[2] = 2'b10;
    ahb_run(3);
    ahb_lock.put(1);
    if (op_error[0] || op_error[1] || op_error[2]) begin
      fail($sformatf("R4 resets: transfers from the first hclk cycle after hresetn answered ERROR (%0b%0b%0b)",
                     op_error[0], op_error[1], op_error[2]));
    end
    if (op_rdata[0] != previous && op_rdata[0] != 32'h0000_2000 + 32'(cycles)) begin
      fail($sformatf("R4 resets: P_INIT reads %08h after hresetn, expected %08h or the interrupted write", op_rdata[0], previous));
    end
    if (op_rdata[2] != 32'h0000_3000 + 32'(cycles)) begin
      fail($sformatf("R4 resets: write after hresetn reads back %08h", op_rdata[2]));
    end
    #(300.0);
    read_expect(REG_P_INIT, 32'h0000_3000 + 32'(cycles), "R3 resets: P_INIT long after hresetn");
  endtask

  // test_mode high with scan_clk alone toggling: every register must then run from scan_clk, so
  // register accesses to the top and to the lanes work
  task automatic run_scan();
    int attempts;
    note("scan: test_mode high, scan_clk at 100 MHz, the other clock ports low");
    rst_core_n = 1'b0;
    rst_rif_n = '0;
    hresetn = 1'b0;
    repeat (8) begin
      @(posedge hclk);
    end
    #(DRIVE_NS);
    {rst_core_n, rst_rif_n, hresetn} = '1;
    wait_ahb_ready(attempts);
    note($sformatf("scan: ID read after %0d attempts", attempts));
    read_expect(REG_R_NOISE, 32'h10, "scan: R_NOISE reset value");
    ahb_write(REG_R_NOISE, 32'h0000_0ABC);
    read_expect(REG_R_NOISE, 32'h0000_0ABC, "scan: R_NOISE written and read back");
    for (int k = 0; k < LANES; k++) begin
      read_expect(lane_reg(k, 0), 32'h0000_0A02, $sformatf("scan: lane %0d LANE_CTRL reset value", k));
      ahb_write(lane_reg(k, 0), 32'((4 + k) << 8 | (k & 3)));
    end
    for (int k = 0; k < LANES; k++) begin
      read_expect(lane_reg(k, 0), 32'((4 + k) << 8 | (k & 3)), $sformatf("scan: lane %0d LANE_CTRL read back", k));
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    bit error;
    int attempts;

    // all resets together at their minimum lengths, from whatever state the simulator started in
    check_mode = CHECK_PASS;
    for (int k = 0; k < LANES; k++) begin
      skip_from[k] = -100;
      skip_to[k] = 16;
    end
    fork
      reset_all(32, 4, 8);
      begin
        wait (hresetn === 1'b1);
        ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error);
        if (!error) begin
          fail("R4 resets: access right after hresetn, with clk_core still in reset, answered OKAY");
        end
      end
    join
    xcheck = 1'b1;
    wait_ahb_ready(attempts);
    note($sformatf("R16 resets: all resets together at their minimum lengths; ID after %0d attempts", attempts));
    read_expect(REG_CTRL, 32'h0, "R16 resets: CTRL after reset");
    read_expect(REG_STATUS, 32'h0, "R16 resets: STATUS after reset");
    read_expect(lane_reg(5, int'(LANE_TAP_BASE)), 32'h0, "R16 resets: lane 5 TAP_I0 after reset");
    read_expect(lane_reg(5, 0), 32'h0000_0A02, "R16 resets: lane 5 LANE_CTRL after reset");
    check_register_map();

    // traffic with the sequencer counting and gains held at zero
    ahb_write(REG_Q_NOISE, 32'h0);
    ahb_write(REG_CORR_CTRL, 32'h1);
    ahb_write(REG_CTRL, 32'h1);
    strobe_at(rif_edge + 20 - origin, 0);
    wait_core(400);
    read_expect(REG_STATUS, 32'h0000_0100, "R16 resets: STATUS while counting");

    // each rif reset alone in mid-traffic
    for (int k = 0; k < LANES; k++) begin
      rif_reset_alone(k);
    end
    note("R16 resets: each rst_rif_n alone for 4 cycles; samples up to the fifth edge after release are lost");

    // hresetn alone in each cycle of a transfer, then a transfer in the first cycle after release
    for (int cycles = 0; cycles < 10; cycles++) begin
      ahb_reset_during(cycles);
    end
    read_expect(REG_STATUS, 32'h0000_0100, "R4 resets: counting goes on through hresetn");
    note("R3 R4 resets: hresetn alone in each of 10 hclk cycles of a write");

    // rst_core_n alone across the whole handshake, reads and writes
    for (int step = 0; step < 24; step++) begin
      core_reset_during(0.3 + step * 1.13, step % 2 == 1);
    end
    read_expect(REG_STATUS, 32'h0, "R16 resets: counters stop after rst_core_n");
    note("R3 resets: rst_core_n alone at 24 offsets across a transfer");

    // all three together in mid-traffic
    for (int k = 0; k < LANES; k++) begin
      skip_from[k] = rif_edge - 4;
      skip_to[k] = rif_edge + 24;
    end
    reset_all(32, 4, 8);
    wait_ahb_ready(attempts);
    read_expect(REG_R_NOISE, 32'h10, "R16 resets: R_NOISE after all resets");
    wait_core(400);
  endtask

  // ---------------------------------------------------------------------------
  // Residual expectations by sample range, for the restart, jump and power-up runs

  localparam int EXPECT_SKIP = 0;
  localparam int EXPECT_INPUT = 1;
  localparam int EXPECT_REPLICA = 2;
  localparam int EXPECT_EITHER = 3;
  localparam int EXPECT_INPUT_OR_IDLE = 4;
  localparam int EXPECT_IDLE = 5;
  localparam int EXPECT_REPLICA_OR_IDLE = 6;
  localparam int EXPECT_SHORT_MOVE = 7;
  localparam int EXPECT_MODEL = 8;
  localparam int EXPECT_MODEL_OR_INPUT = 9;
  localparam int SEGMENTS = 512;
  localparam int OPEN_END = 1 << 30;
  localparam int CONFIG_FRAMES = 32;
  localparam logic [LANES-1:0] ALL_LANES = '1;

  int segment_count = 0;
  int segment_from [SEGMENTS];
  int segment_to [SEGMENTS];
  int segment_mode [SEGMENTS];
  int segment_base [SEGMENTS];
  int segment_case [SEGMENTS];
  logic [LANES-1:0] segment_lanes [SEGMENTS];
  string segment_tag [SEGMENTS];
  int segment_first_input [SEGMENTS];
  int expect_checks = 0;
  int model_checks = 0;

  // replica model of each frame of a count: bank, delays and every lane's taps
  int count_frame = PERIOD;
  int config_source [CONFIG_FRAMES];
  int config_delay [CONFIG_FRAMES][5];
  longint config_tap_i [CONFIG_FRAMES][LANES][5];
  longint config_tap_q [CONFIG_FRAMES][LANES][5];
  logic [31:0] model_expect [int];

  // Expect mode for samples from .. to - 1 of the given lanes; a later range takes precedence over an
  // earlier one. The model modes take their residuals from the case file's count number case_index.
  function automatic void expect_range(input int from, input int to, input int mode, input int base,
                                       input string tag, input logic [LANES-1:0] lanes = ALL_LANES,
                                       input int case_index = 0);
    if (segment_count == SEGMENTS) begin
      $display("BENCH FAIL more than %0d expectation ranges", SEGMENTS);
      $finish;
    end
    segment_from[segment_count] = from;
    segment_to[segment_count] = to;
    segment_mode[segment_count] = mode;
    segment_base[segment_count] = base;
    segment_case[segment_count] = case_index;
    segment_lanes[segment_count] = lanes;
    segment_tag[segment_count] = tag;
    segment_first_input[segment_count] = -1;
    segment_count++;
  endfunction

  function automatic void clear_config();
    for (int f = 0; f < CONFIG_FRAMES; f++) begin
      config_source[f] = 0;
      for (int p = 0; p < 5; p++) begin
        config_delay[f][p] = 0;
        for (int k = 0; k < LANES; k++) begin
          config_tap_i[f][k][p] = 0;
          config_tap_q[f][k][p] = 0;
        end
      end
    end
  endfunction

  function automatic string iq_text(input logic [32:0] value);
    return $sformatf("valid %0b I %0d Q %0d", value[32], $signed(value[15:0]), $signed(value[31:16]));
  endfunction

  // Check every residual against the range that holds its sample and lane
  always @(posedge clk_rif[0]) begin
    int sample;
    int index;
    int formed;
    int mode;
    int run;
    int frame;
    int n;
    longint u_i [5];
    longint u_q [5];
    longint acc_i;
    longint acc_q;
    logic [32:0] got;
    logic [32:0] input_value;
    logic [32:0] model_value;
    logic [32:0] previous_out;
    logic [31:0] y;
    bit ok;
    int key;
    sample = rif_edge - 3;
    formed = -1;
    run = 0;
    frame = 0;
    n = 0;
    for (int k = 0; k < LANES; k++) begin
      index = -1;
      for (int i = segment_count - 1; i >= 0 && index < 0; i--) begin
        if (sample >= segment_from[i] && sample < segment_to[i] && segment_lanes[i][k]) begin
          index = i;
        end
      end
      mode = index < 0 ? EXPECT_SKIP : segment_mode[index];
      if (mode == EXPECT_SKIP) begin
        continue;
      end

      // regressors of the sample, once for every range that needs them
      if (index != formed) begin
        formed = index;
        run = sample - segment_base[index];
        frame = run / count_frame;
        frame = frame >= CONFIG_FRAMES ? CONFIG_FRAMES - 1 : frame;
        n = (run % count_frame) % PERIOD;
        for (int p = 0; p < P; p++) begin
          u_i[p] = 0;
          u_q[p] = 0;
          if (mode != EXPECT_INPUT && mode != EXPECT_INPUT_OR_IDLE && mode != EXPECT_IDLE) begin
            regressor(config_source[frame], config_delay[frame][p], n, u_i[p], u_q[p]);
          end
        end
      end
      got = {ant_out_valid[k], ant_out_iq[k]};
      input_value = driven[k][sample % RING];
      previous_out = captured[k][((sample - 1) % RING + RING) % RING];
      y = input_value[31:0];

      // the first sample of a count has no regressor words
      acc_i = 0;
      acc_q = 0;
      if (run > 0) begin
        for (int p = 0; p < P; p++) begin
          acc_i += config_tap_i[frame][k][p] * u_i[p] - config_tap_q[frame][k][p] * u_q[p];
          acc_q += config_tap_i[frame][k][p] * u_q[p] + config_tap_q[frame][k][p] * u_i[p];
        end
      end
      model_value = {1'b1, 16'(sat(longint'($signed(y[31:16])) - rnd(acc_q, 12), 16)),
                     16'(sat(longint'($signed(y[15:0])) - rnd(acc_i, 12), 16))};
      if (!input_value[32]) begin
        model_value = 33'h0;
      end

      // residuals that the reference model gives for the same case
      if (mode == EXPECT_MODEL || mode == EXPECT_MODEL_OR_INPUT) begin
        key = k << 24 | segment_case[index] << 16 | run;
        if (run < 0 || run >= PERIOD || !model_expect.exists(key)) begin
          fail($sformatf("%s: antenna %0d sample %0d of count %0d has no residual in the case file", segment_tag[index],
                         k, run, segment_case[index]));
          continue;
        end
        model_checks++;
        model_value = {1'b1, model_expect[key]};
      end else begin
        key = k << 24 | (run / count_frame) << 16 | n;
        if (mode != EXPECT_INPUT && mode != EXPECT_INPUT_OR_IDLE && mode != EXPECT_IDLE
            && run % count_frame == n && model_expect.exists(key)) begin
          model_checks++;
          if (model_value[31:0] != model_expect[key]) begin
            fail($sformatf("%s: the bench's replica for antenna %0d sample %0d of frame %0d differs from the model's",
                           segment_tag[index], k, n, run / count_frame));
          end
        end
      end

      expect_checks++;
      case (mode)
        EXPECT_INPUT: ok = got == input_value;
        EXPECT_REPLICA: ok = got == model_value;
        EXPECT_INPUT_OR_IDLE: ok = got == input_value || got == 33'h0;
        EXPECT_IDLE: ok = got == 33'h0;
        EXPECT_REPLICA_OR_IDLE: ok = got == model_value || got == 33'h0;
        EXPECT_SHORT_MOVE: ok = got == input_value || got == model_value || got == previous_out || got == 33'h0;
        EXPECT_MODEL: ok = got == model_value;
        EXPECT_MODEL_OR_INPUT: ok = got == model_value || got == input_value;
        default: begin
          if (segment_first_input[index] < 0 && got == model_value) begin
            ok = 1'b1;
          end else if (got == input_value) begin
            ok = 1'b1;
            if (segment_first_input[index] < 0) begin
              segment_first_input[index] = sample;
            end
          end else begin
            ok = 1'b0;
          end
        end
      endcase
      if (!ok) begin
        case (mode)
          EXPECT_INPUT: begin
            fail($sformatf("%s: antenna %0d sample %0d gives %s, expected its input %s", segment_tag[index], k,
                           sample, iq_text(got), iq_text(input_value)));
          end
          EXPECT_REPLICA: begin
            fail($sformatf("%s: antenna %0d sample %0d (%0d of frame %0d) gives %s, expected %s with the whole replica (input %s)",
                           segment_tag[index], k, sample, n, run / count_frame, iq_text(got), iq_text(model_value),
                           iq_text(input_value)));
          end
          EXPECT_INPUT_OR_IDLE: begin
            fail($sformatf("%s: antenna %0d sample %0d gives %s, expected its input %s or an invalid zero",
                           segment_tag[index], k, sample, iq_text(got), iq_text(input_value)));
          end
          EXPECT_IDLE: begin
            fail($sformatf("%s: antenna %0d sample %0d gives %s, expected an invalid zero", segment_tag[index], k,
                           sample, iq_text(got)));
          end
          EXPECT_REPLICA_OR_IDLE: begin
            fail($sformatf("%s: antenna %0d sample %0d (%0d of frame %0d) gives %s, expected %s with the whole replica or an invalid zero",
                           segment_tag[index], k, sample, n, run / count_frame, iq_text(got), iq_text(model_value)));
          end
          EXPECT_SHORT_MOVE: begin
            fail($sformatf("%s: antenna %0d sample %0d (%0d of frame %0d) gives %s, neither its input %s, the input less the whole replica %s, the residual before it %s nor an invalid zero",
                           segment_tag[index], k, sample, n, run / count_frame, iq_text(got), iq_text(input_value),
                           iq_text(model_value), iq_text(previous_out)));
          end
          EXPECT_MODEL: begin
            fail($sformatf("%s: antenna %0d sample %0d of count %0d gives %s, the model gives %s (input %s)",
                           segment_tag[index], k, run, segment_case[index], iq_text(got), iq_text(model_value),
                           iq_text(input_value)));
          end
          EXPECT_MODEL_OR_INPUT: begin
            fail($sformatf("%s: antenna %0d sample %0d of count %0d gives %s, neither its input %s nor the model's %s",
                           segment_tag[index], k, run, segment_case[index], iq_text(got), iq_text(input_value),
                           iq_text(model_value)));
          end
          default: begin
            fail($sformatf("%s: antenna %0d sample %0d (%0d of the count) gives %s, neither its input %s nor the input less the whole replica %s",
                           segment_tag[index], k, sample, run, iq_text(got), iq_text(input_value),
                           iq_text(model_value)));
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Steps of the restart, change, jump, converge and power-up runs

  // Write CTRL and return the samples captured at the start and at the end of the transfer
  task automatic write_ctrl(input logic [31:0] value, output int first, output int last);
    first = rif_edge;
    ahb_write(REG_CTRL, value);
    last = rif_edge;
  endtask

  // Strobe sample 0 of a new count at origin, phase core cycles before its clk_rif edge. Sample 0
  // has a zero replica, and so has sample 1 when the strobe comes at phase 0 or 1, too late for its
  // regressor words. Every later sample has the whole replica of the configured frame when model is set.
  task automatic mark_count(input int phase, input bit model, input string tag);
    int replica_from;
    strobe_at(0, phase);
    replica_from = phase < 2 ? 2 : 1;
    expect_range(origin, origin + replica_from, EXPECT_INPUT, 0,
                 $sformatf("%s, sample without regressor words after a strobe at phase %0d", tag, phase));
    expect_range(origin + replica_from, OPEN_END, model ? EXPECT_REPLICA : EXPECT_SKIP, origin, tag);
  endtask

  // Set run and mark sample 0 of a new count lead samples later; until then every residual is its input
  task automatic count_from_strobe(input int lead, input int phase, input bit model, input string tag);
    int first;
    int last;
    write_ctrl(32'h1, first, last);
    origin = rif_edge + lead;
    expect_range(first, origin, EXPECT_INPUT, 0, {tag, ", run set and no strobe yet"});
    mark_count(phase, model, tag);
  endtask

  // Clear run; from the end of the transfer every residual is its input, and in between each sample
  // has either the whole replica or none when checked is set
  task automatic stop_counting(input bit checked, input string tag, output int first, output int last);
    write_ctrl(32'h0, first, last);
    expect_range(first, OPEN_END, EXPECT_INPUT, 0, {tag, ", run cleared"});
    expect_range(first, last + 4, checked ? EXPECT_EITHER : EXPECT_SKIP, origin, {tag, ", run cleared in this span"});
  endtask

  // Read every lane's active taps into the replica model of every frame
  task automatic read_taps();
    logic [31:0] data;
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < P; p++) begin
        ahb_read(lane_reg(k, int'(LANE_TAP_BASE) + 2 * p), data);
        for (int f = 0; f < CONFIG_FRAMES; f++) begin
          config_tap_i[f][k][p] = longint'($signed(data));
        end
        ahb_read(lane_reg(k, int'(LANE_TAP_BASE) + 2 * p + 1), data);
        for (int f = 0; f < CONFIG_FRAMES; f++) begin
          config_tap_q[f][k][p] = longint'($signed(data));
        end
      end
    end
  endtask

  // Read one word of bank 0 into the waveform of source 0
  task automatic read_bank_word(input int w);
    logic [31:0] data;
    logic [191:0] word;
    for (int part = 0; part < 6; part++) begin
      ahb_read(BANK_BASE + 16'(32 * w + 4 * part), data);
      word[32 * part +: 32] = data;
    end
    for (int j = 0; j < 8; j++) begin
      wave[8 * w + j] = word[24 * j +: 24];
    end
  endtask

  // Move every clk_rif by cycles core cycles at its next rising edge, and return that edge. A slot
  // of four core cycles or fewer falls half way, so that the moved edge still rises from low.
  task automatic move_clocks(input int cycles, output int moved);
    @(posedge clk_rif[0]);
    if (8 + cycles < 1) begin
      $display("BENCH FAIL a move of %0d core cycles leaves no clk_rif cycle", cycles);
      $finish;
    end
    rif_rise = rif_rise + cycles;
    if (8 + cycles == 1) begin
      rif_fall_low = core_edge;
    end else if (8 + cycles <= 4) begin
      rif_fall = core_edge + (8 + cycles) / 2;
    end
    rif_offset = rif_offset + cycles;
    moved = rif_edge + 1;
  endtask

  // Wait for an hclk edge in the given cycle of the slot, so that the next transfer's address phase
  // follows it
  task automatic wait_slot_cycle(input int cycle);
    int guard;
    guard = 0;
    do begin
      ahb_edge();
      guard++;
    end while ((((core_edge - rif_offset) % 8) + 8) % 8 != cycle && guard < 64);
  endtask

  // Read a case file of make_defect_cases.py for this P
  logic [31:0] case_mem [32768];

  task automatic load_case(input string name);
    for (int i = 0; i < 32768; i++) begin
      case_mem[i] = '0;
    end
    $readmemh($sformatf("tests/cases/defect_%s_p%0d.hex", name, P), case_mem);
    if (case_mem[0] != 32'(P)) begin
      $display("BENCH FAIL tests/cases/defect_%s_p%0d.hex is missing or was made for other paths", name, P);
      $finish;
    end
    for (int j = 0; j < 2048; j++) begin
      wave[2048 + j] = case_mem[256 + j][23:0];
    end
    for (int i = 0; i < int'(case_mem[4]); i++) begin
      model_expect[int'(case_mem[4096 + 2 * i])] = case_mem[4097 + 2 * i];
    end
    note($sformatf("case %s: %0d paths, %0d residuals from the model", name, P, case_mem[4]));
  endtask

  // Residuals after a stop and a restart. The taps are left from a first count, then held still
  // with UL_PATTERN at zero, so that every residual of a later count is known exactly.
  task automatic run_restart();
    int first;
    int last;
    int stop_first [16];
    int stop_segment [16];
    int stop_base [16];
    int stop_cycle [16];
    int strobe_phase [16];
    clear_config();
    count_frame = 150 * PERIOD;
    for (int i = 0; i < 2048; i++) begin
      wave[i] = '0;
    end
    bring_up();
    own_samples = 1'b1;
    ahb_write(REG_R_NOISE, 32'h40);
    ahb_write(REG_Q_NOISE, 32'h4_0000);

    // count for 400 samples, so that the taps move away from zero
    count_from_strobe(20, 0, 1'b0, "restart: first count");
    wait_sample(400);
    stop_counting(1'b0, "restart: first stop", first, last);
    note($sformatf("restart: counted 400 samples, run cleared between samples %0d and %0d", first, last));

    // the taps and the words of bank 0 that the next counts read
    read_taps();
    for (int w = 0; w < 8; w++) begin
      read_bank_word(w);
    end
    read_bank_word(255);
    ahb_write(REG_UL_PATTERN, 32'h0);
    note($sformatf("restart: lane 0 path 0 tap I %0d Q %0d, path 1 tap I %0d Q %0d, read while stopped",
                   config_tap_i[0][0][0], config_tap_q[0][0][0], config_tap_i[0][0][1], config_tap_q[0][0][1]));
    wait (rif_edge >= last + 40);

    // set run without a strobe: nothing is counted and nothing subtracted
    write_ctrl(32'h1, first, last);
    expect_range(first, OPEN_END, EXPECT_INPUT, 0, "restart: run set again, no strobe yet");
    wait (rif_edge >= last + 200);
    read_expect(REG_STATUS, 32'h0, "restart: STATUS while waiting for the strobe");
    origin = rif_edge + 16;
    mark_count(1, 1'b1, "restart: count after the restart");
    note($sformatf("restart: run set again, 200 samples without a strobe, then frame 0 at sample %0d, strobe at phase 1",
                   origin));
    wait_sample(100);
    read_expect(REG_STATUS, 32'h0000_0100, "restart: STATUS while counting");

    // stops with their address phase in every cycle of the slot, each followed by a new count with
    // its strobe in every phase, paired with other stop cycles in the second round
    for (int i = 0; i < 16; i++) begin
      wait_sample(24 + i % 5);
      wait_slot_cycle(i % 8);
      stop_cycle[i] = i % 8;
      stop_base[i] = origin;
      stop_segment[i] = segment_count + 1;
      stop_counting(1'b1, $sformatf("restart: stop %0d", i), first, last);
      stop_first[i] = first;
      wait (rif_edge >= last + 12);
      strobe_phase[i] = (i + i / 8) % 8;
      count_from_strobe(16, strobe_phase[i], 1'b1, $sformatf("restart: count after stop %0d", i));
    end
    wait_sample(40);
    for (int i = 0; i < 16; i++) begin
      note($sformatf("restart: stop %0d, address phase after slot cycle %0d at sample %0d of its count, first sample without a replica %0d, next strobe at phase %0d",
                     i, stop_cycle[i], stop_first[i] - stop_base[i],
                     segment_first_input[stop_segment[i]] < 0 ? -1 : segment_first_input[stop_segment[i]] - stop_base[i],
                     strobe_phase[i]));
    end
  endtask

  // Read ARM and STATUS around frame start at sample frame of the count: the change is pending
  // until two samples before it and taken from two samples after it
  task automatic watch_change(input int frame, input logic [4:0] armed, input string tag);
    logic [31:0] arm;
    logic [31:0] status;
    int first;
    int last;
    int reads_before;
    int reads_after;
    reads_before = 0;
    reads_after = 0;
    wait_sample(frame - 96);
    while (rif_edge - origin < frame + 24) begin
      first = rif_edge - origin;
      ahb_read(REG_ARM, arm);
      ahb_read(REG_STATUS, status);
      last = rif_edge - origin;
      if (last < frame - 2) begin
        reads_before++;
        if (arm[4:0] != armed || status[3] || !status[9]) begin
          fail($sformatf("%s: ARM %08h and STATUS %08h read %0d to %0d samples before the frame start, expected ARM %02h pending and no change taken",
                         tag, arm, status, frame - last, frame - first, armed));
        end
      end else if (first > frame + 2) begin
        reads_after++;
        if (arm[4:0] != 5'h0 || !status[3] || status[9]) begin
          fail($sformatf("%s: ARM %08h and STATUS %08h read %0d samples after the frame start, expected the change taken",
                         tag, arm, status, first - frame));
        end
      end
    end
    note($sformatf("%s: ARM and STATUS read %0d times in the 12 blocks before the frame start and %0d times after it",
                   tag, reads_before, reads_after));
    if (reads_before < 10 || reads_after < 3) begin
      fail($sformatf("%s: too few reads around the frame start", tag));
    end
  endtask

  // A change is taken at its frame start and not before. One whose frame start counting never reaches
  // stays armed and is taken at a frame start of a later count.
  task automatic run_change();
    int first;
    int last;
    bring_up();
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), 32'(300 * (p + 1)));
    end
    count_from_strobe(20, 0, 1'b0, "change: first count");

    // new delays and a bank swap armed in frame 0, with run cleared 36 samples before frame 1
    wait_sample(1000);
    ahb_write(REG_ARM, 32'h3);
    read_expect(REG_STATUS, 32'h0000_0300, "change: STATUS with the change armed");
    wait_sample(PERIOD - 96);
    while (rif_edge - origin < PERIOD - 40) begin
      read_expect(REG_ARM, 32'h3, "change: ARM in the blocks before the stop");
      read_expect(REG_STATUS, 32'h0000_0300, "change: STATUS in the blocks before the stop");
    end
    wait_sample(PERIOD - 36);
    stop_counting(1'b0, "change: stop", first, last);
    note($sformatf("change: run cleared %0d to %0d samples before frame 1", PERIOD - (first - origin),
                   PERIOD - (last - origin)));
    if (last - origin >= PERIOD - 8) begin
      fail("change: the bench cleared run in the last block before frame 1, where the stop waits for the frame start");
    end
    read_expect(REG_ARM, 32'h3, "change: ARM after the stop");
    read_expect(REG_STATUS, 32'h0000_0200, "change: STATUS after the stop (pending, not counting, bank 0)");

    // a new count 24 samples later; its frame 0 takes nothing and its frame 1 takes the change
    wait (rif_edge >= last + 8);
    count_from_strobe(24, 0, 1'b0, "change: second count");
    strobe_at(PERIOD, 0);
    wait_sample(200);
    read_expect(REG_ARM, 32'h3, "change: ARM in frame 0 of the second count");
    read_expect(REG_STATUS, 32'h0000_0300, "change: STATUS in frame 0 of the second count");
    watch_change(PERIOD, 5'h03, "change: delays and swap at frame 1 of the second count");
    read_expect(REG_STATUS, 32'h0000_0508, "change: STATUS in frame 1 of the second count (bank 1 active)");
    read_expect(REG_ARM, 32'h0, "change: ARM in frame 1 of the second count");
    ahb_write(BANK_BASE + 16'd32 * 16'd3, 32'h0012_3456);
    expect_error(1'b1, BANK_BASE + 16'h2000 + 16'd32 * 16'd3, 3'd2, "change: write to bank 1, active after the swap");
    note("change: one word of each bank written after the swap");
  endtask

  // Restored taps with new delays and the other bank at frame 1, new delays alone at frame 2, and
  // every clk_rif moved together in the slot of frame 1's frame action and five times in frame 1. The
  // gains stay zero (UL_PATTERN and the restored covariance are zero), so every residual is known
  // exactly.
  task automatic run_jump();
    int moved;
    int first;
    int last;
    int moves [5] = '{3, -3, 5, 6, 7};
    load_case("jump");
    clear_config();
    count_frame = PERIOD;
    for (int f = 1; f < CONFIG_FRAMES; f++) begin
      config_source[f] = 1;
      for (int p = 0; p < P; p++) begin
        config_delay[f][p] = int'(f == 1 ? case_mem[8 + p] : case_mem[16 + p]);
        for (int k = 0; k < LANES; k++) begin
          config_tap_i[f][k][p] = longint'($signed(case_mem[128 + 10 * k + 2 * p]));
          config_tap_q[f][k][p] = longint'($signed(case_mem[129 + 10 * k + 2 * p]));
        end
      end
    end
    bring_up();
    own_samples = 1'b1;
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    ahb_write(REG_UL_PATTERN, 32'h0);
    ahb_write(REG_Q_NOISE, 32'h0);
    count_from_strobe(20, 0, 1'b1, "jump");

    // bank 1, the record of set 5 and the delays, armed for frame 1
    write_bank(1, 1);
    for (int i = 0; i < 64; i++) begin
      ahb_write(STATE_BASE + 16'(5 * 'h100 + 4 * i), case_mem[32 + i]);
    end
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 + p]);
    end
    ahb_write(REG_ARM, 32'h0000_500B);
    if (rif_edge - origin > PERIOD - 128) begin
      fail("jump: the bench armed the change for frame 1 too late");
    end
    note($sformatf("jump: restore of set 5, bank swap and delays %0d %0d %0d armed at sample %0d", case_mem[8],
                   case_mem[9], case_mem[10], rif_edge - origin));

    // Shorten the slot that carries the frame action of frame 1 to four core cycles, so that the action
    // goes out late, in the first cycle of the next slot. The frame's strobe follows the moved edges.
    wait_sample(PERIOD - 3);
    move_clocks(-4, moved);
    if (moved != origin + PERIOD - 1) begin
      fail($sformatf("jump: the bench moved the edge of sample %0d instead of the last sample of frame 0",
                     moved - origin));
    end
    strobe_at(PERIOD, 0);
    for (int n = moved - 1; n <= moved + 1; n++) begin
      expect_range(n, n + 1, EXPECT_EITHER, origin, "jump: clk_rif move at the frame action");
    end
    note($sformatf("jump: every clk_rif moved by -4 core cycles at sample %0d of frame 0, in the frame action's slot",
                   moved - origin));

    // moves of clk_rif in frame 1; only the samples at each move go unchecked
    for (int i = 0; i < 5; i++) begin
      wait_sample(PERIOD + 1000 + 1500 * i);
      move_clocks(moves[i], moved);
      expect_range(moved - 1, moved + 2, EXPECT_SKIP, 0, "jump: clk_rif move");
      note($sformatf("jump: every clk_rif moved by %0d core cycles at sample %0d of frame 1", moves[i],
                     moved - origin - PERIOD));
    end

    // new delays alone for frame 2, whose strobe follows the moved edges
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[16 + p]);
    end
    ahb_write(REG_ARM, 32'h1);
    strobe_at(2 * PERIOD, 0);
    wait_sample(2 * PERIOD + 40);
    read_expect(REG_STATUS, 32'h0000_0508, "jump: STATUS at frame 2 (no early or missing strobe after the moves)");
    read_expect(REG_FRAME_COUNT, 32'h2, "jump: FRAME_COUNT at frame 2");
    wait_sample(2 * PERIOD + 600);

    // Stop and count again with the strobe in every phase, on the bank, delays and taps of frame 2.
    // Path 1's delay is 14 modulo 32, so the first counted sample takes its words across a word
    // boundary of the bank, which the words held while waiting for the strobe do not cover.
    config_source[0] = config_source[2];
    for (int p = 0; p < P; p++) begin
      config_delay[0][p] = config_delay[2][p];
      for (int k = 0; k < LANES; k++) begin
        config_tap_i[0][k][p] = config_tap_i[2][k][p];
        config_tap_q[0][k][p] = config_tap_q[2][k][p];
      end
    end
    if (config_delay[0][1] % 32 != 14) begin
      fail($sformatf("jump: path 1's delay of frame 2 is %0d, not 14 modulo 32", config_delay[0][1]));
    end
    for (int phase = 0; phase < 8; phase++) begin
      stop_counting(1'b1, $sformatf("jump: stop before the count with its strobe at phase %0d", phase), first, last);
      wait (rif_edge >= last + 12);
      count_from_strobe(16, phase, 1'b1, $sformatf("jump: count with its strobe at phase %0d", phase));
      wait_sample(40);
    end
    note($sformatf("jump: %0d residuals checked, %0d of them also against the model", expect_checks, model_checks));
  endtask

  // Tracking of the interference of the case at the reset values of R_NOISE, Q_NOISE and P_INIT, and
  // at extreme settings, one setting a frame from a clear at its start
  task automatic run_converge();
    localparam int SETTINGS = 4;
    localparam int W = 10;
    logic [23:0] r_noise [SETTINGS] = '{24'h10, 24'h10, 24'h0, 24'hFF_FFFF};
    logic [23:0] q_noise [SETTINGS] = '{24'h1, 24'h1, 24'h0, 24'hFF_FFFF};
    logic [22:0] p_init [SETTINGS] = '{23'h4_0000, 23'h40_0000, 23'h7F_FFFF, 23'h1};
    int last_count [LANES];
    int last_read [LANES];
    int lane;
    int setting;
    int first;
    int last;
    int frame;
    int windows;
    real worst [SETTINGS];
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] input_mean;
    logic [31:0] resid_mean;
    real ratio;
    load_case("converge");
    for (int i = 0; i < PLAN_WORDS; i++) begin
      plan[i] = '0;
    end
    plan[PLAN_PATHS] = 32'(P);
    plan[PLAN_NOISE] = case_mem[2];
    plan[PLAN_SEED] = case_mem[3];
    for (int q = 0; q < P; q++) begin
      plan[PLAN_SOURCE + q] = 32'h1;
      plan[PLAN_DELAY + q] = case_mem[8 + q];
      for (int k = 0; k < LANES; k++) begin
        plan[PLAN_TAPS + 16 * k + 2 * q] = case_mem[128 + 10 * k + 2 * q];
        plan[PLAN_TAPS + 16 * k + 2 * q + 1] = case_mem[129 + 10 * k + 2 * q];
      end
    end
    build_stimulus();
    bring_up();
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 + p]);
    end
    use_plan = 1'b1;
    count_from_strobe(20, 0, 1'b0, "converge");
    for (int f = 1; f <= SETTINGS; f++) begin
      strobe_at(f * PERIOD, 0);
    end
    write_bank(1, 1);
    ahb_write(REG_ARM, 32'h13);
    note($sformatf("converge: delays, swap and clear armed for frame 1 at sample %0d", rif_edge - origin));
    for (int s = 0; s < SETTINGS; s++) begin
      worst[s] = 1000.0;
    end

    // Read every lane's monitor in turn; frame f runs setting f - 1. The last frame ends after three
    // windows that follow its first one, to keep the run short.
    for (int k = 0; k < LANES; k++) begin
      last_count[k] = -1;
      last_read[k] = 0;
    end
    lane = 0;
    setting = 0;
    windows = 0;
    while (rif_edge - origin < SETTINGS * PERIOD + 4 * (1 << W) + 256) begin
      frame = (rif_edge - origin) / PERIOD;
      if (frame >= 1 && setting == frame - 1 && rif_edge - origin >= frame * PERIOD + 8) begin
        ahb_write(REG_R_NOISE, 32'(r_noise[setting]));
        ahb_write(REG_Q_NOISE, 32'(q_noise[setting]));
        if (setting + 1 < SETTINGS) begin
          ahb_write(REG_P_INIT, 32'(p_init[setting + 1]));
          ahb_write(REG_ARM, 32'h10);
        end
        note($sformatf("converge: frame %0d runs R_NOISE %06h Q_NOISE %06h from a clear with P_INIT %06h", frame,
                       r_noise[setting], q_noise[setting], p_init[setting]));
        setting++;
      end
      first = rif_edge - origin;
      ahb_read(lane_reg(lane, 1), count_before);
      ahb_read(lane_reg(lane, 2), input_mean);
      ahb_read(lane_reg(lane, 3), resid_mean);
      ahb_read(lane_reg(lane, 1), count_after);
      last = rif_edge - origin;
      if (count_before == count_after && int'(count_before) != last_count[lane]) begin

        // the window ended after the last read that saw the previous count
        frame = (last_read[lane] - (1 << W)) / PERIOD;
        if (int'(count_before) == last_count[lane] + 1 && frame >= 1 && frame <= SETTINGS &&
            last_read[lane] - (1 << W) - 8 >= frame * PERIOD + (1 << W) && last + 8 <= (frame + 1) * PERIOD) begin
          windows++;
          ratio = 10.0 * $log10((real'(input_mean) + 1.0) / (real'(resid_mean) + 1.0));
          if (ratio < worst[frame - 1]) begin
            worst[frame - 1] = ratio;
          end
          if (resid_mean > input_mean) begin
            fail($sformatf("converge: lane %0d in frame %0d (R_NOISE %06h Q_NOISE %06h P_INIT %06h): MON_RESID %0d above MON_INPUT %0d",
                           lane, frame, r_noise[frame - 1], q_noise[frame - 1], p_init[frame - 1], resid_mean,
                           input_mean));
          end
          if (frame == 1 && real'(resid_mean) * 1000.0 > real'(input_mean)) begin
            fail($sformatf("converge: lane %0d at the reset values cancels %0.1f dB (MON_INPUT %0d, MON_RESID %0d), less than 30 dB",
                           lane, ratio, input_mean, resid_mean));
          end
        end
        last_count[lane] = int'(count_before);
      end
      if (count_before == count_after) begin
        last_read[lane] = first;
      end

      // leave the bus idle between rounds of the eight lanes, which keeps the simulation fast
      lane = (lane + 1) % LANES;
      if (lane == 0) begin
        wait (rif_edge >= origin + last + 160);
      end
    end
    for (int s = 0; s < SETTINGS; s++) begin
      note($sformatf("converge: frame %0d (R_NOISE %06h Q_NOISE %06h P_INIT %06h): least cancellation %0.1f dB",
                     s + 1, r_noise[s], q_noise[s], p_init[s], worst[s]));
    end
    if (windows < 3 * SETTINGS * LANES) begin
      fail($sformatf("converge: only %0d monitor windows judged", windows));
    end
    note($sformatf("converge: %0d monitor windows judged", windows));
  endtask

  // Set run and have the strobe sampled lead core cycles after the write can land, which the bridge
  // allows from about 8 core cycles after the address phase. The count then starts at the sample that
  // the strobe marks, and every residual up to the stop in block stop_block comes from the case file's
  // count number count. GAIN_UPDATES must then read the updates of every earlier count, and the run
  // bit's write alone must change nothing.
  task automatic prerun_count(input int count, input int lead, input int stop_block, inout int updates,
                              input string tag);
    int address_edge;
    int strobe_edge;
    int marked;
    int phase;
    int first;
    ahb_lock.get(1);
    ahb_align();
    ahb_lock.put(1);
    first = rif_edge;
    fork
      ahb_write(REG_CTRL, 32'h1);
      begin
        @(posedge hclk);
        address_edge = core_edge;
        strobe_edge = address_edge + 10 + lead;
        marked = (strobe_edge - rif_offset + 7) / 8;
        phase = 8 * marked + rif_offset - strobe_edge;
        origin = marked;
        strobe_edges[strobe_next % 16] = strobe_edge;
        strobe_next++;
        expect_range(first, origin, EXPECT_INPUT, 0, {tag, ", run set and no strobe yet"});
        expect_range(origin, origin + (phase < 2 ? 2 : 1), EXPECT_INPUT, 0,
                     $sformatf("%s, sample without regressor words after a strobe at phase %0d", tag, phase));
        expect_range(origin + (phase < 2 ? 2 : 1), OPEN_END, EXPECT_MODEL, origin, tag, ALL_LANES, count);
      end
    join
    note($sformatf("%s: strobe sampled %0d core cycles after the address phase of the run bit's write, at phase %0d",
                   tag, strobe_edge - address_edge, phase));
    if (lead >= 240) begin
      wait (core_edge >= address_edge + 200);
      read_expect(REG_GAIN_UPDATES, 32'(updates), {tag, ": GAIN_UPDATES while waiting for the strobe"});
      read_expect(REG_STATUS, 32'h0, {tag, ": STATUS while waiting for the strobe"});
      if (rif_edge >= origin) begin
        fail({tag, ": the bench read GAIN_UPDATES after the strobe"});
      end
    end

    stop_model_count(count, stop_block, updates, tag);
  endtask

  // Clear run in block stop_block of the count, after its gains and before those of the next block.
  // Every residual up to the stop comes from the case file's count number count, and GAIN_UPDATES
  // must then count the update that the stop keeps. Return the sample at the end of the write.
  int stopped_at = 0;

  task automatic stop_model_count(input int count, input int stop_block, inout int updates, input string tag);
    int first;
    int last;
    wait_sample(8 * stop_block);
    write_ctrl(32'h0, first, last);
    expect_range(first, OPEN_END, EXPECT_INPUT, 0, {tag, ", run cleared"});
    expect_range(first, last + 4, EXPECT_MODEL_OR_INPUT, origin, {tag, ", run cleared in this span"}, ALL_LANES,
                 count);
    if (last + 4 - origin > 8 * stop_block + 8) begin
      fail($sformatf("%s: the bench cleared run too late, at sample %0d of the count", tag, last - origin));
    end

    // the update kept by the stop ends within a block of the stop
    updates += stop_block + 1;
    wait (rif_edge >= last + 16);
    read_expect(REG_GAIN_UPDATES, 32'(updates), {tag, ": GAIN_UPDATES after the stop"});
    stopped_at = last;
  endtask

  // Write the case's waveform into bank 0 in frame 1 of a count that swaps to bank 1, since the active
  // bank refuses writes
  task automatic write_bank_zero(input string name);
    int first;
    int last;
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    count_from_strobe(20, 0, 1'b0, {name, ": first count"});
    strobe_at(PERIOD, 0);
    ahb_write(REG_ARM, 32'h2);
    wait_sample(PERIOD + 40);
    read_expect(REG_STATUS, 32'h0000_0508, {name, ": STATUS in frame 1 (bank 1 active)"});
    write_bank(0, 1);
    stop_counting(1'b0, {name, ": first count"}, first, last);
    wait (rif_edge >= last + 12);
  endtask

  // Reset the core alone, which leaves zero taps and covariance, and bank 0 and zero delays in force
  task automatic prerun_core_reset(input string name);
    int attempts;
    int released;
    expect_range(rif_edge, OPEN_END, EXPECT_SKIP, 0, {name, ": core reset"});
    rst_core_n = 1'b0;
    #(period_ns * 32.0);
    rst_core_n = 1'b1;
    released = rif_edge;
    expect_range(released + 24, OPEN_END, EXPECT_INPUT, 0, {name, ": after the core reset"});
    wait_ahb_ready(attempts);
    read_expect(REG_GAIN_UPDATES, 32'h0, {name, ": GAIN_UPDATES after rst_core_n"});
    ahb_write(REG_R_NOISE, case_mem[5]);
    ahb_write(REG_Q_NOISE, case_mem[6]);
    wait (rif_edge >= released + 30);
  endtask

  // The engine's full update of block 1 of frame 0, whenever the strobe comes after run is set, and
  // nothing updated or counted before the count starts. Bank 0 is written while a swap has made it
  // inactive, and rst_core_n then makes it active again with zero delays, taps and covariance.
  task automatic run_prerun();
    int first;
    int last;
    int updates;
    int stop_block;
    load_case("prerun");
    stop_block = int'(case_mem[7]);
    bring_up();
    own_samples = 1'b1;

    write_bank_zero("prerun");

    // counts from zero taps and covariance with the strobe 40 slots, 16 slots, at once and 4 slots
    // after run is set
    prerun_core_reset("prerun");
    updates = 0;
    prerun_count(0, 320, stop_block, updates, "prerun: count 0, strobe 40 slots after run is set");
    prerun_count(1, 120, stop_block, updates, "prerun: count 1, strobe 16 slots after run is set");
    prerun_count(2, 0, stop_block, updates, "prerun: count 2, strobe in the slot of the run bit's write");
    prerun_count(3, 28, stop_block, updates, "prerun: count 3, strobe 4 slots after run is set");

    // run set for 190 slots without a strobe and cleared, then count 0 again
    prerun_core_reset("prerun");
    write_ctrl(32'h1, first, last);
    wait (rif_edge >= last + 190);
    read_expect(REG_GAIN_UPDATES, 32'h0, "prerun: GAIN_UPDATES after 190 slots of waiting for a strobe");
    read_expect(REG_STATUS, 32'h0, "prerun: STATUS while waiting for a strobe");
    write_ctrl(32'h0, first, last);
    read_expect(REG_GAIN_UPDATES, 32'h0, "prerun: GAIN_UPDATES after a start that ended before any strobe");
    wait (rif_edge >= last + 16);
    note("prerun: run set for 190 slots without a strobe and cleared again");
    updates = 0;
    prerun_count(0, 320, stop_block, updates, "prerun: count 0 again, strobe 40 slots after run is set");
    note($sformatf("prerun: %0d residuals checked, %0d of them against the model", expect_checks, model_checks));
    if (model_checks < 5 * 8 * 8 * stop_block) begin
      fail($sformatf("prerun: only %0d residuals checked against the model", model_checks));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Steps of the startwin run

  localparam int FROZEN_HEAD = 24;
  localparam int FROZEN_TAIL = 16;

  // Check the residuals already captured for samples from .. to - 1 against the case file's count
  // number count, or against their inputs when model is clear
  function automatic void check_captured(input int from, input int to, input int count, input bit model,
                                         input string tag);
    logic [32:0] got;
    logic [32:0] want;
    int key;
    for (int sample = from; sample < to; sample++) begin
      for (int k = 0; k < LANES; k++) begin
        got = captured[k][sample % RING];
        want = driven[k][sample % RING];
        if (model) begin
          key = k << 24 | count << 16 | (sample - origin);
          if (!model_expect.exists(key)) begin
            fail($sformatf("%s: antenna %0d sample %0d of count %0d has no residual in the case file", tag, k,
                           sample - origin, count));
            continue;
          end
          want = {1'b1, model_expect[key]};
          model_checks++;
        end
        expect_checks++;
        if (got != want) begin
          fail($sformatf("%s: antenna %0d sample %0d of count %0d gives %s, %s %s (input %s)", tag, k,
                         sample - origin, count, iq_text(got), model ? "the model gives" : "expected its input",
                         iq_text(want), iq_text(driven[k][sample % RING])));
        end
      end
    end
  endfunction

  // Set run with the strobe sampled lead core cycles after the address phase of the write. The write
  // takes effect somewhere within its transfer, so the strobe either starts the count or is ignored.
  // The bench tells which from samples 2 and 3, which differ from their inputs on some lane only in a
  // count, and after an ignored strobe marks the count with a strobe 12 samples later. Either way every
  // residual up to the stop in block stop_block comes from the case file's count number count.
  task automatic strobe_near_run(input int count, input int lead, input int stop_block, inout int updates,
                                 input string tag);
    int address_edge;
    int strobe_edge;
    int phase;
    int first;
    int replica_from;
    bit started;
    logic [31:0] status;
    ahb_lock.get(1);
    ahb_align();
    ahb_lock.put(1);
    first = rif_edge;
    fork
      ahb_write(REG_CTRL, 32'h1);
      begin
        @(posedge hclk);
        address_edge = core_edge;
        strobe_edge = address_edge + lead;
        origin = (strobe_edge - rif_offset + 7) / 8;
        phase = 8 * origin + rif_offset - strobe_edge;
        strobe_edges[strobe_next % 16] = strobe_edge;
        strobe_next++;
        replica_from = phase < 2 ? 2 : 1;
        expect_range(first, origin + replica_from, EXPECT_INPUT, 0,
                     $sformatf("%s, before the strobe or without regressor words after it at phase %0d", tag, phase));
        expect_range(origin + replica_from, origin + 4, EXPECT_MODEL_OR_INPUT, origin, tag, ALL_LANES, count);
      end
    join

    // decide from samples 2 and 3 once the capture has taken sample 3
    wait (rif_edge >= origin + 6);
    #(DRIVE_NS);
    started = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      for (int sample = origin + 2; sample < origin + 4; sample++) begin
        started |= captured[k][sample % RING] != driven[k][sample % RING];
      end
    end
    if (started) begin
      check_captured(origin + replica_from, origin + 4, count, 1'b1, tag);
      expect_range(origin + 4, OPEN_END, EXPECT_MODEL, origin, tag, ALL_LANES, count);
      note($sformatf("%s: strobe sampled %0d core cycles after the address phase (slot cycle %0d of the address phase), at phase %0d, started the count",
                     tag, lead, ((address_edge - rif_offset - 2) % 8 + 8) % 8, phase));
    end else begin
      check_captured(origin + 1, origin + 4, count, 1'b0, {tag, ", strobe ignored"});
      expect_range(origin + 4, origin + 13, EXPECT_INPUT, 0, {tag, ", strobe ignored"});
      note($sformatf("%s: strobe sampled %0d core cycles after the address phase (slot cycle %0d of the address phase), at phase %0d, was ignored",
                     tag, lead, ((address_edge - rif_offset - 2) % 8 + 8) % 8, phase));
      origin = origin + 12;
      strobe_at(0, 4);
      expect_range(origin + 1, OPEN_END, EXPECT_MODEL, origin, {tag, ", count at the next strobe"}, ALL_LANES, count);
    end
    ahb_read(REG_STATUS, status);
    if (status[8] != started) begin
      fail($sformatf("%s: STATUS reads %08h after the strobe, counting must be %0b", tag, status, started));
    end
    stop_model_count(count, stop_block, updates, tag);
  endtask

  // Reset the core alone and set run with the first write that the bridge accepts after the release,
  // then have a strobe sampled two core cycles after that write's transfer ends and another at the
  // 90th core edge after the release, both before the 105th. They must start nothing, and a strobe
  // after the engine's loading starts the case file's count 0.
  task automatic strobe_after_reset(input int stop_block, inout int updates);
    int released_edge;
    int released;
    int attempts;
    int strobe_edge;
    logic [31:0] unused;
    bit error;
    expect_range(rif_edge, OPEN_END, EXPECT_SKIP, 0, "startwin: core reset");
    rst_core_n = 1'b0;
    #(period_ns * 32.0);
    rst_core_n = 1'b1;
    released_edge = core_edge;
    released = rif_edge;
    expect_range(released + 24, OPEN_END, EXPECT_INPUT, 0, "startwin: after the core reset with run set early");

    // retry the write until the bridge is out of reset
    attempts = 0;
    do begin
      ahb_access(1'b1, REG_CTRL, 32'h1, 3'd2, unused, error);
      attempts++;
      if (attempts > 100) begin
        $display("BENCH FAIL the AHB slave still answers ERROR long after the core reset");
        $finish;
      end
    end while (error);
    strobe_edge = core_edge + 2;
    note($sformatf("startwin: CTRL = 1 accepted at the %0d. attempt, its transfer ended at core edge %0d after the release, strobe at edge %0d",
                   attempts, core_edge - released_edge, strobe_edge - released_edge));
    if (strobe_edge - released_edge >= 90) begin
      fail($sformatf("startwin: the run bit's write ends at core edge %0d after the release, too late for a strobe before the 90th",
                     core_edge - released_edge));
    end
    strobe_edges[strobe_next % 16] = strobe_edge;
    strobe_next++;
    strobe_edges[strobe_next % 16] = released_edge + 90;
    strobe_next++;
    ahb_write(REG_R_NOISE, case_mem[5]);
    ahb_write(REG_Q_NOISE, case_mem[6]);
    wait (core_edge >= released_edge + 96);
    read_expect(REG_STATUS, 32'h0, "startwin: STATUS after two strobes before the 105th core edge after the release");

    // a strobe well after the engine's loading starts count 0
    wait (core_edge >= released_edge + 400);
    read_expect(REG_GAIN_UPDATES, 32'h0, "startwin: GAIN_UPDATES before the first counted strobe");
    origin = rif_edge + 8;
    strobe_at(0, 3);
    expect_range(origin, origin + 1, EXPECT_INPUT, 0, "startwin: count 0 after the core reset, sample 0");
    expect_range(origin + 1, OPEN_END, EXPECT_MODEL, origin, "startwin: count 0 after the core reset", ALL_LANES, 0);
    stop_model_count(0, stop_block, updates, "startwin: count 0 after the core reset");
  endtask

  // Counts on the taps that count 0 left, held with UL_PATTERN at zero. Each count arms the next delay
  // set in frame 0, and run is cleared and set again in the last block of frame 0, so the counters stop
  // at the start of frame 1, where the change is taken. A strobe 0, 1 or 48 core cycles after frame
  // 1's clk_rif edge, and in the first count another one 88 cycles after it, comes within 101 core
  // cycles of the stop and must start nothing. The next count starts at a strobe 40 samples later,
  // on the delays taken.
  task automatic frozen_counts(input int first_count, input int updates);
    int late [3] = '{0, 1, 48};
    int phase [4] = '{4, 6, 1, 3};
    int first;
    int last;
    int count;
    int replica_from;
    logic [31:0] status;
    string tag;
    ahb_write(REG_UL_PATTERN, 32'h0);
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 + p]);
    end
    write_ctrl(32'h1, first, last);
    origin = rif_edge + 16;
    expect_range(first, origin, EXPECT_INPUT, 0, "startwin: run set for the frozen counts, no strobe yet");
    for (int step = 0; step < 4; step++) begin
      count = first_count + step;
      tag = $sformatf("startwin: frozen count %0d", step);
      replica_from = phase[step] < 2 ? 2 : 1;
      strobe_at(0, phase[step]);
      expect_range(origin, origin + replica_from, EXPECT_INPUT, 0,
                   $sformatf("%s, sample without regressor words after a strobe at phase %0d", tag, phase[step]));
      expect_range(origin + replica_from, origin + FROZEN_HEAD, EXPECT_MODEL, origin, tag, ALL_LANES, count);

      // last count: stop in its first samples
      if (step == 3) begin
        wait_sample(16);
        write_ctrl(32'h0, first, last);
        expect_range(first, OPEN_END, EXPECT_INPUT, 0, {tag, ", run cleared"});
        expect_range(first, last + 4, EXPECT_MODEL_OR_INPUT, origin, {tag, ", run cleared in this span"}, ALL_LANES,
                     count);
        wait (rif_edge >= last + 16);
        read_expect(REG_GAIN_UPDATES, 32'(updates), {tag, ": GAIN_UPDATES with UL_PATTERN at zero"});
        break;
      end

      // frame 0 exact at its end, frame 1 stopped from its second sample on. The first sample of
      // frame 1 gets its regressor words before the stop, on the new delays, and is left unchecked.
      expect_range(origin + FROZEN_HEAD, origin + PERIOD - FROZEN_TAIL, EXPECT_SKIP, 0, tag);
      expect_range(origin + PERIOD - FROZEN_TAIL, origin + PERIOD, EXPECT_MODEL, origin,
                   {tag, ", end of frame 0"}, ALL_LANES, count);
      expect_range(origin + PERIOD, origin + PERIOD + 1, EXPECT_SKIP, 0, tag);
      expect_range(origin + PERIOD + 1, OPEN_END, EXPECT_INPUT, 0,
                   $sformatf("%s, stopped at frame 1, strobe %0d core cycles after its clk_rif edge", tag, late[step]));
      strobe_at(PERIOD + late[step] / 8, -(late[step] % 8));
      if (step == 0) begin
        strobe_at(PERIOD + 11, 0);
      end

      // arm the next delay set
      wait_sample(40);
      if (step > 0) begin
        for (int p = 0; p < P; p++) begin
          ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 * (step + 1) + p]);
        end
      end
      ahb_write(REG_ARM, 32'h1);

      // clear and set run in the last block of frame 0
      wait_sample(PERIOD - 7);
      write_ctrl(32'h0, first, last);
      write_ctrl(32'h1, first, last);
      if (last >= origin + PERIOD - 1) begin
        fail($sformatf("%s: the bench set run again too late, at sample %0d", tag, last - origin));
      end
      wait_sample(PERIOD + 8);
      ahb_read(REG_STATUS, status);
      if (status[8]) begin
        fail($sformatf("%s: STATUS reads %08h after the stop at frame 1 and a strobe %0d core cycles late, counting must be 0",
                       tag, status, late[step]));
      end
      note($sformatf("%s: stopped at frame 1, strobe %0d core cycles after its clk_rif edge, STATUS %08h", tag,
                     late[step], status));
      origin = origin + PERIOD + 40;
    end
  endtask

  // Counts that start next to the run bit's arrival, next to the release of rst_core_n and next to a
  // stop at a frame start, each checked against the model from its start
  task automatic run_startwin();
    int updates;
    int first_block;
    int restart_block;
    load_case("startwin");
    first_block = int'(case_mem[7]);
    restart_block = int'(case_mem[1]);
    bring_up();
    own_samples = 1'b1;
    write_bank_zero("startwin");

    // count 0 from zero taps, then restarts 20 to 40 slots after each stop with the strobe 4 to 14
    // core cycles after the address phase of the run bit's write, so that it meets every slot cycle
    // of the run bit's arrival. The second round moves the address phase by half a slot.
    prerun_core_reset("startwin");
    updates = 0;
    prerun_count(0, 320, first_block, updates, "startwin: count 0, strobe 40 slots after run is set");
    for (int i = 0; i < 22; i++) begin
      wait (rif_edge >= stopped_at + 20 + (7 * i) % 21);
      wait_slot_cycle(i < 11 ? 0 : 4);
      strobe_near_run(i + 1, 4 + i % 11, restart_block, updates, $sformatf("startwin: count %0d", i + 1));
    end

    // run set at once after a core reset
    wait (rif_edge >= stopped_at + 12);
    updates = 0;
    strobe_after_reset(first_block, updates);

    // stops at a frame start that takes a delay change, from count 0's taps
    wait (rif_edge >= stopped_at + 12);
    prerun_core_reset("startwin");
    updates = 0;
    prerun_count(0, 320, first_block, updates, "startwin: count 0 again");
    wait (rif_edge >= stopped_at + 12);
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    frozen_counts(23, updates);
    note($sformatf("startwin: %0d residuals checked, %0d of them against the model", expect_checks, model_checks));
  endtask

  // Set the expectations next to a move of every clk_rif by cycles core cycles, which makes the slot
  // of sample moved - 1 that much longer or shorter. That sample and the two after it leave as their
  // input or with the whole replica. The two samples after a shortened slot leave as their input, and
  // at a slot of five core cycles or fewer the sample at the move may also repeat the residual before
  // it or leave as an invalid zero. Every other sample is exact.
  function automatic void expect_move(input int moved, input int cycles, input string tag);
    int at_move;
    at_move = moved - 1;
    if (cycles > 0) begin
      for (int n = at_move; n < at_move + 3; n++) begin
        expect_range(n, n + 1, EXPECT_EITHER, origin, tag);
      end
    end else begin
      expect_range(at_move, at_move + 1, 8 + cycles <= 5 ? EXPECT_SHORT_MOVE : EXPECT_EITHER, origin, tag);
      expect_range(at_move + 1, at_move + 3, EXPECT_INPUT, origin, {tag, ", sample after a shortened slot"});
    end
  endfunction

  // Move every clk_rif at sample at_move of the count, so that the slot of that sample is 8 + cycles
  // core cycles long
  task automatic move_at(input int at_move, input int cycles, input string tag);
    int moved;
    wait_sample(at_move - 1);
    move_clocks(cycles, moved);
    if (moved != origin + at_move + 1) begin
      fail($sformatf("%s: the bench moved the edge of sample %0d instead of sample %0d", tag, moved - origin,
                     at_move + 1));
    end
    expect_move(moved, cycles, tag);
    note($sformatf("%s: every clk_rif moved by %0d core cycles, a slot of %0d at sample %0d of frame %0d", tag,
                   cycles, 8 + cycles, (moved - 1 - origin) % PERIOD, (moved - 1 - origin) / PERIOD));
  endtask

  // Every clk_rif moved by each of -7 to -1 and +1 to +7 core cycles, once in mid-frame and once next to
  // a frame start that takes new delays, mostly with a bank swap, and at frame 1 a restore. The gains
  // stay zero (UL_PATTERN and the restored covariance are zero), so every residual is known exactly.
  task automatic run_moves();
    localparam int FRAMES = 14;
    logic [31:0] arm [FRAMES + 1];
    int delay_set [FRAMES + 1];
    int near_move [FRAMES + 1];
    int near_offset [FRAMES + 1];
    int away_move [FRAMES + 1];
    int away_sample [FRAMES + 1];
    int bank;
    logic [31:0] status;
    load_case("moves");
    for (int j = 0; j < 2048; j++) begin
      wave[j] = case_mem[8192 + j][23:0];
    end

    // the bank, delays and taps of every frame, from the case file's schedule
    clear_config();
    count_frame = PERIOD;
    bank = 0;
    for (int f = 1; f <= FRAMES; f++) begin
      arm[f] = case_mem[2400 + 8 * (f - 1)];
      delay_set[f] = int'(case_mem[2401 + 8 * (f - 1)]);
      near_move[f] = int'(case_mem[2402 + 8 * (f - 1)]);
      near_offset[f] = int'(case_mem[2403 + 8 * (f - 1)]);
      away_move[f] = int'(case_mem[2404 + 8 * (f - 1)]);
      away_sample[f] = int'(case_mem[2405 + 8 * (f - 1)]);
      bank = arm[f][1] ? 1 - bank : bank;
      config_source[f] = bank;
      for (int p = 0; p < P; p++) begin
        config_delay[f][p] = arm[f][0] ? int'(case_mem[8 + 8 * delay_set[f] + p]) : config_delay[f - 1][p];
        for (int k = 0; k < LANES; k++) begin
          config_tap_i[f][k][p] = longint'($signed(case_mem[128 + 10 * k + 2 * p]));
          config_tap_q[f][k][p] = longint'($signed(case_mem[129 + 10 * k + 2 * p]));
        end
      end
    end
    for (int f = FRAMES + 1; f < CONFIG_FRAMES; f++) begin
      config_source[f] = config_source[FRAMES];
      for (int p = 0; p < P; p++) begin
        config_delay[f][p] = config_delay[FRAMES][p];
        for (int k = 0; k < LANES; k++) begin
          config_tap_i[f][k][p] = config_tap_i[FRAMES][k][p];
          config_tap_q[f][k][p] = config_tap_q[FRAMES][k][p];
        end
      end
    end

    bring_up();
    own_samples = 1'b1;
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    ahb_write(REG_UL_PATTERN, 32'h0);
    ahb_write(REG_Q_NOISE, 32'h0);
    count_from_strobe(20, 0, 1'b1, "moves");

    // bank 1 and the record of set 5 for frame 1
    write_bank(1, 1);
    for (int i = 0; i < 64; i++) begin
      ahb_write(STATE_BASE + 16'(5 * 'h100 + 4 * i), case_mem[32 + i]);
    end

    for (int f = 1; f <= FRAMES; f++) begin

      // arm the change of frame f and move every clk_rif next to its start
      for (int p = 0; p < P; p++) begin
        ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 + 8 * delay_set[f] + p]);
      end
      ahb_write(REG_ARM, arm[f]);
      if (rif_edge - origin > f * PERIOD - 128) begin
        fail($sformatf("moves: the bench armed the change for frame %0d too late", f));
      end
      if (near_offset[f] < 0) begin
        move_at(f * PERIOD + near_offset[f], near_move[f], $sformatf("moves: frame %0d, ARM %04h", f, arm[f]));
        strobe_at(f * PERIOD, 0);
      end else begin
        strobe_at(f * PERIOD, 0);
        move_at(f * PERIOD + near_offset[f], near_move[f], $sformatf("moves: frame %0d, ARM %04h", f, arm[f]));
      end

      // the change is taken and the count keeps step with the strobes
      wait_sample(f * PERIOD + 40);
      ahb_read(REG_STATUS, status);
      checked_reads++;
      if (status[3:1] != 3'b100 || !status[8] || status[10] != config_source[f][0]) begin
        fail($sformatf("moves: STATUS %08h at frame %0d, expected the change taken, bank %0d and no early or missing strobe",
                       status, f, config_source[f]));
      end
      read_expect(REG_FRAME_COUNT, 32'(f), $sformatf("moves: FRAME_COUNT in frame %0d", f));
      ahb_write(REG_STATUS, 32'hF);

      // move every clk_rif in mid-frame, and write bank 0 once bank 1 is active
      move_at(f * PERIOD + away_sample[f], away_move[f], $sformatf("moves: mid-frame %0d", f));
      if (f == 1) begin
        write_bank(0, 0);
      end
    end
    wait_sample(FRAMES * PERIOD + 5000);
    note($sformatf("moves: %0d residuals checked, %0d of them also against the model", expect_checks, model_checks));
    if (model_checks < 800) begin
      fail($sformatf("moves: only %0d residuals checked against the model", model_checks));
    end
  endtask

  // Hold rst_rif_n[0] low for the given core cycles from a point phase core cycles after a clk_rif
  // edge, and expect on lane 0 the samples that such a reset loses, while the other lanes go on with
  // their whole replicas. The samples in the lane at the assertion may be lost, every sample from the
  // next edge up to the fifth edge after the release is an invalid zero, and the sample there is taken
  // or, next to an edge, the one after it. A reset shorter than the minimum length may lose any sample
  // up to there.
  task automatic lane_zero_reset(input int phase, input real cycles, input string tag);
    int asserted;
    int released;
    @(posedge clk_rif[0]);
    #(period_ns * (phase + 0.3));
    asserted = rif_edge;
    released = asserted + int'($floor((phase + 0.3 + cycles) / 8.0));
    rst_rif_n[0] = 1'b0;
    expect_range(asserted - 1, asserted + 1, EXPECT_REPLICA_OR_IDLE, origin,
                 {tag, ", sample in the lane at the assertion"}, 8'h01);
    if (cycles >= 32.0) begin
      expect_range(asserted + 1, released + 5, EXPECT_IDLE, origin, {tag, ", lane 0 in reset"}, 8'h01);
    end else begin
      expect_range(asserted + 1, released + 5, EXPECT_REPLICA_OR_IDLE, origin,
                   {tag, ", lane 0 in a reset shorter than the minimum"}, 8'h01);
    end
    expect_range(released + 5, released + 6, EXPECT_REPLICA_OR_IDLE, origin,
                 {tag, ", first sample after the release"}, 8'h01);
    #(period_ns * cycles);
    rst_rif_n[0] = 1'b1;
    if (rif_edge != released) begin
      fail($sformatf("%s: the bench released the reset after edge %0d, not %0d", tag, rif_edge, released));
    end
    note($sformatf("%s: rst_rif_n[0] low for %0.1f core cycles from %0d.3 core cycles after the edge of sample %0d of frame %0d",
                   tag, cycles, phase, (asserted - origin) % PERIOD, (asserted - origin) / PERIOD));
  endtask

  // Check STATUS and FRAME_COUNT after a frame start, then clear STATUS
  task automatic check_frame_status(input int frame, input string tag);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    checked_reads++;
    if (status[2:1] != 2'b00 || !status[8]) begin
      fail($sformatf("%s: STATUS %08h after the start of frame %0d, expected counting and no early or missing strobe",
                     tag, status, frame));
    end
    read_expect(REG_FRAME_COUNT, 32'(frame), $sformatf("%s: FRAME_COUNT in frame %0d", tag, frame));
    ahb_write(REG_STATUS, 32'hF);
  endtask

  // Resets of lane 0's radio interface alone while counting with restored taps, in several slot
  // phases, from 1 to 20 clk_rif cycles long, and one across the strobe of a frame that takes new
  // delays. The gains stay zero, so every residual is known exactly, and lanes 1 to 7 and the top's
  // counters must not notice.
  task automatic run_rifreset();
    localparam int RESETS = 8;
    int phases [RESETS] = '{2, 5, 0, 6, 3, 7, 4, 1};
    real lengths [RESETS] = '{8.0, 32.0, 37.0, 43.0, 58.0, 47.0, 160.0, 61.0};
    load_case("jump");
    clear_config();
    count_frame = PERIOD;
    for (int f = 1; f < CONFIG_FRAMES; f++) begin
      config_source[f] = 1;
      for (int p = 0; p < P; p++) begin
        config_delay[f][p] = int'(f == 1 ? case_mem[8 + p] : case_mem[16 + p]);
        for (int k = 0; k < LANES; k++) begin
          config_tap_i[f][k][p] = longint'($signed(case_mem[128 + 10 * k + 2 * p]));
          config_tap_q[f][k][p] = longint'($signed(case_mem[129 + 10 * k + 2 * p]));
        end
      end
    end
    bring_up();
    own_samples = 1'b1;
    ahb_write(REG_FRAME_PERIODS, 32'h1);
    ahb_write(REG_UL_PATTERN, 32'h0);
    ahb_write(REG_Q_NOISE, 32'h0);
    count_from_strobe(20, 0, 1'b1, "rifreset");
    for (int f = 1; f <= 3; f++) begin
      strobe_at(f * PERIOD, 0);
    end

    // restored taps, bank 1 and the first delays for frame 1
    write_bank(1, 1);
    for (int i = 0; i < 64; i++) begin
      ahb_write(STATE_BASE + 16'(5 * 'h100 + 4 * i), case_mem[32 + i]);
    end
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[8 + p]);
    end
    ahb_write(REG_ARM, 32'h0000_500B);
    if (rif_edge - origin > PERIOD - 128) begin
      fail("rifreset: the bench armed the change for frame 1 too late");
    end
    wait_sample(PERIOD + 100);
    read_expect(REG_STATUS, 32'h0000_0508, "rifreset: STATUS in frame 1 (change taken, bank 1)");
    ahb_write(REG_STATUS, 32'hF);

    // new delays alone for frame 2
    for (int p = 0; p < P; p++) begin
      ahb_write(REG_DELAY + 16'(4 * p), case_mem[16 + p]);
    end
    ahb_write(REG_ARM, 32'h1);

    // resets alone in frame 1, the longest at sample 3012
    for (int i = 0; i < RESETS; i++) begin
      wait_sample(PERIOD + 500 + 440 * i - (i == 6 ? 129 : 0));
      lane_zero_reset(phases[i], lengths[i], $sformatf("rifreset: reset %0d", i));
    end
    wait_sample(2 * PERIOD - 600);
    read_expect(REG_FRAME_COUNT, 32'h1, "rifreset: FRAME_COUNT late in frame 1");

    // a reset of 12 clk_rif cycles across the strobe of frame 2
    wait_sample(2 * PERIOD - 7);
    lane_zero_reset(2, 96.0, "rifreset: reset across the strobe of frame 2");
    wait_sample(2 * PERIOD + 100);
    check_frame_status(2, "rifreset");
    wait_sample(3 * PERIOD + 100);
    check_frame_status(3, "rifreset");
    wait_sample(3 * PERIOD + 400);
    note($sformatf("rifreset: %0d residuals checked, %0d of them also against the model", expect_checks, model_checks));
  endtask

  // Power-up from the simulator's start state with the resets released in turn, then a core reset
  // alone while the taps are not zero. Every valid residual after a core reset is its input.
  task automatic run_powerup();
    int attempts;
    int released;
    int first;
    int last;
    own_samples = 1'b1;
    wait (core_edge >= 48);
    #(0.37);
    rst_rif_n = '1;
    expect_range(rif_edge + 1, OPEN_END, EXPECT_INPUT_OR_IDLE, 0, "powerup: core reset");
    repeat (32) begin
      @(posedge hclk);
    end
    #(DRIVE_NS);
    hresetn = 1'b1;
    wait (core_edge >= 480);
    #(0.37);
    rst_core_n = 1'b1;
    released = rif_edge;
    expect_range(released + 24, OPEN_END, EXPECT_INPUT, 0, "powerup: after the power-up core reset");
    note($sformatf("powerup: rst_rif_n released at core edge 48, hresetn after 32 hclk cycles, rst_core_n at core edge 480 (sample %0d)",
                   released));
    wait_ahb_ready(attempts);
    wait (rif_edge >= released + 120);

    // count with moving taps, then a core reset alone, asserted in each core cycle of the slot
    for (int cycle = 0; cycle < 8; cycle++) begin
      ahb_write(REG_R_NOISE, 32'h40);
      ahb_write(REG_Q_NOISE, 32'h4_0000);
      count_from_strobe(20, 0, 1'b0, "powerup: count");
      wait_sample(120);
      @(posedge clk_rif[0]);
      #(period_ns * (cycle + 0.3));
      first = rif_edge;
      rst_core_n = 1'b0;
      #(period_ns * 32.0);
      rst_core_n = 1'b1;
      last = rif_edge;
      expect_range(first + 2, OPEN_END, EXPECT_INPUT_OR_IDLE, 0,
                   $sformatf("powerup: core reset in mid-traffic, %0d core cycles after a clk_rif edge", cycle));
      expect_range(last + 24, OPEN_END, EXPECT_INPUT, 0, "powerup: after the core reset in mid-traffic");
      wait_ahb_ready(attempts);
      wait (rif_edge >= last + 40);
    end
    note("powerup: rst_core_n alone in each core cycle of the slot while counting");
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    clear_config();
    #1;
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "frame") begin
      run_frame();
    end else if (test_name == "resets") begin
      run_resets();
    end else if (test_name == "scan") begin
      run_scan();
    end else if (test_name == "restart") begin
      run_restart();
    end else if (test_name == "change") begin
      run_change();
    end else if (test_name == "jump") begin
      run_jump();
    end else if (test_name == "converge") begin
      run_converge();
    end else if (test_name == "powerup") begin
      run_powerup();
    end else if (test_name == "rifreset") begin
      run_rifreset();
    end else if (test_name == "moves") begin
      run_moves();
    end else if (test_name == "prerun") begin
      run_prerun();
    end else if (test_name == "startwin") begin
      run_startwin();
    end else begin
      fail({"unknown run ", test_name});
    end
    note($sformatf("run %s: %0d residuals in %0d model blocks and %0d register values checked", test_name,
                   checked_samples, checked_blocks, checked_reads));
    if (segment_count > 0) begin
      note($sformatf("run %s: %0d residuals checked by sample range", test_name, expect_checks));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule
