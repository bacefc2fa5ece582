// 32x46 two-clock register file
module polc_regfile_32x46 (
  input         write_clk,
  input         write_enable,
  input  [4:0]  write_addr,
  input  [45:0] write_data,
  input         read_clk,
  input         read_enable,
  input  [4:0]  read_addr,
  output [45:0] read_data
);

  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data)
  );

endmodule
