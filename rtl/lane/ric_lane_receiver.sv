// Lane bus receiver and lane registers
module ric_lane_receiver
  import ric_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    slot,

  input  logic                          bc_slot,
  input  logic                          bc_obs,
  input  logic [2:0]                    bc_kind,
  input  logic                          bc_sel,
  input  logic [4:0]                    bc_addr,
  // bits 63 to 56 carry nothing for a lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   bc_word,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          regressor_valid,
  output logic [4:0]                    regressor_path,
  output logic [2*REGRESSOR_W-1:0]      regressor,
  output logic                          sample_observation,
  output logic [NUM_PATHS-1:0][31:0]    gain,
  output logic [NUM_PATHS-1:0]          shadow_write,
  output logic [2*TAP_W-1:0]            shadow_value,
  output logic                          frame_valid,
  output logic [1:0]                    frame_action,

  output logic                          ctrl_feed,
  output logic                          ctrl_cancel,
  output logic [3:0]                    ctrl_window,
  output logic                          ctrl_write,

  input  logic [15:0]                   mon_count,
  input  logic [31:0]                   mon_input,
  input  logic [31:0]                   mon_resid,
  input  logic [NUM_PATHS-1:0][2*TAP_W-1:0] taps,
  input  logic [NUM_PATHS-1:0][2*TAP_W-1:0] shadow_taps,

  output logic                          ret_valid,
  output logic [31:0]                   ret_word
);

  // register the bus at the pin
  logic        pin_slot;
  logic        pin_obs;
  logic [2:0]  pin_kind;
  logic        pin_sel;
  logic [4:0]  pin_addr;
  logic [55:0] pin_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_slot <= 1'b0;
      pin_obs <= 1'b0;
      pin_kind <= BC_IDLE;
      pin_sel <= 1'b0;
    end else begin
      pin_slot <= bc_slot;
      pin_obs <= bc_obs;
      pin_kind <= bc_kind;
      pin_sel <= bc_sel;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= bc_addr;
    pin_word <= bc_word[55:0];
  end

  // decode the word kinds
  logic regressor_word;
  logic shadow_word;
  logic write_word;
  logic read_word;

  assign regressor_word = pin_kind == BC_REGRESSOR;
  assign shadow_word = pin_kind == BC_TAP_WRITE && pin_sel;
  assign write_word = pin_kind == BC_REG_WRITE && pin_sel;
  assign read_word = pin_kind == BC_REG_READ && pin_sel;
  assign frame_valid = pin_kind == BC_FRAME;
  assign frame_action = pin_addr[1:0];
  assign regressor = pin_word[2*REGRESSOR_W-1:0];
  assign shadow_value = pin_word[2*TAP_W-1:0];

  assign regressor_valid = regressor_word;
  assign regressor_path = pin_addr;

  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_path_decode
    assign shadow_write[p] = shadow_word && pin_addr == 5'(p);
  end

  // hold the observation flag of the slot
  logic obs_hold;
  logic words_observation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      obs_hold <= 1'b0;
    end else if (pin_slot) begin
      obs_hold <= pin_obs;
    end
  end

  // The flag on the bus belongs to the words of this slot, which serve the
  // next sample; the held flag belongs to the sample in slot cycle 0.
  assign words_observation = pin_slot ? pin_obs : obs_hold;
  assign sample_observation = obs_hold;

  // hold the gains of the observation sample
  for (genvar p = 0; p < NUM_PATHS; p++) begin : g_gain
    logic        gain_load;
    logic        gain_clk;
    logic [31:0] gain_q;

    assign gain_load = words_observation && slot == 4'(p);

    ric_clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (gain_load),
      .test_enable (scan_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      gain_q <= regressor_word && pin_addr == 5'(p) ? pin_word[55:24] : '0;
    end

    assign gain[p] = gain_q;
  end

  // write LANE_CTRL
  assign ctrl_write = write_word && pin_addr == LANE_CTRL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_feed <= 1'b0;
      ctrl_cancel <= 1'b1;
      ctrl_window <= 4'd10;
    end else if (ctrl_write) begin
      ctrl_feed <= pin_word[0];
      ctrl_cancel <= pin_word[1];
      ctrl_window <= pin_word[11:8];
    end
  end

  // take the read request
  logic       read_pending;
  logic [4:0] read_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= pin_addr;
  end

  // map every register address to its value
  logic [31:0] readable [32];

  for (genvar a = 0; a < 32; a++) begin : g_readable
    if (a == int'(LANE_CTRL)) begin : g_ctrl
      assign readable[a] = {20'd0, ctrl_window, 6'd0, ctrl_cancel, ctrl_feed};
    end else if (a == int'(LANE_MON_COUNT)) begin : g_count
      assign readable[a] = {16'd0, mon_count};
    end else if (a == int'(LANE_MON_INPUT)) begin : g_input
      assign readable[a] = mon_input;
    end else if (a == int'(LANE_MON_RESID)) begin : g_resid
      assign readable[a] = mon_resid;
    end else if (a >= int'(LANE_SHADOW_BASE) && a < int'(LANE_SHADOW_BASE) + 2 * NUM_PATHS) begin : g_shadow
      localparam int P = (a - int'(LANE_SHADOW_BASE)) / 2;
      localparam int LOW = (a - int'(LANE_SHADOW_BASE)) % 2 == 0 ? 0 : TAP_W;
      assign readable[a] = 32'($signed(shadow_taps[P][LOW +: TAP_W]));
    end else if (a >= int'(LANE_TAP_BASE) && a < int'(LANE_TAP_BASE) + 2 * NUM_PATHS) begin : g_tap
      localparam int P = (a - int'(LANE_TAP_BASE)) / 2;
      localparam int LOW = (a - int'(LANE_TAP_BASE)) % 2 == 0 ? 0 : TAP_W;
      assign readable[a] = 32'($signed(taps[P][LOW +: TAP_W]));
    end else begin : g_none
      assign readable[a] = '0;
    end
  end

  // answer two cycles after the request
  logic answer_clk;

  ric_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ret_word <= readable[read_addr];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= read_pending;
    end
  end

endmodule
