// Status event counter
module polc_event_counter (
  input             clk,
  input             reset,
  input             increment,
  output reg [15:0] count
);

  always @(posedge clk) begin
    if (reset) begin
      count <= 16'd0;
    end else if (increment) begin
      count <= count + 16'd1;
    end
  end

endmodule
