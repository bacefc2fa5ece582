// Coefficient macro channel
module polc_coef_channel #(
  parameter MACROS = 4
) (
  input                     clk,
  input                     reset,
  input                     read_valid,
  input  [1:0]              read_slot,
  input  [7:0]              read_addr,
  input                     write_valid,
  input  [1:0]              write_slot,
  input  [7:0]              write_addr,
  input  [127:0]            write_data,
  output reg [MACROS-1:0]   ram_enable,
  output reg [MACROS-1:0]   ram_write,
  output reg [8*MACROS-1:0] ram_addr,
  output reg [127:0]        ram_wdata,
  input  [128*MACROS-1:0]   ram_rdata,
  output reg [127:0]        read_data
);

  // Macro controls, one register set per macro so that a read and a write can share the channel
  genvar slot;

  generate
    for (slot = 0; slot < MACROS; slot = slot + 1) begin : g_slot
      wire read_hit;
      wire write_hit;

      assign read_hit = read_valid && (read_slot == slot);
      assign write_hit = write_valid && (write_slot == slot);

      always @(posedge clk) begin
        if (reset) begin
          ram_enable[slot] <= 1'b0;
          ram_write[slot] <= 1'b0;
        end else begin
          ram_enable[slot] <= read_hit || write_hit;
          ram_write[slot] <= write_hit;
        end
      end

      always @(posedge clk) begin
        if (write_hit) begin
          ram_addr[8*slot +: 8] <= write_addr;
        end else begin
          ram_addr[8*slot +: 8] <= read_addr;
        end
      end
    end
  endgenerate

  // Write data repeater, loaded only by writes to this channel so that each channel keeps its own
  always @(posedge clk) begin
    if (write_valid) begin
      ram_wdata <= write_data;
    end
  end

  // Registered pre-mux, selected by the slot read one cycle earlier
  reg       read_valid_q;
  reg [1:0] select_macro;
  reg [1:0] select_data;

  always @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid;
    end
  end

  always @(posedge clk) begin
    if (read_valid) begin
      select_macro <= read_slot;
    end
    if (read_valid_q) begin
      select_data <= select_macro;
    end
  end

  wire [1:0] select;

  assign select = (MACROS > 2) ? select_data : {1'b0, select_data[0]};

  always @(posedge clk) begin
    read_data <= ram_rdata[128*select +: 128];
  end

endmodule
