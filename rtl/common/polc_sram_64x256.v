// 64x256 single-port SRAM
module polc_sram_64x256 (
  input          clk,
  input          enable,
  input          write,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
