// Link receiver
module polc_link_receiver (
  input          clk_link,
  input          link_reset,
  input  [127:0] link_data,
  input  [1:0]   link_type,
  input          link_valid,
  output         link_ready,
  input          clk_core,
  input          core_reset,
  output         beat_valid,
  output [1:0]   beat_type,
  output [127:0] beat_data,
  input          beat_ready
);

  reg         ready;
  reg         input_valid;
  reg [1:0]   input_type;
  reg [127:0] input_data;
  reg [5:0]   write_pointer;
  reg [5:0]   write_gray;
  reg [5:0]   read_pointer;
  reg [5:0]   read_gray;

  wire [6:0]  read_sync;
  wire [5:0]  read_pointer_sync;
  wire        accept;
  wire [5:0]  write_pointer_next;
  wire [5:0]  stored;
  wire        ready_next;

  // Link side

  assign accept = link_valid & link_ready;

  // Register the beat
  always @(posedge clk_link) begin
    input_type <= link_type;
    input_data <= link_data;
  end

  always @(posedge clk_link) begin
    if (link_reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // Advance the write pointer with each write
  assign write_pointer_next = write_pointer + {5'd0, input_valid};

  always @(posedge clk_link) begin
    if (link_reset) begin
      write_pointer <= 6'd0;
      write_gray    <= 6'd0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ {1'b0, write_pointer_next[5:1]};
    end
  end

  // Bring the read pointer and the core side's run state over
  polc_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk   (clk_link),
    .reset (link_reset),
    .d     ({~core_reset, read_gray}),
    .q     (read_sync)
  );

  genvar i;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_read_binary
      assign read_pointer_sync[i] = ^read_sync[5:i];
    end
  endgenerate

  // Count the entries held, the input register included
  assign stored = write_pointer_next - read_pointer_sync;

  // Keep the beat offered next cycle within the 32 entries
  assign ready_next = read_sync[6] & (accept ? (stored < 6'd31) : (stored < 6'd32));

  always @(posedge clk_link) begin
    if (link_reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Drop ready in the first reset cycle too, before the register clears
  assign link_ready = ready & ~link_reset;

  // Entry storage

  wire [129:0] write_entry;
  wire [129:0] read_entry;
  wire [7:0]   unused_pad;
  wire [4:0]   read_addr;
  wire         read_enable;

  assign write_entry = {input_type, input_data};

  polc_regfile_32x46 u_fifo_ram_0 (
    .write_clk    (clk_link),
    .write_enable (input_valid),
    .write_addr   (write_pointer[4:0]),
    .write_data   (write_entry[45:0]),
    .read_clk     (clk_core),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_entry[45:0])
  );

  polc_regfile_32x46 u_fifo_ram_1 (
    .write_clk    (clk_link),
    .write_enable (input_valid),
    .write_addr   (write_pointer[4:0]),
    .write_data   (write_entry[91:46]),
    .read_clk     (clk_core),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_entry[91:46])
  );

  polc_regfile_32x46 u_fifo_ram_2 (
    .write_clk    (clk_link),
    .write_enable (input_valid),
    .write_addr   (write_pointer[4:0]),
    .write_data   ({8'd0, write_entry[129:92]}),
    .read_clk     (clk_core),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    ({unused_pad, read_entry[129:92]})
  );

  // Core side

  wire [6:0] write_sync;
  wire       head_valid;
  wire       pop;
  wire [5:0] read_pointer_next;

  // Feed the link reset in directly so that the core side stops a link cycle before the write pointer clears
  polc_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .reset (core_reset),
    .d     ({~link_reset, write_gray}),
    .q     (write_sync)
  );

  // Present the head as soon as its pointer arrives, because it was written at least a core cycle before
  assign head_valid = write_sync[6] & (read_gray != write_sync[5:0]);
  assign pop        = head_valid & beat_ready;

  // Advance the read pointer on a pop
  assign read_pointer_next = read_pointer + {5'd0, pop};

  always @(posedge clk_core) begin
    if (core_reset) begin
      read_pointer <= 6'd0;
      read_gray    <= 6'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ {1'b0, read_pointer_next[5:1]};
    end
  end

  // Read the head entry every cycle, so that the register file output holds it while the decoder stalls
  assign read_enable = ~core_reset;
  assign read_addr   = read_pointer_next[4:0];

  assign beat_valid = head_valid;
  assign beat_type  = read_entry[129:128];
  assign beat_data  = read_entry[127:0];

endmodule
