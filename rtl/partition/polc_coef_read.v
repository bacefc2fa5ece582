// Coefficient read path
module polc_coef_read (
  input          clk,
  input          reset,
  input          start,
  input  [1:0]   source,
  input          pop,
  input          write_valid,
  input  [1:0]   write_kind,
  input  [9:0]   write_addr,
  input  [127:0] write_data,
  output         word_ready,
  output [127:0] word
);

  localparam DEPTH = 6;

  // Read sequencer, words 0 to 1023 of the selected matrix in order
  reg       reading;
  reg [9:0] read_count;
  reg [1:0] read_source;
  reg [2:0] outstanding;
  reg       pop_q;

  // Issue word 0 in the start cycle itself to shorten the pass start
  wire       issue_read;
  wire [9:0] read_word;
  wire [1:0] read_matrix;

  assign issue_read = start || (reading && (outstanding != DEPTH));
  assign read_word = start ? 10'd0 : read_count;
  assign read_matrix = start ? source : read_source;

  always @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_count <= 10'd0;
      read_source <= 2'd0;
      outstanding <= 3'd0;
      pop_q <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= 10'd1;
      read_source <= source;
      outstanding <= 3'd1;
      pop_q <= 1'b0;
    end else begin
      if (issue_read) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          reading <= 1'b0;
        end
      end
      outstanding <= outstanding + {2'd0, issue_read} - {2'd0, pop_q};
      pop_q <= pop;
    end
  end

  // Map macro numbers (D 0-3, R bank 0 4-7, R bank 1 8-11) to channel and slot
  function [1:0] macro_channel;
    input [3:0] macro;
    begin
      if (macro < 4'd2) begin
        macro_channel = 2'd0;
      end else if (macro < 4'd6) begin
        macro_channel = 2'd1;
      end else if (macro < 4'd10) begin
        macro_channel = 2'd2;
      end else begin
        macro_channel = 2'd3;
      end
    end
  endfunction

  function [1:0] macro_slot;
    input [3:0] macro;
    reg   [3:0] offset;
    begin
      if (macro < 4'd2) begin
        offset = macro;
      end else if (macro < 4'd6) begin
        offset = macro - 4'd2;
      end else if (macro < 4'd10) begin
        offset = macro - 4'd6;
      end else begin
        offset = macro - 4'd10;
      end
      macro_slot = offset[1:0];
    end
  endfunction

  wire [3:0] read_macro;
  wire [1:0] read_channel;
  wire [1:0] read_slot;
  wire [3:0] write_macro;
  wire [1:0] write_channel;
  wire [1:0] write_slot;
  wire [3:0] read_valid;
  wire [3:0] write_hit;

  assign read_macro = {read_matrix, read_word[9:8]};
  assign read_channel = macro_channel(read_macro);
  assign read_slot = macro_slot(read_macro);
  assign write_macro = {write_kind - 2'd1, write_addr[9:8]};
  assign write_channel = macro_channel(write_macro);
  assign write_slot = macro_slot(write_macro);

  genvar channel;

  generate
    for (channel = 0; channel < 4; channel = channel + 1) begin : g_request
      assign read_valid[channel] = issue_read && (read_channel == channel);
      assign write_hit[channel] = write_valid && (write_kind != 2'd0) && (write_channel == channel);
    end
  endgenerate

  // Channels and their macros
  wire [1:0]   channel_0_enable;
  wire [1:0]   channel_0_write;
  wire [15:0]  channel_0_addr;
  wire [127:0] channel_0_wdata;
  wire [255:0] channel_0_rdata;
  wire [127:0] channel_0_data;
  wire [3:0]   channel_1_enable;
  wire [3:0]   channel_1_write;
  wire [31:0]  channel_1_addr;
  wire [127:0] channel_1_wdata;
  wire [511:0] channel_1_rdata;
  wire [127:0] channel_1_data;
  wire [3:0]   channel_2_enable;
  wire [3:0]   channel_2_write;
  wire [31:0]  channel_2_addr;
  wire [127:0] channel_2_wdata;
  wire [511:0] channel_2_rdata;
  wire [127:0] channel_2_data;
  wire [1:0]   channel_3_enable;
  wire [1:0]   channel_3_write;
  wire [15:0]  channel_3_addr;
  wire [127:0] channel_3_wdata;
  wire [255:0] channel_3_rdata;
  wire [127:0] channel_3_data;

  polc_coef_channel #(.MACROS(2)) u_channel_0 (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (read_valid[0]),
    .read_slot   (read_slot),
    .read_addr   (read_word[7:0]),
    .write_valid (write_hit[0]),
    .write_slot  (write_slot),
    .write_addr  (write_addr[7:0]),
    .write_data  (write_data),
    .ram_enable  (channel_0_enable),
    .ram_write   (channel_0_write),
    .ram_addr    (channel_0_addr),
    .ram_wdata   (channel_0_wdata),
    .ram_rdata   (channel_0_rdata),
    .read_data   (channel_0_data)
  );

  polc_coef_channel #(.MACROS(4)) u_channel_1 (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (read_valid[1]),
    .read_slot   (read_slot),
    .read_addr   (read_word[7:0]),
    .write_valid (write_hit[1]),
    .write_slot  (write_slot),
    .write_addr  (write_addr[7:0]),
    .write_data  (write_data),
    .ram_enable  (channel_1_enable),
    .ram_write   (channel_1_write),
    .ram_addr    (channel_1_addr),
    .ram_wdata   (channel_1_wdata),
    .ram_rdata   (channel_1_rdata),
    .read_data   (channel_1_data)
  );

  polc_coef_channel #(.MACROS(4)) u_channel_2 (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (read_valid[2]),
    .read_slot   (read_slot),
    .read_addr   (read_word[7:0]),
    .write_valid (write_hit[2]),
    .write_slot  (write_slot),
    .write_addr  (write_addr[7:0]),
    .write_data  (write_data),
    .ram_enable  (channel_2_enable),
    .ram_write   (channel_2_write),
    .ram_addr    (channel_2_addr),
    .ram_wdata   (channel_2_wdata),
    .ram_rdata   (channel_2_rdata),
    .read_data   (channel_2_data)
  );

  polc_coef_channel #(.MACROS(2)) u_channel_3 (
    .clk         (clk),
    .reset       (reset),
    .read_valid  (read_valid[3]),
    .read_slot   (read_slot),
    .read_addr   (read_word[7:0]),
    .write_valid (write_hit[3]),
    .write_slot  (write_slot),
    .write_addr  (write_addr[7:0]),
    .write_data  (write_data),
    .ram_enable  (channel_3_enable),
    .ram_write   (channel_3_write),
    .ram_addr    (channel_3_addr),
    .ram_wdata   (channel_3_wdata),
    .ram_rdata   (channel_3_rdata),
    .read_data   (channel_3_data)
  );

  polc_sram_256x128 u_d_ram_0 (
    .clk    (clk),
    .enable (channel_0_enable[0]),
    .write  (channel_0_write[0]),
    .addr   (channel_0_addr[7:0]),
    .wdata  (channel_0_wdata),
    .rdata  (channel_0_rdata[127:0])
  );

  polc_sram_256x128 u_d_ram_1 (
    .clk    (clk),
    .enable (channel_0_enable[1]),
    .write  (channel_0_write[1]),
    .addr   (channel_0_addr[15:8]),
    .wdata  (channel_0_wdata),
    .rdata  (channel_0_rdata[255:128])
  );

  polc_sram_256x128 u_d_ram_2 (
    .clk    (clk),
    .enable (channel_1_enable[0]),
    .write  (channel_1_write[0]),
    .addr   (channel_1_addr[7:0]),
    .wdata  (channel_1_wdata),
    .rdata  (channel_1_rdata[127:0])
  );

  polc_sram_256x128 u_d_ram_3 (
    .clk    (clk),
    .enable (channel_1_enable[1]),
    .write  (channel_1_write[1]),
    .addr   (channel_1_addr[15:8]),
    .wdata  (channel_1_wdata),
    .rdata  (channel_1_rdata[255:128])
  );

  polc_sram_256x128 u_r0_ram_0 (
    .clk    (clk),
    .enable (channel_1_enable[2]),
    .write  (channel_1_write[2]),
    .addr   (channel_1_addr[23:16]),
    .wdata  (channel_1_wdata),
    .rdata  (channel_1_rdata[383:256])
  );

  polc_sram_256x128 u_r0_ram_1 (
    .clk    (clk),
    .enable (channel_1_enable[3]),
    .write  (channel_1_write[3]),
    .addr   (channel_1_addr[31:24]),
    .wdata  (channel_1_wdata),
    .rdata  (channel_1_rdata[511:384])
  );

  polc_sram_256x128 u_r0_ram_2 (
    .clk    (clk),
    .enable (channel_2_enable[0]),
    .write  (channel_2_write[0]),
    .addr   (channel_2_addr[7:0]),
    .wdata  (channel_2_wdata),
    .rdata  (channel_2_rdata[127:0])
  );

  polc_sram_256x128 u_r0_ram_3 (
    .clk    (clk),
    .enable (channel_2_enable[1]),
    .write  (channel_2_write[1]),
    .addr   (channel_2_addr[15:8]),
    .wdata  (channel_2_wdata),
    .rdata  (channel_2_rdata[255:128])
  );

  polc_sram_256x128 u_r1_ram_0 (
    .clk    (clk),
    .enable (channel_2_enable[2]),
    .write  (channel_2_write[2]),
    .addr   (channel_2_addr[23:16]),
    .wdata  (channel_2_wdata),
    .rdata  (channel_2_rdata[383:256])
  );

  polc_sram_256x128 u_r1_ram_1 (
    .clk    (clk),
    .enable (channel_2_enable[3]),
    .write  (channel_2_write[3]),
    .addr   (channel_2_addr[31:24]),
    .wdata  (channel_2_wdata),
    .rdata  (channel_2_rdata[511:384])
  );

  polc_sram_256x128 u_r1_ram_2 (
    .clk    (clk),
    .enable (channel_3_enable[0]),
    .write  (channel_3_write[0]),
    .addr   (channel_3_addr[7:0]),
    .wdata  (channel_3_wdata),
    .rdata  (channel_3_rdata[127:0])
  );

  polc_sram_256x128 u_r1_ram_3 (
    .clk    (clk),
    .enable (channel_3_enable[1]),
    .write  (channel_3_write[1]),
    .addr   (channel_3_addr[15:8]),
    .wdata  (channel_3_wdata),
    .rdata  (channel_3_rdata[255:128])
  );

  // Track each read from the channel registers to the final mux
  reg [2:0] land_valid;
  reg [1:0] land_channel_1;
  reg [1:0] land_channel_2;
  reg [1:0] land_channel_3;

  always @(posedge clk) begin
    if (reset) begin
      land_valid <= 3'd0;
    end else if (start) begin
      land_valid <= 3'b001;
    end else begin
      land_valid <= {land_valid[1:0], issue_read};
    end
  end

  always @(posedge clk) begin
    land_channel_1 <= read_channel;
    land_channel_2 <= land_channel_1;
    land_channel_3 <= land_channel_2;
  end

  // Final mux
  reg [127:0] landed_word;

  always @(*) begin
    case (land_channel_3)
      2'd0: landed_word = channel_0_data;
      2'd1: landed_word = channel_1_data;
      2'd2: landed_word = channel_2_data;
      default: landed_word = channel_3_data;
    endcase
  end

  // Prefetch buffer
  reg [127:0] buffer [0:DEPTH-1];
  reg [2:0]   buffer_write;
  reg [2:0]   buffer_read;
  reg [2:0]   buffer_count;

  wire land;

  assign land = land_valid[2];

  always @(posedge clk) begin
    if (land) begin
      buffer[buffer_write] <= landed_word;
    end
  end

  always @(posedge clk) begin
    if (reset || start) begin
      buffer_write <= 3'd0;
      buffer_read <= 3'd0;
      buffer_count <= 3'd0;
    end else begin
      if (land) begin
        buffer_write <= (buffer_write == DEPTH - 1) ? 3'd0 : buffer_write + 3'd1;
      end
      if (pop) begin
        buffer_read <= (buffer_read == DEPTH - 1) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + {2'd0, land} - {2'd0, pop};
    end
  end

  reg [127:0] head_word;

  always @(*) begin
    case (buffer_read)
      3'd1: head_word = buffer[1];
      3'd2: head_word = buffer[2];
      3'd3: head_word = buffer[3];
      3'd4: head_word = buffer[4];
      3'd5: head_word = buffer[5];
      default: head_word = buffer[0];
    endcase
  end

  assign word_ready = (buffer_count != 3'd0);
  assign word = head_word;

endmodule
