// Flip-flop models for the scan shift simulation

// Give QN a 10 ps clock-to-output delay. With zero-delay models, a flop behind a clock gate would clock
// after its chain neighbour had already changed and skip a bit.
`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= #10 ~(SE ? SI : D); \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= #10 ~D; \
endmodule

`timescale 1ps/1ps

// Scan flip-flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// Synchronizer flip-flops
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_R)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)
