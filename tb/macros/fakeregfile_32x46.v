// fakeregfile_32x46 simulation model
module fakeregfile_32x46 (
  input              wclk,
  input              wen_in,
  input      [4:0]   waddr_in,
  input      [45:0]  wdata_in,
  input      [45:0]  wmask_in,
  input              rclk,
  input              ren_in,
  input      [4:0]   raddr_in,
  output reg [45:0]  rdata_out
);

  reg [45:0] mem [0:31];
  integer i;

  // Write the unmasked bits, or spoil every word on an unknown address or enable
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (i = 0; i < 32; i = i + 1) begin
        mem[i] <= {46{1'bx}};
      end
    end
  end

  // Read one cycle after the enable
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {46{1'bx}};
    end
  end

endmodule
