// POL slope gather and broadcast
module polc_pol_gather (
  input              clk,
  input              reset,

  // Partitions
  input      [3:0]   pol_valid,
  input      [63:0]  pol_data,
  output reg         bcast_valid,
  output reg [15:0]  bcast_data,

  // Packet decoder
  input              slope_sent,
  output reg         slope_credit,

  // Sequencer
  input              frame_start,
  input              frame_capture,
  input              frame_abort,
  output reg         gather_empty,

  // Integrator commands in a prediction pass
  input              command_valid,
  input      [15:0]  command_data,

  // Covariance engine
  output reg         cov_frame_start,
  output reg         cov_frame_capture,
  output reg         cov_slope_valid,
  output reg [7:0]   cov_slope_index,
  output     [15:0]  cov_slope_data,
  output reg         cov_frame_end,
  output reg         cov_frame_abort
);

  // Return mux, one partition at a time
  wire        return_valid;
  wire [15:0] return_data;

  assign return_valid = |pol_valid;
  assign return_data = ({16{pol_valid[0]}} & pol_data[15:0])
                     | ({16{pol_valid[1]}} & pol_data[31:16])
                     | ({16{pol_valid[2]}} & pol_data[47:32])
                     | ({16{pol_valid[3]}} & pol_data[63:48]);

  // Slope buffer
  reg [15:0] buffer [0:15];
  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [4:0]  buffer_count;
  reg [1:0]  spacing;

  wire buffer_empty;
  wire send_buffer;
  wire send_return;
  wire send_slope;
  wire buffer_write;

  assign buffer_empty = buffer_count == 5'd0;
  assign send_buffer = !buffer_empty && (spacing == 2'd0);
  assign send_return = buffer_empty && return_valid && (spacing == 2'd0);
  assign send_slope = send_buffer || send_return;
  assign buffer_write = return_valid && !send_return;

  always @(posedge clk) begin
    if (buffer_write) begin
      buffer[write_pointer] <= return_data;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      buffer_count <= 5'd0;
    end else begin
      if (buffer_write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (send_buffer) begin
        read_pointer <= read_pointer + 4'd1;
      end
      buffer_count <= buffer_count + {4'd0, buffer_write} - {4'd0, send_buffer};
    end
  end

  // Space the slopes four cycles apart
  always @(posedge clk) begin
    if (reset) begin
      spacing <= 2'd0;
    end else if (send_slope) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Count slopes from dispatch to broadcast for the decoder's credit
  reg  [4:0] outstanding;
  wire [4:0] outstanding_next;

  assign outstanding_next = outstanding + (slope_sent ? 5'd8 : 5'd0) - {4'd0, send_slope};

  always @(posedge clk) begin
    if (reset) begin
      outstanding <= 5'd0;
      slope_credit <= 1'b1;
      gather_empty <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      slope_credit <= outstanding_next <= 5'd8;
      gather_empty <= outstanding_next == 5'd0;
    end
  end

  // Broadcast register
  always @(posedge clk) begin
    if (reset) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= command_valid || send_slope;
    end
  end

  always @(posedge clk) begin
    if (command_valid) begin
      bcast_data <= command_data;
    end else if (send_buffer) begin
      bcast_data <= buffer[read_pointer];
    end else if (send_return) begin
      bcast_data <= return_data;
    end
  end

  // Slope stream to the covariance engine
  reg [7:0] slope_index;
  reg       last_slope;

  always @(posedge clk) begin
    if (reset) begin
      slope_index <= 8'd0;
      last_slope <= 1'b0;
      cov_slope_valid <= 1'b0;
      cov_slope_index <= 8'd0;
      cov_frame_end <= 1'b0;
      cov_frame_start <= 1'b0;
      cov_frame_capture <= 1'b0;
      cov_frame_abort <= 1'b0;
    end else begin
      if (frame_start) begin
        slope_index <= 8'd0;
      end else if (send_slope) begin
        slope_index <= slope_index + 8'd1;
      end
      cov_slope_valid <= send_slope;
      if (send_slope) begin
        cov_slope_index <= slope_index;
      end
      last_slope <= send_slope && (slope_index == 8'd255);
      cov_frame_end <= last_slope;
      cov_frame_start <= frame_start;
      cov_frame_abort <= frame_abort;
      if (frame_start) begin
        cov_frame_capture <= frame_capture;
      end
    end
  end

  assign cov_slope_data = bcast_data;

endmodule
