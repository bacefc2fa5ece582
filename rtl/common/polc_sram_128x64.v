// 128x64 single-port SRAM
module polc_sram_128x64 (
  input          clk,
  input          enable,
  input          write,
  input  [6:0]   addr,
  input  [63:0]  wdata,
  output [63:0]  rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
