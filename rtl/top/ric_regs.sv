// Control and status registers and address decoder
module ric_regs
  import ric_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // bridge
  input  logic                    core_req,
  input  logic                    core_write,
  input  logic [15:2]             core_addr,
  input  logic [31:0]             core_wdata,
  output logic                    core_ack,
  output logic [31:0]             core_rdata,
  output logic                    core_err,

  // configuration
  output logic                    ctrl_run,
  output logic [3:0]              irq_en,
  output logic [7:0]              frame_periods,
  output logic [31:0]             ul_pattern,
  output logic [15:0]             ul_unit,
  output logic [23:0]             r_noise,
  output logic [23:0]             q_noise,
  output logic [23:0]             p_init,
  output logic                    corr_enable,
  output logic [2:0]              corr_antenna,
  output logic [NUM_PATHS*13-1:0] delays,

  // armed changes
  output logic [4:0]              arm_pending,
  output logic [3:0]              save_set,
  output logic [3:0]              restore_set,
  input  logic                    change_decided,
  input  logic                    change_held,
  input  logic                    change_taken,

  // status
  input  logic                    detect_done,
  input  logic                    early_strobe,
  input  logic                    missing_strobe,
  input  logic                    counting,
  input  logic                    active_bank,
  input  logic [2:0]              det_cand,
  input  logic [15:0]             det_frame_count,
  input  logic [NUM_PATHS*38-1:0] det_paths,
  input  logic [6:0]              hist_ptr,
  input  logic [15:0]             frame_count,
  input  logic                    gain_update,
  output logic                    irq,

  // path history
  output logic                    hist_req,
  output logic                    hist_write,
  output logic [7:0]              hist_addr,
  output logic [31:0]             hist_wdata,
  input  logic                    hist_ack,
  input  logic [31:0]             hist_rdata,
  input  logic                    hist_err,

  // candidate sequences
  output logic                    cand_req,
  output logic                    cand_write,
  output logic [10:0]             cand_addr,
  output logic [31:0]             cand_wdata,
  input  logic                    cand_ack,
  input  logic [31:0]             cand_rdata,
  input  logic                    cand_err,

  // saved states
  output logic                    state_req,
  output logic                    state_write,
  output logic [9:0]              state_addr,
  output logic [31:0]             state_wdata,
  input  logic                    state_ack,
  input  logic [31:0]             state_rdata,
  input  logic                    state_err,

  // waveform banks
  output logic                    wave_req,
  output logic                    wave_write,
  output logic [12:0]             wave_addr,
  output logic [31:0]             wave_wdata,
  input  logic                    wave_ack,
  input  logic [31:0]             wave_rdata,
  input  logic                    wave_err,

  // lane registers
  output logic                    lane_req,
  output logic                    lane_write,
  output logic [2:0]              lane_lane,
  output logic [4:0]              lane_reg,
  output logic [31:0]             lane_wdata,
  input  logic                    lane_ack,
  input  logic [31:0]             lane_rdata
);

  // register word offsets
  localparam logic [5:0] CSR_ID = 6'd0;
  localparam logic [5:0] CSR_CTRL = 6'd1;
  localparam logic [5:0] CSR_STATUS = 6'd2;
  localparam logic [5:0] CSR_IRQ_EN = 6'd3;
  localparam logic [5:0] CSR_ARM = 6'd4;
  localparam logic [5:0] CSR_FRAME_PERIODS = 6'd5;
  localparam logic [5:0] CSR_UL_PATTERN = 6'd6;
  localparam logic [5:0] CSR_UL_UNIT = 6'd7;
  localparam logic [5:0] CSR_R_NOISE = 6'd8;
  localparam logic [5:0] CSR_Q_NOISE = 6'd9;
  localparam logic [5:0] CSR_P_INIT = 6'd10;
  localparam logic [5:0] CSR_CORR_CTRL = 6'd11;
  localparam logic [5:0] CSR_DELAY = 6'd12;
  localparam logic [5:0] CSR_DET_CAND = 6'd20;
  localparam logic [5:0] CSR_DET_PATH = 6'd21;
  localparam logic [5:0] CSR_HIST_PTR = 6'd26;
  localparam logic [5:0] CSR_FRAME_COUNT = 6'd27;
  localparam logic [5:0] CSR_GAIN_UPDATES = 6'd28;
  localparam logic [5:0] CSR_CORE_CYCLES = 6'd29;

  localparam logic [31:0] ID_VALUE = 32'h5249_C000 + 32'(NUM_PATHS);

  logic        active;
  logic        take;
  logic        in_csr;
  logic        in_lane;
  logic        in_hist;
  logic        in_cand;
  logic        in_state;
  logic        in_wave;
  logic        local_answer;
  logic        refused;
  logic [5:0]  offset;
  logic [63:0] csr_load;
  logic [31:0] csr_value;
  logic        memory_ack;
  logic        memory_err;
  logic [31:0] memory_rdata;

  logic [3:0]  status_flags;
  logic [3:0]  status_set;
  logic [15:0] det_frame;
  logic [31:0] gain_updates;
  logic [31:0] core_cycles;

  logic        frame_periods_clk;
  logic        ul_pattern_clk;
  logic        ul_unit_clk;
  logic        r_noise_clk;
  logic        q_noise_clk;
  logic        p_init_clk;
  logic        det_frame_clk;

  // Decode the region
  assign in_csr = core_addr[15:8] == 8'h00;
  assign in_lane = (core_addr[15:11] == 5'd0) & (core_addr[10:8] != 3'd0) & (core_addr[10:8] <= 3'd4);
  assign in_hist = core_addr[15:10] == 6'b000010;
  assign in_cand = core_addr[15:13] == 3'b001;
  assign in_state = core_addr[15:12] == 4'b0100;
  assign in_wave = core_addr[15:14] == 2'b10;

  // Answer registers, unmapped addresses and history writes here
  assign refused = ~(in_csr | in_lane | in_hist | in_cand | in_state | in_wave) | (in_hist & core_write);
  assign local_answer = in_csr | refused;

  assign take = core_req & ~active;
  assign offset = core_addr[7:2];
  assign csr_load = (take & in_csr & core_write) ? (64'd1 << offset) : 64'd0;

  // Track the open transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= take | (active & ~core_ack);
    end
  end

  // Request the memory ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_req <= 1'b0;
      cand_req <= 1'b0;
      state_req <= 1'b0;
      wave_req <= 1'b0;
      lane_req <= 1'b0;
    end else begin
      if (hist_ack) begin
        hist_req <= 1'b0;
      end else if (take && in_hist && !core_write) begin
        hist_req <= 1'b1;
      end
      if (cand_ack) begin
        cand_req <= 1'b0;
      end else if (take && in_cand) begin
        cand_req <= 1'b1;
      end
      if (state_ack) begin
        state_req <= 1'b0;
      end else if (take && in_state) begin
        state_req <= 1'b1;
      end
      if (wave_ack) begin
        wave_req <= 1'b0;
      end else if (take && in_wave) begin
        wave_req <= 1'b1;
      end
      if (lane_ack) begin
        lane_req <= 1'b0;
      end else if (take && in_lane) begin
        lane_req <= 1'b1;
      end
    end
  end

  assign hist_write = 1'b0;
  assign hist_addr = core_addr[9:2];
  assign hist_wdata = core_wdata;

  assign cand_write = core_write;
  assign cand_addr = core_addr[12:2];
  assign cand_wdata = core_wdata;

  assign state_write = core_write;
  assign state_addr = core_addr[11:2];
  assign state_wdata = core_wdata;

  assign wave_write = core_write;
  assign wave_addr = {1'b0, core_addr[13:2]};
  assign wave_wdata = core_wdata;

  // Number lanes from the one at 0x0100
  assign lane_write = core_write;
  assign lane_lane = 3'(core_addr[10:7] - 4'd2);
  assign lane_reg = core_addr[6:2];
  assign lane_wdata = core_wdata;

  // Collect the memory answers
  assign memory_ack = hist_ack | cand_ack | state_ack | wave_ack | lane_ack;
  assign memory_err = (hist_ack & hist_err) | (cand_ack & cand_err) | (state_ack & state_err) | (wave_ack & wave_err);
  assign memory_rdata = ({32{hist_ack}} & hist_rdata)
                      | ({32{cand_ack}} & cand_rdata)
                      | ({32{state_ack}} & state_rdata)
                      | ({32{wave_ack}} & wave_rdata)
                      | ({32{lane_ack}} & lane_rdata);

  // Answer the bridge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_err <= 1'b0;
    end else begin
      core_ack <= (take & local_answer) | memory_ack;
      core_err <= (take & refused) | memory_err;
    end
  end

  always_ff @(posedge clk) begin
    if (take || memory_ack) begin
      core_rdata <= take ? csr_value : memory_rdata;
    end
  end

  // Select the register read
  always_comb begin
    case (offset)
      CSR_ID: csr_value = ID_VALUE;
      CSR_CTRL: csr_value = {31'd0, ctrl_run};
      CSR_STATUS: csr_value = {21'd0, active_bank, |arm_pending, counting, 4'd0, status_flags};
      CSR_IRQ_EN: csr_value = {28'd0, irq_en};
      CSR_ARM: csr_value = {16'd0, restore_set, save_set, 3'd0, arm_pending};
      CSR_FRAME_PERIODS: csr_value = {24'd0, frame_periods};
      CSR_UL_PATTERN: csr_value = ul_pattern;
      CSR_UL_UNIT: csr_value = {16'd0, ul_unit};
      CSR_R_NOISE: csr_value = {8'd0, r_noise};
      CSR_Q_NOISE: csr_value = {8'd0, q_noise};
      CSR_P_INIT: csr_value = {8'd0, p_init};
      CSR_CORR_CTRL: csr_value = {25'd0, corr_antenna, 3'd0, corr_enable};
      CSR_DET_CAND: csr_value = {det_frame, 13'd0, det_cand};
      CSR_HIST_PTR: csr_value = {25'd0, hist_ptr};
      CSR_FRAME_COUNT: csr_value = {16'd0, frame_count};
      CSR_GAIN_UPDATES: csr_value = gain_updates;
      CSR_CORE_CYCLES: csr_value = core_cycles;
      default: csr_value = 32'd0;
    endcase
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (offset == CSR_DELAY + 6'(p)) begin
        csr_value = {19'd0, delays[13*p +: 13]};
      end
      if (offset == CSR_DET_PATH + 6'(p)) begin
        csr_value = {det_paths[38*p+14 +: 24], 2'd0, det_paths[38*p +: 6]};
      end
    end
  end

  // Load the small control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      irq_en <= 4'd0;
      corr_enable <= 1'b0;
      corr_antenna <= 3'd0;
    end else begin
      if (csr_load[CSR_CTRL]) begin
        ctrl_run <= core_wdata[0];
      end
      if (csr_load[CSR_IRQ_EN]) begin
        irq_en <= core_wdata[3:0];
      end
      if (csr_load[CSR_CORR_CTRL]) begin
        corr_enable <= core_wdata[0];
        corr_antenna <= core_wdata[6:4];
      end
    end
  end

  // Keep status events until software clears them, an event winning
  assign status_set = {change_taken, missing_strobe, early_strobe, detect_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 4'd0;
      irq <= 1'b0;
    end else begin
      if (csr_load[CSR_STATUS]) begin
        status_flags <= (status_flags & ~core_wdata[3:0]) | status_set;
      end else begin
        status_flags <= status_flags | status_set;
      end
      irq <= |(status_flags & irq_en);
    end
  end

  // Arm changes on top of those pending. They stay pending until the frame
  // start that takes them, and a stop before it leaves them armed. Bits
  // written from the sequencer's decision on, 8 blocks before that frame
  // start, are not part of the change and stay pending for the next frame.
  // The decision is signalled a cycle after it is made, so the bits written
  // in that cycle count as written after it.
  logic [4:0] arm_write;
  logic [4:0] arm_recent;
  logic [4:0] arm_again;

  assign arm_write = csr_load[CSR_ARM] ? core_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_pending <= 5'd0;
      arm_recent <= 5'd0;
      arm_again <= 5'd0;
      save_set <= 4'd0;
      restore_set <= 4'd0;
    end else begin
      arm_recent <= arm_write;
      if (change_decided) begin
        arm_again <= arm_recent | arm_write;
      end else if (change_held) begin
        arm_again <= arm_again | arm_write;
      end else begin
        arm_again <= 5'd0;
      end
      if (change_taken) begin
        arm_pending <= arm_again | arm_write;
      end else begin
        arm_pending <= arm_pending | arm_write;
      end
      if (csr_load[CSR_ARM] && core_wdata[2]) begin
        save_set <= core_wdata[11:8];
      end
      if (csr_load[CSR_ARM] && core_wdata[3]) begin
        restore_set <= core_wdata[15:12];
      end
    end
  end

  // Gate the wide configuration registers
  ric_clock_gate u_frame_periods_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_FRAME_PERIODS]),
    .test_enable (scan_en),
    .gated_clk   (frame_periods_clk)
  );

  always_ff @(posedge frame_periods_clk) begin
    if (!rst_n) begin
      frame_periods <= 8'd150;
    end else begin
      frame_periods <= core_wdata[7:0];
    end
  end

  ric_clock_gate u_ul_pattern_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_UL_PATTERN]),
    .test_enable (scan_en),
    .gated_clk   (ul_pattern_clk)
  );

  always_ff @(posedge ul_pattern_clk) begin
    if (!rst_n) begin
      ul_pattern <= 32'hFFFF_FFFF;
    end else begin
      ul_pattern <= core_wdata;
    end
  end

  ric_clock_gate u_ul_unit_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_UL_UNIT]),
    .test_enable (scan_en),
    .gated_clk   (ul_unit_clk)
  );

  always_ff @(posedge ul_unit_clk) begin
    if (!rst_n) begin
      ul_unit <= 16'd1;
    end else begin
      ul_unit <= core_wdata[15:0];
    end
  end

  ric_clock_gate u_r_noise_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_R_NOISE]),
    .test_enable (scan_en),
    .gated_clk   (r_noise_clk)
  );

  always_ff @(posedge r_noise_clk) begin
    if (!rst_n) begin
      r_noise <= 24'h00_0010;
    end else begin
      r_noise <= core_wdata[23:0];
    end
  end

  ric_clock_gate u_q_noise_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_Q_NOISE]),
    .test_enable (scan_en),
    .gated_clk   (q_noise_clk)
  );

  always_ff @(posedge q_noise_clk) begin
    if (!rst_n) begin
      q_noise <= 24'h00_0001;
    end else begin
      q_noise <= core_wdata[23:0];
    end
  end

  ric_clock_gate u_p_init_gate (
    .clk         (clk),
    .enable      (~rst_n | csr_load[CSR_P_INIT]),
    .test_enable (scan_en),
    .gated_clk   (p_init_clk)
  );

  always_ff @(posedge p_init_clk) begin
    if (!rst_n) begin
      p_init <= 24'h04_0000;
    end else begin
      p_init <= core_wdata[23:0];
    end
  end

  // Gate each path delay
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_delay
    logic        delay_clk;
    logic [12:0] delay_value;

    ric_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (~rst_n | csr_load[CSR_DELAY + 6'(p)]),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (!rst_n) begin
        delay_value <= 13'd0;
      end else begin
        delay_value <= core_wdata[12:0];
      end
    end

    assign delays[13*p +: 13] = delay_value;
  end

  // Keep the frame count of the last detection
  ric_clock_gate u_det_frame_gate (
    .clk         (clk),
    .enable      (~rst_n | detect_done),
    .test_enable (scan_en),
    .gated_clk   (det_frame_clk)
  );

  always_ff @(posedge det_frame_clk) begin
    if (!rst_n) begin
      det_frame <= 16'd0;
    end else begin
      det_frame <= det_frame_count;
    end
  end

  // Count gain updates and core cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain_updates <= 32'd0;
      core_cycles <= 32'd0;
    end else begin
      gain_updates <= gain_updates + 32'(gain_update);
      core_cycles <= core_cycles + 32'd1;
    end
  end

endmodule
