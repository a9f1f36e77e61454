// Canceller top
module ric_top
  import ric_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_rif0,
  input  logic        clk_rif1,
  input  logic        clk_rif2,
  input  logic        clk_rif3,
  input  logic        clk_rif4,
  input  logic        clk_rif5,
  input  logic        clk_rif6,
  input  logic        clk_rif7,
  input  logic [7:0]  rst_rif_n,

  // antennas
  input  logic [31:0] ant_in0_iq,
  input  logic        ant_in0_valid,
  input  logic [31:0] ant_in1_iq,
  input  logic        ant_in1_valid,
  input  logic [31:0] ant_in2_iq,
  input  logic        ant_in2_valid,
  input  logic [31:0] ant_in3_iq,
  input  logic        ant_in3_valid,
  input  logic [31:0] ant_in4_iq,
  input  logic        ant_in4_valid,
  input  logic [31:0] ant_in5_iq,
  input  logic        ant_in5_valid,
  input  logic [31:0] ant_in6_iq,
  input  logic        ant_in6_valid,
  input  logic [31:0] ant_in7_iq,
  input  logic        ant_in7_valid,
  output logic [31:0] ant_out0_iq,
  output logic        ant_out0_valid,
  output logic [31:0] ant_out1_iq,
  output logic        ant_out1_valid,
  output logic [31:0] ant_out2_iq,
  output logic        ant_out2_valid,
  output logic [31:0] ant_out3_iq,
  output logic        ant_out3_valid,
  output logic [31:0] ant_out4_iq,
  output logic        ant_out4_valid,
  output logic [31:0] ant_out5_iq,
  output logic        ant_out5_valid,
  output logic [31:0] ant_out6_iq,
  output logic        ant_out6_valid,
  output logic [31:0] ant_out7_iq,
  output logic        ant_out7_valid,
  input  logic        frame_strobe,

  // AHB-Lite
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // bursts are served as single transfers and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // test
  input  logic        test_mode,
  input  logic        scan_clk,
  input  logic        scan_en,
  // the top's chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out
);

  localparam int P = NUM_PATHS;

  // Clock multiplexers
  logic       clk_core_int;
  logic       hclk_int;
  logic [7:0] clk_rif_port;
  logic [7:0] clk_rif_int;

  assign clk_rif_port = {clk_rif7, clk_rif6, clk_rif5, clk_rif4, clk_rif3, clk_rif2, clk_rif1, clk_rif0};

  ric_clock_mux u_clk_core_mux (
    .clk_func    (clk_core),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core_int)
  );

  ric_clock_mux u_hclk_mux (
    .clk_func    (hclk),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (hclk_int)
  );

  // Reset synchronizers; the lanes get the core reset three registers later,
  // the last of them at the lane's pin
  logic       core_rst_n;
  logic [7:0] rif_rst_n;
  logic       lane_rst_pipe;
  logic [7:0] lane_rst_n;

  ric_reset_sync u_core_reset_sync (
    .clk         (clk_core_int),
    .async_rst_n (rst_core_n),
    .rst_n_out   (core_rst_n)
  );

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_rif
    ric_clock_mux u_clk_rif_mux (
      .clk_func    (clk_rif_port[k]),
      .clk_test    (scan_clk),
      .select_test (test_mode),
      .clk_out     (clk_rif_int[k])
    );

    ric_reset_sync u_rif_reset_sync (
      .clk         (clk_rif_int[k]),
      .async_rst_n (rst_rif_n[k]),
      .rst_n_out   (rif_rst_n[k])
    );
  end

  always_ff @(posedge clk_core_int) begin
    lane_rst_pipe <= core_rst_n;
    lane_rst_n <= {NUM_LANES{lane_rst_pipe}};
  end

  // AHB slave and bridge
  logic        request;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_err;
  logic        core_req;
  logic        core_write;
  logic [15:2] core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_err;

  ric_ahb_slave u_ahb_slave (
    .hclk           (hclk_int),
    .hresetn        (hresetn),
    .rst_core_n     (rst_core_n),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_err   (response_err)
  );

  ric_ahb_bridge u_ahb_bridge (
    .clk            (clk_core_int),
    .rst_n          (core_rst_n),
    .hresetn        (hresetn),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_err   (response_err),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_err       (core_err)
  );

  // Registers
  logic                    ctrl_run;
  /* verilator lint_off UNUSEDSIGNAL */
  // the enables act inside the register block, which drives irq
  logic [3:0]              irq_en;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]              frame_periods;
  logic [31:0]             ul_pattern;
  logic [15:0]             ul_unit;
  logic [23:0]             r_noise;
  logic [23:0]             q_noise;
  logic [23:0]             p_init;
  logic                    corr_enable;
  logic [2:0]              corr_antenna;
  logic [P*13-1:0]         delays;
  logic [4:0]              arm_pending;
  logic [3:0]              save_set;
  logic [3:0]              restore_set;
  logic                    take;
  logic                    change_held;
  logic                    change_taken;
  logic                    detect_done;
  logic                    early_strobe;
  logic                    missing_strobe;
  logic                    counting;
  logic                    active_bank;
  logic [2:0]              det_cand;
  logic [15:0]             det_frame;
  logic [P*38-1:0]         det_paths;
  logic [6:0]              hist_ptr;
  logic [15:0]             frame_count;
  logic                    gain_update;

  logic        hist_req;
  logic        hist_write;
  logic [7:0]  hist_addr;
  logic [31:0] hist_wdata;
  logic        hist_ack;
  logic [31:0] hist_rdata;
  logic        hist_err;
  logic        cand_req;
  logic        cand_write;
  logic [10:0] cand_addr;
  logic [31:0] cand_wdata;
  logic        cand_ack;
  logic [31:0] cand_rdata;
  logic        cand_err;
  logic        state_req;
  logic        state_write;
  logic [9:0]  state_addr;
  logic [31:0] state_wdata;
  logic        state_ack;
  logic [31:0] state_rdata;
  logic        state_err;
  logic        wave_req;
  logic        wave_write;
  logic [12:0] wave_addr;
  logic [31:0] wave_wdata;
  logic        wave_ack;
  logic [31:0] wave_rdata;
  logic        wave_err;
  logic        lane_req;
  logic        lane_write;
  logic [2:0]  lane_lane;
  logic [4:0]  lane_reg;
  logic [31:0] lane_wdata;
  logic        lane_ack;
  logic [31:0] lane_rdata;

  ric_regs u_regs (
    .clk            (clk_core_int),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_err       (core_err),
    .ctrl_run       (ctrl_run),
    .irq_en         (irq_en),
    .frame_periods  (frame_periods),
    .ul_pattern     (ul_pattern),
    .ul_unit        (ul_unit),
    .r_noise        (r_noise),
    .q_noise        (q_noise),
    .p_init         (p_init),
    .corr_enable    (corr_enable),
    .corr_antenna   (corr_antenna),
    .delays         (delays),
    .arm_pending    (arm_pending),
    .save_set       (save_set),
    .restore_set    (restore_set),
    .change_decided (take),
    .change_held    (change_held),
    .change_taken   (change_taken),
    .detect_done    (detect_done),
    .early_strobe   (early_strobe),
    .missing_strobe (missing_strobe),
    .counting       (counting),
    .active_bank    (active_bank),
    .det_cand       (det_cand),
    .det_frame_count (det_frame),
    .det_paths      (det_paths),
    .hist_ptr       (hist_ptr),
    .frame_count    (frame_count),
    .gain_update    (gain_update),
    .irq            (irq),
    .hist_req       (hist_req),
    .hist_write     (hist_write),
    .hist_addr      (hist_addr),
    .hist_wdata     (hist_wdata),
    .hist_ack       (hist_ack),
    .hist_rdata     (hist_rdata),
    .hist_err       (hist_err),
    .cand_req       (cand_req),
    .cand_write     (cand_write),
    .cand_addr      (cand_addr),
    .cand_wdata     (cand_wdata),
    .cand_ack       (cand_ack),
    .cand_rdata     (cand_rdata),
    .cand_err       (cand_err),
    .state_req      (state_req),
    .state_write    (state_write),
    .state_addr     (state_addr),
    .state_wdata    (state_wdata),
    .state_ack      (state_ack),
    .state_rdata    (state_rdata),
    .state_err      (state_err),
    .wave_req       (wave_req),
    .wave_write     (wave_write),
    .wave_addr      (wave_addr),
    .wave_wdata     (wave_wdata),
    .wave_ack       (wave_ack),
    .wave_rdata     (wave_rdata),
    .wave_err       (wave_err),
    .lane_req       (lane_req),
    .lane_write     (lane_write),
    .lane_lane      (lane_lane),
    .lane_reg       (lane_reg),
    .lane_wdata     (lane_wdata),
    .lane_ack       (lane_ack),
    .lane_rdata     (lane_rdata)
  );

  // Sequencer
  logic        slot_sync;
  logic        gen_run;
  logic        swap_busy;
  logic        bc_words;
  logic        bc_obs_slot;
  logic        bc_gains;
  logic        bc_first;
  logic        frame_action_slot;
  logic [1:0]  frame_action;
  logic        count_start;
  logic        feed_zero;
  logic        gen_last_old;
  logic        gen_last_old_next;
  logic        take_delays;
  logic        eng_load;
  logic        eng_compute;
  logic [12:0] eng_target;
  logic        eng_switch_delays;
  logic        eng_switch_bank;
  logic        eng_next_delays;
  logic        eng_next_bank;
  logic        engine_start;
  logic        engine_full;
  logic        engine_done;
  logic        take_save;
  logic        take_restore;
  logic        take_clear;
  logic [3:0]  take_save_set;
  logic [3:0]  take_restore_set;
  logic        handover_start;
  logic        frame_passed;
  logic        state_busy;
  logic        feed_valid;
  logic [9:0]  feed_index;
  logic [2:0]  feed_antenna;

  ric_sequencer u_sequencer (
    .clk                (clk_core_int),
    .rst_n              (core_rst_n),
    .clk_rif0           (clk_rif_int[0]),
    .rst_rif0_n         (rif_rst_n[0]),
    .frame_strobe       (frame_strobe),
    .ctrl_run           (ctrl_run),
    .frame_periods      (frame_periods),
    .ul_pattern         (ul_pattern),
    .ul_unit            (ul_unit),
    .corr_enable        (corr_enable),
    .corr_antenna       (corr_antenna),
    .arm_pending        (arm_pending),
    .save_set           (save_set),
    .restore_set        (restore_set),
    .change_taken       (change_taken),
    .change_held        (change_held),
    .early_strobe       (early_strobe),
    .missing_strobe     (missing_strobe),
    .counting           (counting),
    .frame_count        (frame_count),
    .gain_update        (gain_update),
    .swap_busy          (swap_busy),
    .slot_sync          (slot_sync),
    .gen_run            (gen_run),
    .count_start        (count_start),
    .bc_words           (bc_words),
    .bc_obs_slot        (bc_obs_slot),
    .bc_gains           (bc_gains),
    .bc_first           (bc_first),
    .frame_action_slot  (frame_action_slot),
    .frame_action       (frame_action),
    .gen_last_old       (gen_last_old),
    .gen_last_old_next  (gen_last_old_next),
    .take_delays        (take_delays),
    .eng_load           (eng_load),
    .eng_compute        (eng_compute),
    .eng_target         (eng_target),
    .eng_switch_delays  (eng_switch_delays),
    .eng_switch_bank    (eng_switch_bank),
    .eng_next_delays    (eng_next_delays),
    .eng_next_bank      (eng_next_bank),
    .engine_start       (engine_start),
    .engine_full        (engine_full),
    .engine_done        (engine_done),
    .take               (take),
    .take_save          (take_save),
    .take_restore       (take_restore),
    .take_clear         (take_clear),
    .take_save_set      (take_save_set),
    .take_restore_set   (take_restore_set),
    .handover_start     (handover_start),
    .frame_passed       (frame_passed),
    .state_busy         (state_busy),
    .feed_valid         (feed_valid),
    .feed_index         (feed_index),
    .feed_antenna       (feed_antenna),
    .feed_zero          (feed_zero)
  );

  // Regressor generator
  logic [23:0]     regressor;
  logic [P*24-1:0] eng_u;
  logic [P*24-1:0] first_u;

  ric_regressor_gen u_regressor_gen (
    .clk               (clk_core_int),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_sync         (slot_sync),
    .run               (gen_run),
    .counting          (counting),
    .count_start       (count_start),
    .last_old          (gen_last_old),
    .last_old_next     (gen_last_old_next),
    .take_delays       (take_delays),
    .delays            (delays),
    .eng_load          (eng_load),
    .eng_compute       (eng_compute),
    .eng_target        (eng_target),
    .eng_switch_delays (eng_switch_delays),
    .eng_switch_bank   (eng_switch_bank),
    .eng_next_delays   (eng_next_delays),
    .eng_next_bank     (eng_next_bank),
    .swap_busy         (swap_busy),
    .regressor         (regressor),
    .eng_u             (eng_u),
    .first_u           (first_u),
    .active_bank       (active_bank),
    .wave_req          (wave_req),
    .wave_write        (wave_write),
    .wave_addr         (wave_addr),
    .wave_wdata        (wave_wdata),
    .wave_ack          (wave_ack),
    .wave_rdata        (wave_rdata),
    .wave_err          (wave_err)
  );

  // Covariance and gain engine
  logic [P*32-1:0] gain;
  logic            engine_busy;
  logic            cov_we;
  logic [4:0]      cov_index;
  logic [23:0]     cov_wdata;
  logic [23:0]     cov_rdata;

  ric_cov_engine u_cov_engine (
    .clk         (clk_core_int),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (engine_start),
    .full_update (engine_full),
    .u           (eng_u),
    .r_noise     (r_noise),
    .q_noise     (q_noise),
    .done        (engine_done),
    .gain        (gain),
    .busy        (engine_busy),
    .cov_we      (cov_we),
    .cov_index   (cov_index),
    .cov_wdata   (cov_wdata),
    .cov_rdata   (cov_rdata)
  );

  // Correlator and peak search
  logic [31:0] feed_iq;

  ric_correlator u_correlator (
    .clk         (clk_core_int),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .feed_valid  (feed_valid),
    .feed_index  (feed_index),
    .feed_iq     (feed_iq),
    .frame_count (frame_count),
    .detect_done (detect_done),
    .det_cand    (det_cand),
    .det_frame   (det_frame),
    .det_paths   (det_paths),
    .hist_ptr    (hist_ptr),
    .cand_req    (cand_req),
    .cand_write  (cand_write),
    .cand_addr   (cand_addr),
    .cand_wdata  (cand_wdata),
    .cand_ack    (cand_ack),
    .cand_rdata  (cand_rdata),
    .cand_err    (cand_err),
    .hist_req    (hist_req),
    .hist_write  (hist_write),
    .hist_addr   (hist_addr),
    .hist_wdata  (hist_wdata),
    .hist_ack    (hist_ack),
    .hist_rdata  (hist_rdata),
    .hist_err    (hist_err)
  );

  // Lane bus
  logic                    sc_req;
  logic [2:0]              sc_kind;
  logic [2:0]              sc_lane;
  logic [4:0]              sc_addr;
  logic [35:0]             sc_word;
  logic                    sc_ready;
  logic                    sc_answer_valid;
  logic [31:0]             sc_answer;
  logic                    bc_slot;
  logic                    bc_obs;
  logic [2:0]              bc_kind;
  logic [NUM_LANES-1:0]    bc_sel;
  logic [4:0]              bc_addr;
  logic [63:0]             bc_word;
  logic [NUM_LANES*32-1:0] ret_feed_iq;
  logic [NUM_LANES*32-1:0] ret_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // the return path takes feeds and answers at their fixed cycles
  logic [NUM_LANES-1:0]    ret_feed_valid;
  logic [NUM_LANES-1:0]    ret_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  ric_lane_bus u_lane_bus (
    .clk                (clk_core_int),
    .rst_n              (core_rst_n),
    .slot_sync          (slot_sync),
    .bc_words           (bc_words),
    .bc_obs_slot        (bc_obs_slot),
    .bc_gains           (bc_gains),
    .bc_first           (bc_first),
    .regressor          (regressor),
    .first_u            (first_u),
    .gain               (gain),
    .frame_action_slot  (frame_action_slot),
    .frame_action       (frame_action),
    .feed_antenna       (feed_antenna),
    .feed_zero          (feed_zero),
    .feed_iq            (feed_iq),
    .sc_req             (sc_req),
    .sc_kind            (sc_kind),
    .sc_lane            (sc_lane),
    .sc_addr            (sc_addr),
    .sc_word            (sc_word),
    .sc_ready           (sc_ready),
    .sc_answer_valid    (sc_answer_valid),
    .sc_answer          (sc_answer),
    .lane_req           (lane_req),
    .lane_write         (lane_write),
    .lane_lane          (lane_lane),
    .lane_reg           (lane_reg),
    .lane_wdata         (lane_wdata),
    .lane_ack           (lane_ack),
    .lane_rdata         (lane_rdata),
    .bc_slot            (bc_slot),
    .bc_obs             (bc_obs),
    .bc_kind            (bc_kind),
    .bc_sel             (bc_sel),
    .bc_addr            (bc_addr),
    .bc_word            (bc_word),
    .ret_feed_iq        (ret_feed_iq),
    .ret_word           (ret_word)
  );

  // Saved states
  ric_state_ctrl u_state_ctrl (
    .clk             (clk_core_int),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .counting        (counting),
    .take            (take),
    .take_save       (take_save),
    .take_restore    (take_restore),
    .take_clear      (take_clear),
    .save_set        (take_save_set),
    .restore_set     (take_restore_set),
    .handover_start  (handover_start),
    .frame_passed    (frame_passed),
    .busy            (state_busy),
    .p_init          (p_init),
    .q_noise         (q_noise),
    .engine_busy     (engine_busy),
    .cov_we          (cov_we),
    .cov_index       (cov_index),
    .cov_wdata       (cov_wdata),
    .cov_rdata       (cov_rdata),
    .lb_req          (sc_req),
    .lb_kind         (sc_kind),
    .lb_lane         (sc_lane),
    .lb_addr         (sc_addr),
    .lb_word         (sc_word),
    .lb_ready        (sc_ready),
    .lb_answer_valid (sc_answer_valid),
    .lb_answer       (sc_answer),
    .state_req       (state_req),
    .state_write     (state_write),
    .state_addr      (state_addr),
    .state_wdata     (state_wdata),
    .state_ack       (state_ack),
    .state_rdata     (state_rdata),
    .state_err       (state_err)
  );

  // Lanes
  ric_lane u_lane0 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[0]),
    .rst_core_n     (lane_rst_n[0]),
    .rst_rif_n      (rif_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .ant_in_iq      (ant_in0_iq),
    .ant_in_valid   (ant_in0_valid),
    .ant_out_iq     (ant_out0_iq),
    .ant_out_valid  (ant_out0_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[0]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[0]),
    .ret_feed_iq    (ret_feed_iq[31:0]),
    .ret_valid      (ret_valid[0]),
    .ret_word       (ret_word[31:0])
  );

  ric_lane u_lane1 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[1]),
    .rst_core_n     (lane_rst_n[1]),
    .rst_rif_n      (rif_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ant_in_iq      (ant_in1_iq),
    .ant_in_valid   (ant_in1_valid),
    .ant_out_iq     (ant_out1_iq),
    .ant_out_valid  (ant_out1_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[1]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[1]),
    .ret_feed_iq    (ret_feed_iq[63:32]),
    .ret_valid      (ret_valid[1]),
    .ret_word       (ret_word[63:32])
  );

  ric_lane u_lane2 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[2]),
    .rst_core_n     (lane_rst_n[2]),
    .rst_rif_n      (rif_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ant_in_iq      (ant_in2_iq),
    .ant_in_valid   (ant_in2_valid),
    .ant_out_iq     (ant_out2_iq),
    .ant_out_valid  (ant_out2_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[2]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[2]),
    .ret_feed_iq    (ret_feed_iq[95:64]),
    .ret_valid      (ret_valid[2]),
    .ret_word       (ret_word[95:64])
  );

  ric_lane u_lane3 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[3]),
    .rst_core_n     (lane_rst_n[3]),
    .rst_rif_n      (rif_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ant_in_iq      (ant_in3_iq),
    .ant_in_valid   (ant_in3_valid),
    .ant_out_iq     (ant_out3_iq),
    .ant_out_valid  (ant_out3_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[3]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[3]),
    .ret_feed_iq    (ret_feed_iq[127:96]),
    .ret_valid      (ret_valid[3]),
    .ret_word       (ret_word[127:96])
  );

  ric_lane u_lane4 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[4]),
    .rst_core_n     (lane_rst_n[4]),
    .rst_rif_n      (rif_rst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ant_in_iq      (ant_in4_iq),
    .ant_in_valid   (ant_in4_valid),
    .ant_out_iq     (ant_out4_iq),
    .ant_out_valid  (ant_out4_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[4]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[4]),
    .ret_feed_iq    (ret_feed_iq[159:128]),
    .ret_valid      (ret_valid[4]),
    .ret_word       (ret_word[159:128])
  );

  ric_lane u_lane5 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[5]),
    .rst_core_n     (lane_rst_n[5]),
    .rst_rif_n      (rif_rst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ant_in_iq      (ant_in5_iq),
    .ant_in_valid   (ant_in5_valid),
    .ant_out_iq     (ant_out5_iq),
    .ant_out_valid  (ant_out5_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[5]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[5]),
    .ret_feed_iq    (ret_feed_iq[191:160]),
    .ret_valid      (ret_valid[5]),
    .ret_word       (ret_word[191:160])
  );

  ric_lane u_lane6 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[6]),
    .rst_core_n     (lane_rst_n[6]),
    .rst_rif_n      (rif_rst_n[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ant_in_iq      (ant_in6_iq),
    .ant_in_valid   (ant_in6_valid),
    .ant_out_iq     (ant_out6_iq),
    .ant_out_valid  (ant_out6_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[6]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[6]),
    .ret_feed_iq    (ret_feed_iq[223:192]),
    .ret_valid      (ret_valid[6]),
    .ret_word       (ret_word[223:192])
  );

  ric_lane u_lane7 (
    .clk_core       (clk_core_int),
    .clk_rif        (clk_rif_int[7]),
    .rst_core_n     (lane_rst_n[7]),
    .rst_rif_n      (rif_rst_n[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ant_in_iq      (ant_in7_iq),
    .ant_in_valid   (ant_in7_valid),
    .ant_out_iq     (ant_out7_iq),
    .ant_out_valid  (ant_out7_valid),
    .bc_slot        (bc_slot),
    .bc_obs         (bc_obs),
    .bc_kind        (bc_kind),
    .bc_sel         (bc_sel[7]),
    .bc_addr        (bc_addr),
    .bc_word        (bc_word),
    .ret_feed_valid (ret_feed_valid[7]),
    .ret_feed_iq    (ret_feed_iq[255:224]),
    .ret_valid      (ret_valid[7]),
    .ret_word       (ret_word[255:224])
  );

  assign scan_out[35:32] = 4'b0000;

endmodule
