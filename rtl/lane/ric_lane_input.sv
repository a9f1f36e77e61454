// Lane input stage
module ric_lane_input
  import ric_pkg::*;
(
  input  logic        clk_rif,
  input  logic        rst_rif_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] ant_in_iq,
  input  logic        ant_in_valid,
  output logic [3:0]  slot,
  output logic        slot_last,
  output logic        slot_short,
  output logic [31:0] sample,
  output logic        sample_valid
);

  // capture the antenna sample
  logic [31:0] capture_iq;
  logic        capture_valid;
  logic        rif_toggle;
  logic        rif_running;

  always_ff @(posedge clk_rif) begin
    capture_iq <= ant_in_iq;
  end

  always_ff @(posedge clk_rif) begin
    if (!rst_rif_n) begin
      capture_valid <= 1'b0;
      rif_toggle <= 1'b0;
      rif_running <= 1'b0;
    end else begin
      capture_valid <= ant_in_valid;
      rif_toggle <= ~rif_toggle;
      rif_running <= 1'b1;
    end
  end

  // find the last cycle of each slot from the toggle
  logic toggle_sampled;
  logic toggle_last;
  logic running_sampled;
  logic slot_end;

  always_ff @(posedge clk) begin
    toggle_sampled <= rif_toggle;
    toggle_last <= toggle_sampled;
    running_sampled <= rif_running;
  end

  assign slot_end = toggle_sampled ^ toggle_last;

  // The slot counter has no reset and stays locked to the toggle through a
  // core reset, so that the first slot after the release is already aligned.
  // The counter waits at 8, which carries no event, until the toggle ends the
  // slot, so a clk_rif edge that moves by whole core cycles (a new SYSREF
  // alignment) repeats no slot cycle in the longer slot, and a shorter slot
  // leaves out its last cycles once. While the rif side is in reset there is
  // no toggle, and the counter runs freely through cycles 0 to 7.
  logic [3:0] slot_q;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      slot_q <= 4'd0;
    end else if (!running_sampled) begin
      slot_q <= {1'b0, slot_q[2:0] + 3'd1};
    end else if (!slot_q[3]) begin
      slot_q <= slot_q + 4'd1;
    end
  end

  assign slot = slot_q;

  // Mark the last cycle of each slot once: slot cycle 7, or the cycle of the
  // edge that ends a shorter slot early. An edge in the first slot after the
  // rif reset, or the toggle's own reset, marks nothing extra.
  logic locked;

  always_ff @(posedge clk) begin
    if (!running_sampled) begin
      locked <= 1'b0;
    end else if (slot_end) begin
      locked <= 1'b1;
    end
  end

  assign slot_last = slot_q == 4'd7 || (slot_end && running_sampled && locked && !slot_q[3]);

  // Flag the two slots after one that an edge ended before slot cycle 7. The
  // replica of the first may be incomplete, and the second's regressor words
  // left the top against the old edges, so its first words miss their cycles.
  logic [1:0] short_left;

  always_ff @(posedge clk) begin
    if (slot_end) begin
      if (running_sampled && locked && slot_q < 4'd7) begin
        short_left <= 2'd2;
      end else if (short_left != 2'd0) begin
        short_left <= short_left - 2'd1;
      end
    end
  end

  assign slot_short = short_left != 2'd0;

  // Move the sample to the core at the start of slot cycle 0, zero when
  // invalid and while in reset. The toggle also triggers the load, so that the
  // first sample after power-up is taken before the counter has locked.
  logic load;
  logic sample_clk;

  assign load = slot_end || slot_q == 4'd7;

  ric_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= (capture_valid && rst_n) ? capture_iq : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (load) begin
      sample_valid <= capture_valid;
    end
  end

endmodule
