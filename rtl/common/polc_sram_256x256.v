// 256x256 single-port SRAM
module polc_sram_256x256 (
  input          clk,
  input          enable,
  input          write,
  input  [7:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  fakeram7_256x256 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
