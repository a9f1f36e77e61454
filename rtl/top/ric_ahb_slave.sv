// AHB-Lite slave, hclk side of the bridge
module ric_ahb_slave
  import ric_pkg::*;
(
  input  logic        hclk,
  // Also clears the acknowledge synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        rst_core_n,

  // AHB-Lite
  input  logic        hsel,
  input  logic [15:0] haddr,
  // SEQ and NONSEQ are told apart by neither
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // bridge, held while a request is open
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_err
);

  typedef enum logic [1:0] {
    SLAVE_READY,
    SLAVE_DATA,
    SLAVE_WAIT,
    SLAVE_ERROR
  } slave_state_t;

  slave_state_t state;
  slave_state_t state_next;
  logic         core_ready;
  logic         acknowledge_seen;
  logic         accept;
  logic         refuse;
  logic         done;
  logic         launch;

  // Take the core reset into hclk
  ric_reset_sync u_core_reset_sync (
    .clk         (hclk),
    .async_rst_n (rst_core_n),
    .rst_n_out   (core_ready)
  );

  ric_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Check the address phase
  assign accept = hsel & hready & htrans[1];
  assign refuse = (hsize != 3'd2) | (haddr[1:0] != 2'b00) | ~core_ready;
  assign done = acknowledge_seen == request;

  // Raise the request for a read at once and for a write with its data
  assign launch = ((state == SLAVE_READY) & accept & ~refuse & ~hwrite) | ((state == SLAVE_DATA) & core_ready);

  always_comb begin
    state_next = state;
    case (state)
      SLAVE_READY: begin
        if (accept) begin
          if (refuse) begin
            state_next = SLAVE_ERROR;
          end else if (hwrite) begin
            state_next = SLAVE_DATA;
          end else begin
            state_next = SLAVE_WAIT;
          end
        end
      end
      SLAVE_DATA: begin
        if (core_ready) begin
          state_next = SLAVE_WAIT;
        end else begin
          state_next = SLAVE_ERROR;
        end
      end
      SLAVE_WAIT: begin
        if (!core_ready) begin
          state_next = SLAVE_ERROR;
        end else if (done) begin
          if (response_err) begin
            state_next = SLAVE_ERROR;
          end else begin
            state_next = SLAVE_READY;
          end
        end
      end
      default: begin
        state_next = SLAVE_READY;
      end
    endcase
  end

  // Update state and response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= SLAVE_READY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == SLAVE_READY;
      hresp <= (state_next == SLAVE_ERROR) | (state == SLAVE_ERROR);
    end
  end

  // Restart the toggle with either reset so both sides agree
  always_ff @(posedge hclk) begin
    if (!hresetn || !core_ready) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= ~request;
    end
  end

  // Hold the transfer, and never change it under an open request
  always_ff @(posedge hclk) begin
    if ((state == SLAVE_READY) && accept && !refuse) begin
      request_write <= hwrite;
      request_addr <= haddr[15:2];
    end
    if (state == SLAVE_DATA) begin
      request_wdata <= hwdata;
    end
  end

  // Take the response when the acknowledge arrives
  always_ff @(posedge hclk) begin
    if ((state == SLAVE_WAIT) && done) begin
      hrdata <= response_rdata;
    end
  end

endmodule
