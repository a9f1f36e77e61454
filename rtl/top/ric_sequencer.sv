// Slot, block and frame sequencer
module ric_sequencer
  import ric_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_rif0,
  input  logic        rst_rif0_n,
  input  logic        frame_strobe,

  // configuration
  input  logic        ctrl_run,
  input  logic [7:0]  frame_periods,
  input  logic [31:0] ul_pattern,
  input  logic [15:0] ul_unit,
  input  logic        corr_enable,
  input  logic [2:0]  corr_antenna,
  input  logic [4:0]  arm_pending,

  // status
  output logic        change_taken,
  output logic        early_strobe,
  output logic        missing_strobe,
  output logic        counting,
  output logic [15:0] frame_count,
  output logic        gain_update,
  output logic        swap_busy,

  // slot phase of the value that the broadcast source register takes
  output logic [2:0]  slot_phase,
  output logic        count_start,

  // broadcast of the current slot
  output logic        bc_words,
  output logic        bc_obs_slot,
  output logic        bc_gains,
  output logic        frame_action_valid,
  output logic [1:0]  frame_action,

  // regressor generator
  output logic        gen_slot_start,
  output logic        gen_last_old,
  output logic        gen_last_old_next,
  output logic        take_delays,
  output logic        eng_load,
  output logic        eng_compute,
  output logic [12:0] eng_target,
  output logic        eng_switch_delays,
  output logic        eng_switch_bank,

  // covariance engine
  output logic        engine_start,
  output logic        engine_full,
  input  logic        engine_done,

  // state controller
  output logic        take,
  output logic        take_save,
  output logic        take_restore,
  output logic        take_clear,
  output logic        handover_start,
  output logic        frame_passed,
  input  logic        state_busy,

  // correlator feed
  output logic        feed_valid,
  output logic [9:0]  feed_index,
  output logic [2:0]  feed_antenna,
  output logic        feed_zero
);

  // Toggle on clk_rif0
  logic rif_toggle;

  always_ff @(posedge clk_rif0) begin
    if (!rst_rif0_n) begin
      rif_toggle <= 1'b0;
    end else begin
      rif_toggle <= ~rif_toggle;
    end
  end

  // Lock the slot phase to the toggle. The tracker has no reset on purpose:
  // it must keep the alignment through a core reset, and it locks at the first
  // clk_rif0 edge after power-up. Phase 2 is the cycle in which the second flop
  // still holds the old toggle value, two core edges before the lanes start
  // slot cycle 0 and three before they see what the source register takes now.
  logic [1:0] rif_sampled;

  always_ff @(posedge clk) begin
    rif_sampled <= {rif_sampled[0], rif_toggle};
    if (rif_sampled[1] ^ rif_sampled[0]) begin
      slot_phase <= 3'd3;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  logic phase_end;
  logic phase_mark;

  assign phase_end = slot_phase == 3'd7;
  assign phase_mark = slot_phase <= 3'd1;

  // Register the strobe port
  logic strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= frame_strobe;
    end
  end

  // Counters of the slot that the source register serves
  logic [12:0] sample;
  logic [7:0]  period;
  logic [7:0]  last_period_index;
  logic        start_pending;
  logic        first_period;
  logic        start_now;
  logic        start_at_end;

  logic last_period;
  logic frame_first_slot;
  logic frame_last_slot;
  logic block_end;

  assign last_period = period == last_period_index;
  assign frame_first_slot = sample == 13'd0 && period == 8'd0;
  assign frame_last_slot = sample == 13'd8191 && last_period;
  assign block_end = sample[2:0] == 3'd7;

  assign start_now = strobe && ctrl_run && !counting && !start_pending && phase_mark;
  assign start_at_end = ctrl_run && !counting && phase_end && (start_pending || strobe);

  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_run) begin
      counting <= 1'b0;
      start_pending <= 1'b0;
      first_period <= 1'b0;
      sample <= 13'd0;
      period <= 8'd0;
      frame_count <= 16'd0;
      last_period_index <= 8'd0;
    end else if (start_now || start_at_end) begin
      counting <= 1'b1;
      start_pending <= 1'b0;
      first_period <= 1'b1;
      sample <= 13'd0;
      period <= 8'd0;
      frame_count <= 16'd0;
      last_period_index <= (frame_periods == 8'd0) ? 8'd0 : frame_periods - 8'd1;
    end else begin
      if (strobe && !counting) begin
        start_pending <= 1'b1;
      end
      if (counting && phase_end) begin
        sample <= sample + 13'd1;
        if (sample == 13'd8191) begin
          first_period <= 1'b0;
          if (last_period) begin
            period <= 8'd0;
            frame_count <= frame_count + 16'd1;
            last_period_index <= (frame_periods == 8'd0) ? 8'd0 : frame_periods - 8'd1;
          end else begin
            period <= period + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_start <= 1'b0;
    end else begin
      count_start <= start_now || start_at_end;
    end
  end

  // Slots of the frame end, counted back from its first slot F
  logic at_decision;
  logic at_handover;
  logic at_action;
  logic at_uplink_wrap;

  assign at_decision = last_period && sample == 13'd8128;
  assign at_handover = last_period && sample == 13'd8183;
  assign at_action = last_period && sample == 13'd8190;
  assign at_uplink_wrap = last_period && sample == 13'd8175;

  // Take armed changes eight blocks before the frame start
  logic change_delays;
  logic change_swap;
  logic change_save;
  logic change_restore;
  logic change_clear;
  logic change_any;
  logic change_handover;
  logic change_generator;
  logic decide;

  assign decide = counting && at_decision && slot_phase == 3'd0 && |arm_pending && !state_busy;

  always_ff @(posedge clk) begin
    if (!rst_n || !counting) begin
      change_delays <= 1'b0;
      change_swap <= 1'b0;
      change_save <= 1'b0;
      change_restore <= 1'b0;
      change_clear <= 1'b0;
    end else if (decide) begin
      change_delays <= arm_pending[0];
      change_swap <= arm_pending[1];
      change_save <= arm_pending[2];
      change_restore <= arm_pending[3] && !arm_pending[4];
      change_clear <= arm_pending[4];
    end else if (frame_last_slot && phase_end) begin
      change_delays <= 1'b0;
      change_swap <= 1'b0;
      change_save <= 1'b0;
      change_restore <= 1'b0;
      change_clear <= 1'b0;
    end
  end

  assign change_any = change_delays | change_swap | change_save | change_restore | change_clear;
  assign change_handover = change_save | change_restore | change_clear;
  assign change_generator = change_delays | change_swap;

  assign change_taken = decide;
  assign take = decide;
  assign take_save = arm_pending[2];
  assign take_restore = arm_pending[3] && !arm_pending[4];
  assign take_clear = arm_pending[4];
  assign take_delays = decide && arm_pending[0];
  assign swap_busy = arm_pending[1] | change_swap;

  // Hand over the covariance once the engine has finished the last block
  assign handover_start = counting && change_handover && at_handover && slot_phase == 3'd0;
  assign frame_passed = counting && change_save && frame_last_slot && slot_phase == 3'd0;

  // Frame action in slot cycle 7 of the second-to-last sample
  always_comb begin
    if (change_clear) begin
      frame_action = FRAME_CLEAR;
    end else if (change_restore) begin
      frame_action = FRAME_LOAD;
    end else begin
      frame_action = FRAME_SNAPSHOT;
    end
  end

  assign frame_action_valid = counting && change_handover && at_action && phase_end;

  // Compute block 1 of frame 0 while waiting for the strobe. Its inputs are
  // known then (delays and bank in force, sample 8), and it cannot wait for the
  // strobe, which may come as little as one cycle before sample 0's words.
  logic       waiting;
  logic [6:0] wait_count;
  logic       prerun_start;
  logic       prerun_started;
  logic       prerun_done;
  logic       block1_gains;

  assign waiting = ctrl_run && !counting;
  assign prerun_start = waiting && wait_count == 7'd101;

  always_ff @(posedge clk) begin
    if (!rst_n || !waiting) begin
      wait_count <= 7'd0;
    end else if (wait_count != 7'd127) begin
      wait_count <= wait_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_run) begin
      prerun_started <= 1'b0;
      prerun_done <= 1'b0;
      block1_gains <= 1'b0;
    end else begin
      if (prerun_start) begin
        prerun_started <= 1'b1;
      end
      if (prerun_started && engine_done && !counting) begin
        prerun_done <= 1'b1;
      end
      if (start_now || start_at_end) begin
        block1_gains <= prerun_done;
      end
    end
  end

  // Broadcast the words of sample 1 in every slot while waiting, so that the
  // slot that turns out to carry sample 0 has them
  assign bc_words = counting || waiting;
  assign bc_obs_slot = counting && block_end;
  assign bc_gains = bc_obs_slot && !(first_period && sample == 13'd7 && !block1_gains)
      && !(frame_last_slot && change_any);

  // Generator slot, four cycles ahead of the broadcast slot
  logic [12:0] generator_sample;

  assign gen_slot_start = slot_phase == 3'd4;
  assign generator_sample = slot_phase[2] ? sample + 13'd2 : sample + 13'd1;
  assign gen_last_old = counting && change_generator && last_period && generator_sample == 13'd8191;
  assign gen_last_old_next = counting && change_generator && last_period && generator_sample == 13'd8190;

  // Engine block b starts in the last slot of block b - 2
  logic engine_slot;
  logic engine_skip;
  logic first_after_change;

  assign engine_slot = counting && block_end;
  assign engine_skip = at_handover && change_handover;
  assign first_after_change = at_handover && change_any;

  assign eng_load = (engine_slot && slot_phase == 3'd3) || (waiting && wait_count == 7'd100);
  assign eng_compute = (engine_slot && slot_phase == 3'd4) || count_start
      || (waiting && wait_count == 7'd1);
  assign eng_target = count_start ? 13'd16 : counting ? sample + 13'd17 : 13'd8;
  assign eng_switch_delays = engine_slot && at_handover && change_delays;
  assign eng_switch_bank = engine_slot && at_handover && change_swap;

  // Uplink pattern unit of the engine's block
  logic [15:0] unit_blocks;
  logic [15:0] unit_count;
  logic [4:0]  unit_index;
  logic        engine_event;

  assign unit_blocks = (ul_unit == 16'd0) ? 16'd1 : ul_unit;
  assign engine_event = engine_slot && slot_phase == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_count <= 16'd0;
      unit_index <= 5'd0;
    end else if (count_start) begin
      // the first engine block is block 2
      if (unit_blocks == 16'd1) begin
        unit_count <= 16'd0;
        unit_index <= 5'd2;
      end else if (unit_blocks == 16'd2) begin
        unit_count <= 16'd0;
        unit_index <= 5'd1;
      end else begin
        unit_count <= 16'd2;
        unit_index <= 5'd0;
      end
    end else if (engine_event) begin
      if (at_uplink_wrap) begin
        unit_count <= 16'd0;
        unit_index <= 5'd0;
      end else if (unit_count >= unit_blocks - 16'd1) begin
        unit_count <= 16'd0;
        unit_index <= unit_index + 5'd1;
      end else begin
        unit_count <= unit_count + 16'd1;
      end
    end
  end

  assign engine_start = (engine_event && !engine_skip) || prerun_start;
  assign engine_full = prerun_start ? ul_pattern[(unit_blocks == 16'd1) ? 1 : 0]
      : ul_pattern[unit_index] && !first_after_change;

  // Count blocks that sent gains from a full update
  logic engine_full_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_full_run <= 1'b0;
    end else if (engine_start) begin
      engine_full_run <= engine_full;
    end
  end

  assign gain_update = engine_done && engine_full_run;

  // Correlate whole periods that start with the correlator enabled
  logic correlate;

  always_ff @(posedge clk) begin
    if (!rst_n || !ctrl_run) begin
      correlate <= 1'b0;
      feed_antenna <= 3'd0;
    end else if (start_now || start_at_end || (counting && phase_end && sample == 13'd8191)) begin
      correlate <= corr_enable;
      feed_antenna <= corr_antenna;
    end
  end

  // Block 0 of frame 0 has no observation sample and feeds zero
  assign feed_valid = counting && correlate && sample[2:0] == 3'd3 && slot_phase == 3'd4;
  assign feed_index = sample[12:3];
  assign feed_zero = first_period && sample[12:3] == 10'd0;

  // Compare later strobes with the count
  logic mark_current;
  logic mark_next;
  logic frame_marked;

  assign mark_current = strobe && phase_mark;
  assign mark_next = strobe && !phase_mark;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_marked <= 1'b0;
    end else if (start_now || start_at_end || (counting && mark_next && frame_last_slot)
                 || (counting && mark_current && frame_first_slot)) begin
      frame_marked <= 1'b1;
    end else if (slot_phase == 3'd1) begin
      frame_marked <= 1'b0;
    end
  end

  assign early_strobe = counting
      && ((mark_current && !frame_first_slot) || (mark_next && !frame_last_slot));
  assign missing_strobe = counting && frame_first_slot && slot_phase == 3'd1
      && !frame_marked && !mark_current;

endmodule
