// 256x128 single-port SRAM
module polc_sram_256x128 (
  input          clk,
  input          enable,
  input          write,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
