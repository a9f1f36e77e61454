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
  input  logic [3:0]  save_set,
  input  logic [3:0]  restore_set,

  // status
  output logic        change_taken,
  output logic        change_held,
  output logic        early_strobe,
  output logic        missing_strobe,
  output logic        counting,
  output logic [15:0] frame_count,
  output logic        gain_update,
  output logic        swap_busy,

  // slot timing
  output logic        slot_sync,
  output logic        gen_run,
  output logic        count_start,

  // broadcast of the current slot
  output logic        bc_words,
  output logic        bc_obs_slot,
  output logic        bc_gains,
  output logic        bc_first,
  output logic        frame_action_slot,
  output logic [1:0]  frame_action,

  // regressor generator
  output logic        gen_last_old,
  output logic        gen_last_old_next,
  output logic        take_delays,
  output logic        eng_load,
  output logic        eng_compute,
  output logic [12:0] eng_target,
  output logic        eng_switch_delays,
  output logic        eng_switch_bank,
  output logic        eng_next_delays,
  output logic        eng_next_bank,

  // covariance engine
  output logic        engine_start,
  output logic        engine_full,
  input  logic        engine_done,

  // state controller
  output logic        take,
  output logic        take_save,
  output logic        take_restore,
  output logic        take_clear,
  output logic [3:0]  take_save_set,
  output logic [3:0]  take_restore_set,
  output logic        handover_start,
  output logic        frame_passed,
  input  logic        state_busy,

  // correlator feed
  output logic        feed_valid,
  output logic [9:0]  feed_index,
  output logic [2:0]  feed_antenna,
  output logic        feed_zero
);

  // Every output to another unit comes from a register. The events are
  // computed from the next state, so each register shows in its cycle what a
  // decode of the present state would show. The reset acts on the registers
  // alone: every event is low in reset.

  // Toggle on clk_rif0, and a flag that it runs
  logic rif_toggle;
  logic rif_toggle_running;

  always_ff @(posedge clk_rif0) begin
    if (!rst_rif0_n) begin
      rif_toggle <= 1'b0;
      rif_toggle_running <= 1'b0;
    end else begin
      rif_toggle <= ~rif_toggle;
      rif_toggle_running <= 1'b1;
    end
  end

  // Lock the slot phase to the toggle. The tracker has no reset on purpose:
  // it must keep the alignment through a core reset, and it locks at the first
  // clk_rif0 edge after power-up. Phase 2 is the cycle in which the sampled
  // toggle still holds the old value, two core edges before the lanes start
  // slot cycle 0 and three before they see what the source register takes now.
  // The generator and the lane bus keep their own phase counters, locked by
  // slot_sync in the same way.
  logic       rif_sampled;
  logic [2:0] slot_phase;
  logic [2:0] phase_next;
  logic       slot_end;

  // Take slot_sync from a register, a cycle after the toggle's first sample,
  // since it fans out deep into the generator: run 42's tree stage missed
  // setup by 24.6 ps from the sampled toggle through the sync's gates. While
  // rst_rif_n[0] holds the toggle, phase 2 makes its own sync, so the slots
  // of the top and of every lane go on. The running flag is sampled at the
  // same edge as the toggle, so the sync of the edge that takes the reset
  // comes in its usual cycle whether or not the toggle moves at that edge.
  always_ff @(posedge clk) begin
    rif_sampled <= rif_toggle;
    slot_sync <= (rif_sampled ^ rif_toggle) || (!rif_toggle_running && phase_next == 3'd2);
  end

  // A clk_rif0 edge that moves by whole core cycles lengthens or shortens one
  // slot. Phase 2 is held until the sync, and a sync that comes before phase 7
  // ends the slot at once, so phase 3 and the slot end come exactly once per
  // sync and no sample is counted twice or lost.
  assign phase_next = slot_sync ? 3'd3 : (slot_phase == 3'd2) ? 3'd2 : slot_phase + 3'd1;
  assign slot_end = slot_phase == 3'd7 || (slot_sync && slot_phase >= 3'd3);

  always_ff @(posedge clk) begin
    slot_phase <= phase_next;
  end

  // Take the run bit and the strobe port into registers
  logic run_request;
  logic strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_request <= 1'b0;
      strobe <= 1'b0;
    end else begin
      run_request <= ctrl_run;
      strobe <= frame_strobe;
    end
  end

  // Counters of the slot that the source register serves
  logic [12:0] sample;
  logic [7:0]  period;
  logic [7:0]  last_period_index;
  logic        start_pending;
  logic        first_period;
  logic        mark_current;
  logic        last_period;
  logic        frame_last_slot;
  logic        block_end;
  logic        engine_slot;
  logic        run;
  logic        waiting;
  logic        start_open;
  logic [6:0]  idle_count;
  logic        start;
  logic        stop_request;
  logic        change_any;
  logic        in_handover;
  logic        stop;
  logic [7:0]  period_limit;

  assign last_period = period == last_period_index;
  assign frame_last_slot = sample == 13'd8191 && last_period;
  assign block_end = sample[2:0] == 3'd7;
  assign engine_slot = counting && block_end;
  assign waiting = run && !counting;
  assign period_limit = (frame_periods == 8'd0) ? 8'd0 : frame_periods - 8'd1;

  // A strobe after the slot end and before the sync marks the sample of this
  // slot and starts the count at once. One from the sync on marks the next
  // sample and starts the count at the end of the slot.
  // A strobe starts a count only from the 101st core cycle after the core
  // reset or a stop, once the engine has ended the update that a stop keeps
  // and holds the regressors of sample 8 for block 1, and the generator
  // repeats the words of sample 1. An earlier strobe is ignored, and the
  // count waits for the next one.
  assign start_open = idle_count > 7'd100;
  assign mark_current = strobe && !slot_sync && slot_phase <= 3'd2;
  assign start = waiting
      && ((mark_current && !start_pending && start_open)
          || (slot_end && (start_pending || (strobe && !slot_sync && start_open))));

  // Stop at a slot end, so that every sample has all of its regressor words or
  // none. From the handover slot of a decided change on, the stop waits for
  // the frame start, because the generator, the engine and the covariance
  // already carry the change by then and none of them can go back.
  assign stop = counting && slot_end && (stop_request || !run_request) && !in_handover;

  logic        counting_next;
  logic        stop_request_next;
  logic        start_pending_next;
  logic        first_period_next;
  logic [12:0] sample_next;
  logic [7:0]  period_next;
  logic [15:0] frame_count_next;
  logic [7:0]  last_period_index_next;

  always_comb begin
    counting_next = counting;
    start_pending_next = start_pending;
    first_period_next = first_period;
    sample_next = sample;
    period_next = period;
    frame_count_next = frame_count;
    last_period_index_next = last_period_index;
    if (stop || (!run && !counting)) begin
      counting_next = 1'b0;
      start_pending_next = 1'b0;
      first_period_next = 1'b0;
      sample_next = 13'd0;
      period_next = 8'd0;
      frame_count_next = 16'd0;
      last_period_index_next = 8'd0;
    end else if (start) begin
      counting_next = 1'b1;
      start_pending_next = 1'b0;
      first_period_next = 1'b1;
      sample_next = 13'd0;
      period_next = 8'd0;
      frame_count_next = 16'd0;
      last_period_index_next = period_limit;
    end else begin
      if (strobe && waiting && start_open) begin
        start_pending_next = 1'b1;
      end
      if (counting && slot_end) begin
        sample_next = sample + 13'd1;
        if (sample == 13'd8191) begin
          first_period_next = 1'b0;
          if (last_period) begin
            period_next = 8'd0;
            frame_count_next = frame_count + 16'd1;
            last_period_index_next = period_limit;
          end else begin
            period_next = period + 8'd1;
          end
        end
      end
    end
  end

  // keep a stop that software asks for until the slot end takes it
  assign stop_request_next = counting_next && (stop_request || !run_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      stop_request <= 1'b0;
      start_pending <= 1'b0;
      first_period <= 1'b0;
      sample <= 13'd0;
      period <= 8'd0;
      frame_count <= 16'd0;
      last_period_index <= 8'd0;
    end else begin
      counting <= counting_next;
      stop_request <= stop_request_next;
      start_pending <= start_pending_next;
      first_period <= first_period_next;
      sample <= sample_next;
      period <= period_next;
      frame_count <= frame_count_next;
      last_period_index <= last_period_index_next;
    end
  end

  // Slots of the frame end, counted back from its first slot F
  logic at_handover;
  logic at_uplink_wrap;

  assign at_handover = last_period && sample == 13'd8183;
  assign at_uplink_wrap = last_period && sample == 13'd8175;

  // Decide on armed changes eight blocks before the frame start
  logic decision_slot;
  logic decide;

  assign decide = decision_slot && |arm_pending && !state_busy;

  logic change_delays;
  logic change_swap;
  logic change_save;
  logic change_restore;
  logic change_clear;
  logic change_delays_next;
  logic change_swap_next;
  logic change_save_next;
  logic change_restore_next;
  logic change_clear_next;

  always_comb begin
    change_delays_next = change_delays;
    change_swap_next = change_swap;
    change_save_next = change_save;
    change_restore_next = change_restore;
    change_clear_next = change_clear;
    if (!counting || (frame_last_slot && slot_end)) begin
      change_delays_next = 1'b0;
      change_swap_next = 1'b0;
      change_save_next = 1'b0;
      change_restore_next = 1'b0;
      change_clear_next = 1'b0;
    end
    if (counting && decide) begin
      change_delays_next = arm_pending[0];
      change_swap_next = arm_pending[1];
      change_save_next = arm_pending[2];
      change_restore_next = arm_pending[3] && !arm_pending[4];
      change_clear_next = arm_pending[4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_delays <= 1'b0;
      change_swap <= 1'b0;
      change_save <= 1'b0;
      change_restore <= 1'b0;
      change_clear <= 1'b0;
      change_held <= 1'b0;
    end else begin
      change_delays <= change_delays_next;
      change_swap <= change_swap_next;
      change_save <= change_save_next;
      change_restore <= change_restore_next;
      change_clear <= change_clear_next;
      change_held <= change_delays_next | change_swap_next | change_save_next | change_restore_next
          | change_clear_next;
    end
  end

  assign change_any = change_delays | change_swap | change_save | change_restore | change_clear;

  // Pass the decision on with the bits and sets that it took
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= 1'b0;
      take_save <= 1'b0;
      take_restore <= 1'b0;
      take_clear <= 1'b0;
      take_delays <= 1'b0;
      take_save_set <= 4'd0;
      take_restore_set <= 4'd0;
      swap_busy <= 1'b0;
    end else begin
      take <= decide;
      take_save <= arm_pending[2];
      take_restore <= arm_pending[3] && !arm_pending[4];
      take_clear <= arm_pending[4];
      take_delays <= decide && arm_pending[0];
      take_save_set <= save_set;
      take_restore_set <= restore_set;
      swap_busy <= arm_pending[1] | change_swap;
    end
  end

  // Report the change taken at the frame start, which a stop after the
  // handover slot still reaches. A stop before it drops the decision, so the
  // change stays armed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      change_taken <= 1'b0;
    end else begin
      change_taken <= counting && slot_end && frame_last_slot && change_any;
    end
  end

  // Frame action of the changes taken
  always_comb begin
    if (change_clear) begin
      frame_action = FRAME_CLEAR;
    end else if (change_restore) begin
      frame_action = FRAME_LOAD;
    end else begin
      frame_action = FRAME_SNAPSHOT;
    end
  end

  // Load the regressors of sample 8 while not counting, and run the engine on
  // block 1 of frame 0 from the count start. The delays and bank in force
  // cannot change while not counting, so the regressors are formed once after
  // reset and after each stop.
  logic       run_next;
  logic       idle_next;
  logic [6:0] idle_count_next;

  // The run flag stays high while counting and falls for at least a cycle at
  // every stop
  assign run_next = counting_next || (ctrl_run && !stop);
  assign idle_next = !counting_next;

  // The generator runs its waiting slots whether or not the run bit is set,
  // so that the words of sample 1 are ready for a strobe sampled in the slot
  // of the run bit's write. Its run input falls for a cycle at every stop, so
  // that it starts its waiting slots afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      gen_run <= 1'b0;
    end else begin
      run <= run_next;
      gen_run <= !stop;
    end
  end

  always_comb begin
    idle_count_next = idle_count;
    if (counting) begin
      idle_count_next = 7'd0;
    end else if (idle_count != 7'd127) begin
      idle_count_next = idle_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 7'd0;
    end else begin
      idle_count <= idle_count_next;
    end
  end

  // Next-state views for the events below
  logic        count_start_next;
  logic        last_period_next;
  logic        block_end_next;
  logic        frame_last_next;
  logic        at_handover_next;
  logic        engine_slot_next;
  logic        change_delays_kept;
  logic        change_swap_kept;
  logic        change_save_kept;
  logic        change_restore_kept;
  logic        change_clear_kept;
  logic        change_any_next;
  logic        change_handover_next;
  logic [12:0] generator_sample_next;
  logic        generator_switch_next;

  assign count_start_next = start;
  assign last_period_next = period_next == last_period_index_next;
  assign block_end_next = sample_next[2:0] == 3'd7;
  assign frame_last_next = sample_next == 13'd8191 && last_period_next;
  assign at_handover_next = last_period_next && sample_next == 13'd8183;
  assign engine_slot_next = counting_next && block_end_next;
  // No event below falls in the cycle after a decision, so the events read
  // the change flags as they are kept or cleared, without the decision
  assign change_delays_kept = change_delays && counting && !(frame_last_slot && slot_end);
  assign change_swap_kept = change_swap && counting && !(frame_last_slot && slot_end);
  assign change_save_kept = change_save && counting && !(frame_last_slot && slot_end);
  assign change_restore_kept = change_restore && counting && !(frame_last_slot && slot_end);
  assign change_clear_kept = change_clear && counting && !(frame_last_slot && slot_end);
  assign change_any_next = change_delays_kept | change_swap_kept | change_save_kept
      | change_restore_kept | change_clear_kept;
  assign change_handover_next = change_save_kept | change_restore_kept | change_clear_kept;

  // slots 8183 to 8190 of the last period with a change decided
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_handover <= 1'b0;
    end else begin
      in_handover <= counting_next && change_any_next && last_period_next && sample_next >= 13'd8183
          && sample_next != 13'd8191;
    end
  end

  // the generator slot runs four cycles ahead of the broadcast slot
  assign generator_sample_next = phase_next[2] ? sample_next + 13'd2 : sample_next + 13'd1;
  assign generator_switch_next = counting_next && (change_delays_kept | change_swap_kept) && last_period_next;

  // Broadcast, frame action and handover events. Regressor words start and
  // stop only at a slot end. A count that starts at once therefore sends no
  // words in its first slot, because the words of the first paths have gone
  // by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_words <= 1'b0;
      bc_first <= 1'b0;
      bc_obs_slot <= 1'b0;
      bc_gains <= 1'b0;
      frame_action_slot <= 1'b0;
      handover_start <= 1'b0;
      frame_passed <= 1'b0;
      decision_slot <= 1'b0;
    end else begin
      if (slot_end) begin
        bc_words <= counting_next;
        bc_first <= generator_switch_next && sample_next == 13'd8191;
      end
      bc_obs_slot <= engine_slot_next;
      bc_gains <= engine_slot_next && !(frame_last_next && change_any_next);
      frame_action_slot <= counting_next && change_handover_next && last_period_next
          && sample_next == 13'd8190;
      handover_start <= slot_end && counting_next && change_handover_next && at_handover_next;
      frame_passed <= slot_end && counting_next && change_save_kept && frame_last_next;
      decision_slot <= slot_end && counting_next && last_period_next && sample_next == 13'd8128;
    end
  end

  // Generator events: engine block b starts in the last slot of block b - 2.
  // The engine events of a slot follow its phase 3 and read the count as it
  // stood then. The engine side takes a change of delays or bank one block
  // before the frame start. The block before that already forms the
  // regressors of the frame's first sample with them, and the lane bus sends
  // these in the last slot of the old frame in place of the generator's words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_start <= 1'b0;
      gen_last_old <= 1'b0;
      gen_last_old_next <= 1'b0;
      eng_load <= 1'b0;
      eng_compute <= 1'b0;
      eng_switch_delays <= 1'b0;
      eng_switch_bank <= 1'b0;
      eng_next_delays <= 1'b0;
      eng_next_bank <= 1'b0;
    end else begin
      count_start <= count_start_next;
      gen_last_old <= generator_switch_next && generator_sample_next == 13'd8191;
      gen_last_old_next <= generator_switch_next && generator_sample_next == 13'd8190;
      eng_load <= (engine_slot_next && phase_next == 3'd3) || (idle_next && idle_count_next == 7'd100);
      eng_compute <= (engine_slot && slot_phase == 3'd3) || count_start_next
          || (idle_next && idle_count_next == 7'd1);
      eng_switch_delays <= engine_slot && at_handover && change_delays;
      eng_switch_bank <= engine_slot && at_handover && change_swap;
      eng_next_delays <= engine_slot && at_uplink_wrap && change_delays;
      eng_next_bank <= engine_slot && at_uplink_wrap && change_swap;
    end
  end

  // Target sample of the engine's regressors, set in phase 3 for the engine
  // events that follow it
  always_ff @(posedge clk) begin
    if (count_start_next) begin
      eng_target <= 13'd16;
    end else if (!counting_next) begin
      eng_target <= 13'd8;
    end else if (slot_phase == 3'd3) begin
      eng_target <= sample + 13'd17;
    end
  end

  // Uplink pattern unit of the engine's block, counted against a copy of
  // UL_UNIT, so a new value acts one cycle after its write
  logic [15:0] unit_blocks;
  logic [16:0] unit_count_plus;
  logic        unit_single;
  logic [15:0] unit_count;
  logic [4:0]  unit_index;
  logic        engine_event;
  logic        engine_wrap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_event <= 1'b0;
    end else begin
      engine_event <= engine_slot && slot_phase == 3'd3;
    end
    engine_wrap <= at_uplink_wrap;
  end

  always_ff @(posedge clk) begin
    unit_blocks <= ul_unit;
  end

  // zero acts as one
  assign unit_single = unit_blocks <= 16'd1;
  assign unit_count_plus = 17'(unit_count) + 17'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unit_count <= 16'd0;
      unit_index <= 5'd0;
    end else if (count_start) begin
      // the first engine block is block 2
      if (unit_single) begin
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
      if (engine_wrap) begin
        unit_count <= 16'd0;
        unit_index <= 5'd0;
      end else if (unit_count_plus >= 17'(unit_blocks)) begin
        unit_count <= 16'd0;
        unit_index <= unit_index + 5'd1;
      end else begin
        unit_count <= unit_count_plus[15:0];
      end
    end
  end

  // Start the engine. unit_index and the change flags cannot move in the
  // cycle before an engine start, so engine_full reads them as they stand.
  logic change_handover;

  assign change_handover = change_save | change_restore | change_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_start <= 1'b0;
    end else begin
      engine_start <= (engine_slot && slot_phase == 3'd3 && !(at_handover && change_handover)) || start;
    end
    if (waiting) begin
      engine_full <= ul_pattern[unit_single ? 1 : 0];
    end else begin
      engine_full <= ul_pattern[unit_index] && !(at_handover && change_any);
    end
  end

  // Count blocks that sent gains from a full update
  logic engine_full_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_full_run <= 1'b0;
      gain_update <= 1'b0;
    end else begin
      if (engine_start) begin
        engine_full_run <= engine_full;
      end
      gain_update <= engine_done && engine_full_run;
    end
  end

  // Correlate whole periods that start with the correlator enabled
  logic correlate;
  logic correlate_next;
  logic [2:0] feed_antenna_next;

  always_comb begin
    correlate_next = correlate;
    feed_antenna_next = feed_antenna;
    if (stop || (!run && !counting)) begin
      correlate_next = 1'b0;
      feed_antenna_next = 3'd0;
    end else if (start || (counting && slot_end && sample == 13'd8191)) begin
      correlate_next = corr_enable;
      feed_antenna_next = corr_antenna;
    end
  end

  // Block 0 of frame 0 has no observation sample and feeds zero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlate <= 1'b0;
      feed_antenna <= 3'd0;
      feed_valid <= 1'b0;
      feed_zero <= 1'b0;
    end else begin
      correlate <= correlate_next;
      feed_antenna <= feed_antenna_next;
      feed_valid <= counting && correlate && sample[2:0] == 3'd3 && slot_phase == 3'd3;
      feed_zero <= first_period_next && sample_next[12:3] == 10'd0;
    end
  end

  assign feed_index = sample[12:3];

  // Compare later strobes with the count. The strobes from one sync up to the
  // cycle before the next mark the sample of that next sync.
  logic strobe_seen;
  logic sync_first;

  assign sync_first = sample_next == 13'd0 && period_next == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_seen <= 1'b0;
      early_strobe <= 1'b0;
      missing_strobe <= 1'b0;
    end else begin
      strobe_seen <= strobe || (strobe_seen && !slot_sync);
      early_strobe <= slot_sync && counting_next && strobe_seen && !sync_first;
      missing_strobe <= slot_sync && counting_next && !strobe_seen && sync_first;
    end
  end

endmodule
