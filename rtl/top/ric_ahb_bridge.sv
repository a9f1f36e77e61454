// AHB bridge, clk_core side
module ric_ahb_bridge
  import ric_pkg::*;
(
  input  logic        clk,
  // Also clears the request synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        hresetn,

  // hclk side, held while a request is open
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_err,

  // register block
  output logic        core_req,
  output logic        core_write,
  output logic [15:2] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_err
);

  logic host_ready;
  logic request_synced;
  logic request_seen;
  logic discard;
  logic start;

  // Take the AHB reset into clk_core
  ric_reset_sync u_host_reset_sync (
    .clk         (clk),
    .async_rst_n (hresetn),
    .rst_n_out   (host_ready)
  );

  ric_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // Delay the request one cycle more than the AHB reset. An hresetn
  // asserted just before an hclk edge clears request at that edge, and the
  // core side must stop before it sees the cleared level, or the previous
  // transfer would run again from the held address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  // Compare levels, so a request made during reset is served afterwards
  assign start = host_ready & ~core_req & (request_seen != acknowledge);

  // Hand one transfer at a time to the register block.
  // An AHB reset never drops core_req, because the owner of an SRAM may be
  // halfway through a read-modify-write. The answer is then discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      discard <= 1'b0;
    end else begin
      if (core_ack) begin
        core_req <= 1'b0;
      end else if (start) begin
        core_req <= 1'b1;
      end
      if (core_ack) begin
        discard <= 1'b0;
      end else if (!host_ready && core_req) begin
        discard <= 1'b1;
      end
    end
  end

  // Restart the toggle with either reset so both sides agree
  always_ff @(posedge clk) begin
    if (!rst_n || !host_ready) begin
      acknowledge <= 1'b0;
    end else if (core_ack && !discard) begin
      acknowledge <= ~acknowledge;
    end
  end

  // Capture the held transfer
  always_ff @(posedge clk) begin
    if (start) begin
      core_write <= request_write;
      core_addr <= request_addr;
      core_wdata <= request_wdata;
    end
  end

  // Hold the answer for hclk
  always_ff @(posedge clk) begin
    if (core_ack) begin
      response_rdata <= core_rdata;
      response_err <= core_err;
    end
  end

endmodule
