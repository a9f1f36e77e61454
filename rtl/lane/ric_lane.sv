// Canceller lane partition
module ric_lane
  import ric_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_rif,
  input  logic        rst_core_n,
  input  logic        rst_rif_n,

  // scan_in is connected by scan stitching, and the lane needs no test_mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  output logic [3:0]  scan_out,

  input  logic [31:0] ant_in_iq,
  input  logic        ant_in_valid,
  output logic [31:0] ant_out_iq,
  output logic        ant_out_valid,

  input  logic        bc_slot,
  input  logic        bc_obs,
  input  logic [2:0]  bc_kind,
  input  logic        bc_sel,
  input  logic [4:0]  bc_addr,
  input  logic [63:0] bc_word,

  output logic        ret_feed_valid,
  output logic [31:0] ret_feed_iq,
  output logic        ret_valid,
  output logic [31:0] ret_word
);

  assign scan_out = '0;

  logic [3:0]                        slot;
  logic                              slot_last;
  logic                              slot_short;
  logic [31:0]                       sample;
  logic                              sample_valid;
  logic [31:0]                       residual;
  logic                              residual_valid;
  logic [20:0]                       replica_i;
  logic [20:0]                       replica_q;

  logic                              regressor_valid;
  logic [4:0]                        regressor_path;
  logic [2*REGRESSOR_W-1:0]          regressor;
  logic                              sample_observation;
  logic [NUM_PATHS-1:0][31:0]        gain;
  logic [NUM_PATHS-1:0]              shadow_write;
  logic [2*TAP_W-1:0]                shadow_value;
  logic                              frame_valid;
  logic [1:0]                        frame_action;
  logic                              ctrl_feed;
  logic                              ctrl_cancel;
  logic [3:0]                        ctrl_window;
  logic                              ctrl_write;

  logic [NUM_PATHS-1:0]              tap_write;
  logic [2*TAP_W-1:0]                tap_value;
  logic [NUM_PATHS-1:0][2*TAP_W-1:0] taps;
  logic [NUM_PATHS-1:0][2*TAP_W-1:0] shadow_taps;

  logic [15:0]                       mon_count;
  logic [31:0]                       mon_input;
  logic [31:0]                       mon_resid;

  // Register the core reset at the pin, like every other input
  logic core_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  ric_lane_input u_input (
    .clk_rif      (clk_rif),
    .rst_rif_n    (rst_rif_n),
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .ant_in_iq    (ant_in_iq),
    .ant_in_valid (ant_in_valid),
    .slot         (slot),
    .slot_last    (slot_last),
    .slot_short   (slot_short),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  ric_lane_receiver u_receiver (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .slot               (slot),
    .bc_slot            (bc_slot),
    .bc_obs             (bc_obs),
    .bc_kind            (bc_kind),
    .bc_sel             (bc_sel),
    .bc_addr            (bc_addr),
    .bc_word            (bc_word),
    .regressor_valid    (regressor_valid),
    .regressor_path     (regressor_path),
    .regressor          (regressor),
    .sample_observation (sample_observation),
    .gain               (gain),
    .shadow_write       (shadow_write),
    .shadow_value       (shadow_value),
    .frame_valid        (frame_valid),
    .frame_action       (frame_action),
    .ctrl_feed          (ctrl_feed),
    .ctrl_cancel        (ctrl_cancel),
    .ctrl_window        (ctrl_window),
    .ctrl_write         (ctrl_write),
    .mon_count          (mon_count),
    .mon_input          (mon_input),
    .mon_resid          (mon_resid),
    .taps               (taps),
    .shadow_taps        (shadow_taps),
    .ret_valid          (ret_valid),
    .ret_word           (ret_word)
  );

  ric_lane_replica u_replica (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot            (slot),
    .regressor_valid (regressor_valid),
    .regressor_path  (regressor_path),
    .regressor       (regressor),
    .taps            (taps),
    .replica_i       (replica_i),
    .replica_q       (replica_q)
  );

  // The two samples after a slot that a clk_rif move shortened keep their
  // input and update no tap, since their replicas may be incomplete
  logic sample_cancel;

  assign sample_cancel = ctrl_cancel && !slot_short;

  ric_lane_subtract u_subtract (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .sample         (sample),
    .sample_valid   (sample_valid),
    .replica_i      (replica_i),
    .replica_q      (replica_q),
    .cancel         (sample_cancel),
    .residual       (residual),
    .residual_valid (residual_valid)
  );

  ric_lane_tap_update u_tap_update (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .observation  (sample_observation),
    .sample_valid (sample_valid),
    .cancel       (sample_cancel),
    .residual     (residual),
    .gain         (gain),
    .taps         (taps),
    .tap_write    (tap_write),
    .tap_value    (tap_value)
  );

  ric_lane_taps u_taps (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .tap_write    (tap_write),
    .tap_value    (tap_value),
    .shadow_write (shadow_write),
    .shadow_value (shadow_value),
    .frame_valid  (frame_valid),
    .frame_action (frame_action),
    .taps         (taps),
    .shadow_taps  (shadow_taps)
  );

  ric_lane_monitor u_monitor (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .slot      (slot),
    .slot_last (slot_last),
    .sample    (sample),
    .residual  (residual),
    .window    (ctrl_window),
    .restart   (ctrl_write),
    .mon_count (mon_count),
    .mon_input (mon_input),
    .mon_resid (mon_resid)
  );

  ric_lane_feed u_feed (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .slot           (slot),
    .slot_last      (slot_last),
    .observation    (sample_observation),
    .sample         (sample),
    .residual       (residual),
    .feed_select    (ctrl_feed),
    .ret_feed_iq    (ret_feed_iq),
    .ret_feed_valid (ret_feed_valid)
  );

  ric_lane_output u_output (
    .clk_rif        (clk_rif),
    .rst_rif_n      (rst_rif_n),
    .residual       (residual),
    .residual_valid (residual_valid),
    .ant_out_iq     (ant_out_iq),
    .ant_out_valid  (ant_out_valid)
  );

endmodule
