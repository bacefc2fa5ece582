// Scan shift testbench

`timescale 1ps/1ps

module scan_shift_tb;

  parameter CHAINS = 4;
  parameter CYCLES = 64;

  // Flush 0011 eight times, then a single 1 among zeros, so that exactly one delay matches
  localparam PATTERN_BITS = 48;
  localparam [PATTERN_BITS-1:0] PATTERN = {16'h0100, 32'hcccccccc};
  localparam PERIOD = 10000;

  reg              clock;
  reg [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg [31:0]       expected [0:CHAINS-1];
  reg [CHAINS-1:0] seen [0:CYCLES-1];
  reg [1023:0]     lengths_file;
  integer          cycle;
  integer          chain;
  integer          length;
  integer          measured;
  integer          failures;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Check that the chain's output equals the pattern after this many clocks, inverted by every flop
  function arrives;
    input integer chain_index;
    input integer delay;
    integer bit_index;
    begin
      arrives = 1'b1;
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        if (seen[delay - 1 + bit_index][chain_index] !== (PATTERN[bit_index] ^ delay[0])) begin
          arrives = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan shift: no +lengths= file");
    end
    $readmemh(lengths_file, expected);
    clock = 1'b0;
    scan_in = {CHAINS{1'b0}};

    // Shift with scan_en held high, sampling each scan_out before the next edge
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = (cycle < PATTERN_BITS) ? {CHAINS{PATTERN[cycle]}} : {CHAINS{1'b0}};
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      seen[cycle] = scan_out;
    end

    // Find the delay at which the pattern arrives on each chain
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      measured = 0;
      for (length = 1; length + PATTERN_BITS - 1 <= CYCLES && measured == 0; length = length + 1) begin
        if (arrives(chain, length)) begin
          measured = length;
        end
      end
      if (measured == expected[chain] && measured != 0) begin
        $display("chain %0d: length %0d, %0s, PASS", chain, measured, measured % 2 ? "inverted" : "not inverted");
      end else begin
        failures = failures + 1;
        if (measured == 0) begin
          $display("chain %0d: pattern never arrived, expected length %0d, FAIL", chain, expected[chain]);
        end else begin
          $display("chain %0d: length %0d, expected %0d, FAIL", chain, measured, expected[chain]);
        end
      end
    end

    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains FAIL", failures, CHAINS);
    end
    $display("scan shift: all %0d chains PASS", CHAINS);
    $finish;
  end

endmodule
