// 64x28 single-port SRAM
module polc_sram_64x28 (
  input          clk,
  input          enable,
  input          write,
  input  [5:0]   addr,
  input  [27:0]  wdata,
  output [27:0]  rdata
);

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
