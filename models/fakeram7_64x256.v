// Simulation model of fakeram7_64x256
module fakeram7_64x256 (
  input                clk,
  input                ce_in,
  input                we_in,
  input      [5:0]     addr_in,
  input      [255:0]   wd_in,
  output reg [255:0]   rd_out
);

  reg [255:0] mem [0:63];

  // Replace the word on a write, register it on a read
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
