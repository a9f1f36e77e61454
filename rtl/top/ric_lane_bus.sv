// Lane bus source, east-region and return registers
module ric_lane_bus
  import ric_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot_sync,

  // broadcast of the current slot
  input  logic                    bc_words,
  input  logic                    bc_obs_slot,
  input  logic                    bc_gains,
  input  logic                    bc_first,
  input  logic [23:0]             regressor,
  input  logic [NUM_PATHS*24-1:0] first_u,
  input  logic [NUM_PATHS*32-1:0] gain,
  input  logic                    frame_action_slot,
  input  logic [1:0]              frame_action,

  // decimated feed of one antenna
  input  logic [2:0]              feed_antenna,
  input  logic                    feed_zero,
  output logic [31:0]             feed_iq,

  // state controller traffic, which goes first
  input  logic                    sc_req,
  input  logic [2:0]              sc_kind,
  input  logic [2:0]              sc_lane,
  input  logic [4:0]              sc_addr,
  input  logic [35:0]             sc_word,
  output logic                    sc_ready,
  output logic                    sc_answer_valid,
  output logic [31:0]             sc_answer,

  // AHB lane register port
  input  logic                    lane_req,
  input  logic                    lane_write,
  input  logic [2:0]              lane_lane,
  input  logic [4:0]              lane_reg,
  input  logic [31:0]             lane_wdata,
  output logic                    lane_ack,
  output logic [31:0]             lane_rdata,

  // to and from the lanes
  output logic                    bc_slot,
  output logic                    bc_obs,
  output logic [2:0]              bc_kind,
  output logic [NUM_LANES-1:0]    bc_sel,
  output logic [4:0]              bc_addr,
  output logic [63:0]             bc_word,
  input  logic [NUM_LANES*32-1:0] ret_feed_iq,
  input  logic [NUM_LANES*32-1:0] ret_word
);

  localparam logic [3:0] FIRST_TRAFFIC = 4'(NUM_PATHS);

  // Slot phase, locked to the radio-interface toggle as in the sequencer. A
  // slot that a SYSREF move stretches past eight cycles waits in phase 8,
  // which carries no regressor word, slot strobe or frame action, so that none
  // of them comes twice.
  logic [3:0] phase;
  logic [3:0] phase_next;

  always_comb begin
    if (slot_sync) begin
      phase_next = 4'd3;
    end else if (phase == 4'd7) begin
      phase_next = 4'd0;
    end else if (phase == 4'd2 || phase[3]) begin
      phase_next = 4'd8;
    end else begin
      phase_next = phase + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Drop the words of phases 3 to 7 after a slot that a SYSREF move stretched.
  // They belong to a sample whose words 0 to 2 reached the lanes while these
  // waited in slot cycle 8, and the generator's words 3 and up are out of step
  // with the late sync, so that sample leaves as its input.
  logic words_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_dropped <= 1'b0;
    end else if (slot_sync) begin
      words_dropped <= phase[3];
    end else if (phase == 4'd7) begin
      words_dropped <= 1'b0;
    end
  end

  // Give slot cycles P to 7 and phase 8 to the frame action, then the state
  // controller, then AHB. The state controller learns a cycle ahead whether its
  // request is taken.
  // Without regressor words every cycle is free for AHB, which matters in test
  // mode: clk_rif then runs at the core rate and holds the phase at 3.
  logic        traffic_cycle;
  logic        action_now;
  logic        action_late;
  logic        action_late_next;
  logic        action_sent;
  logic        sc_grant;
  logic        ahb_pending;
  logic        ahb_grant;
  logic [31:0] path_gain;
  logic [23:0] path_word;

  // A slot that a SYSREF move ends before phase 7 would lose its frame action,
  // so the action then goes out in the cycle after the sync, ahead of any
  // regressor word. It goes out once while the sequencer holds the slot flag.
  assign action_late_next = slot_sync && frame_action_slot && !action_sent
      && phase >= 4'd3 && phase <= 4'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      action_late <= 1'b0;
      action_sent <= 1'b0;
    end else begin
      action_late <= action_late_next;
      action_sent <= frame_action_slot && (action_sent || action_now);
    end
  end

  assign traffic_cycle = phase >= FIRST_TRAFFIC || !bc_words || action_late;
  assign action_now = (frame_action_slot && !action_sent && phase == 4'd7) || action_late;
  assign sc_grant = sc_ready && sc_req;
  assign ahb_grant = traffic_cycle && !action_now && !sc_req && lane_req && !ahb_pending && !lane_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sc_ready <= 1'b0;
    end else begin
      sc_ready <= phase_next >= FIRST_TRAFFIC && !(phase_next == 4'd7 && frame_action_slot) && !action_late_next;
    end
  end

  // Send the first sample of a frame after a change of delays or bank with
  // the regressors that the engine side formed a block ahead
  always_comb begin
    path_gain = 32'd0;
    path_word = regressor;
    for (int p = 0; p < NUM_PATHS; p++) begin
      if (phase == 4'(p)) begin
        path_gain = gain[32*p +: 32];
        if (bc_first) begin
          path_word = first_u[24*p +: 24];
        end
      end
    end
  end

  // Source register
  logic                 source_slot;
  logic                 source_obs;
  logic [2:0]           source_kind;
  logic [NUM_LANES-1:0] source_sel;
  logic [4:0]           source_addr;
  logic [63:0]          source_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_slot <= 1'b0;
      source_obs <= 1'b0;
      source_kind <= BC_IDLE;
      source_sel <= '0;
    end else begin
      source_slot <= phase == 4'd0;
      source_obs <= phase == 4'd0 && bc_obs_slot;
      source_sel <= '0;
      if (!traffic_cycle) begin
        source_kind <= (bc_words && !words_dropped) ? BC_REGRESSOR : BC_IDLE;
      end else if (action_now) begin
        source_kind <= BC_FRAME;
      end else if (sc_grant) begin
        source_kind <= sc_kind;
        source_sel <= NUM_LANES'(1) << sc_lane;
      end else if (ahb_grant) begin
        source_kind <= lane_write ? BC_REG_WRITE : BC_REG_READ;
        source_sel <= NUM_LANES'(1) << lane_lane;
      end else begin
        source_kind <= BC_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!traffic_cycle) begin
      source_addr <= {2'b00, phase[2:0]};
      source_word <= {8'd0, bc_gains ? path_gain : 32'd0, path_word};
    end else if (action_now) begin
      source_addr <= {3'b000, frame_action};
      source_word <= 64'd0;
    end else if (sc_grant) begin
      source_addr <= sc_addr;
      source_word <= {28'd0, sc_word};
    end else begin
      source_addr <= lane_reg;
      source_word <= {32'd0, lane_wdata};
    end
  end

  // East-region register, one copy for every lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_slot <= 1'b0;
      bc_obs <= 1'b0;
      bc_kind <= BC_IDLE;
      bc_sel <= '0;
    end else begin
      bc_slot <= source_slot;
      bc_obs <= source_obs;
      bc_kind <= source_kind;
      bc_sel <= source_sel;
    end
  end

  always_ff @(posedge clk) begin
    bc_addr <= source_addr;
    bc_word <= source_word;
  end

  // Follow each register read to its answer, five cycles after the grant
  logic [4:0] read_valid;
  logic [4:0] read_by_ahb;
  logic [2:0] read_lane [5];
  logic       read_now;

  assign read_now = (sc_grant && sc_kind == BC_REG_READ) || (ahb_grant && !lane_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[3:0], read_now};
    end
    read_by_ahb <= {read_by_ahb[3:0], !sc_grant};
    read_lane[0] <= sc_grant ? sc_lane : lane_lane;
    for (int s = 1; s < 5; s++) begin
      read_lane[s] <= read_lane[s-1];
    end
  end

  // Return registers
  logic [31:0] answer_word;
  logic        answer_valid;
  logic        answer_ahb;

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (read_lane[4] == 3'(k)) begin
        answer_word <= ret_word[32*k +: 32];
      end
      if (feed_antenna == 3'(k)) begin
        feed_iq <= feed_zero ? 32'd0 : ret_feed_iq[32*k +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_ahb <= 1'b0;
      sc_answer_valid <= 1'b0;
    end else begin
      answer_valid <= read_valid[4];
      answer_ahb <= read_by_ahb[4];
      sc_answer_valid <= read_valid[4] && !read_by_ahb[4];
    end
  end

  assign sc_answer = answer_word;
  assign lane_rdata = answer_word;

  // Acknowledge a write once it is sent, a read with its answer
  logic write_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_pending <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_done <= ahb_grant && lane_write;
      if (ahb_grant) begin
        ahb_pending <= 1'b1;
      end else if (lane_ack) begin
        ahb_pending <= 1'b0;
      end
    end
  end

  assign lane_ack = write_done || (answer_valid && answer_ahb);

endmodule
