// fakeram7_128x64 simulation model
module fakeram7_128x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [6:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:127];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end

    // Write the word, or spoil every word on an unknown address or enable
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      if (^addr_in === 1'bx) begin
        for (i = 0; i < 128; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
      end else begin
        mem[addr_in] <= wd_in;
      end
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= {64{1'bx}};
      end
    end
  end

endmodule
