// Covariance command queue
module polc_cov_queue (
  input         clk,
  input         reset,
  input         push,
  input         push_clear,
  input         push_read,
  input  [15:0] push_frames,
  input  [15:0] frame_count,
  input         frame_end,
  input  [4:0]  write_pointer,
  input  [4:0]  write_pointer_next,
  input         pop,
  output        full,
  output        head_valid,
  output        head_clear,
  output        head_read,
  output        head_placed,
  output [4:0]  head_marker
);

  reg [1:0] head;
  reg [1:0] tail;
  reg [2:0] count;
  reg       full_q;

  wire        accept;
  wire [15:0] frame_count_plus_one;
  wire        push_now;
  wire        push_next;

  assign accept = push & ~full_q;

  assign frame_count_plus_one = frame_count + 16'd1;

  // Place a command once every frame before it has ended
  assign push_now  = (push_frames == frame_count);
  assign push_next = frame_end & (push_frames == frame_count_plus_one);

  // Entries

  wire [3:0]  entry_valid;
  wire [3:0]  entry_clear;
  wire [3:0]  entry_read;
  wire [3:0]  entry_placed;
  wire [19:0] entry_marker;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      reg        valid;
      reg        clear;
      reg        read;
      reg [15:0] frames;
      reg        placed;
      reg [4:0]  marker;

      wire write_here;
      wire pop_here;
      wire reached;

      assign write_here = accept & (tail == i);
      assign pop_here   = pop & (head == i);
      assign reached    = valid & ~placed & frame_end & (frames == frame_count_plus_one);

      always @(posedge clk) begin
        if (reset) begin
          valid  <= 1'b0;
          placed <= 1'b0;
        end else if (write_here) begin
          valid  <= 1'b1;
          placed <= push_now | push_next;
        end else begin
          if (pop_here) begin
            valid <= 1'b0;
          end
          if (reached) begin
            placed <= 1'b1;
          end
        end
      end

      // Mark the ring slot that the command must precede
      always @(posedge clk) begin
        if (write_here) begin
          clear  <= push_clear;
          read   <= push_read;
          frames <= push_frames;
          marker <= push_now ? write_pointer : write_pointer_next;
        end else if (reached) begin
          marker <= write_pointer_next;
        end
      end

      assign entry_valid[i]       = valid;
      assign entry_clear[i]       = clear;
      assign entry_read[i]        = read;
      assign entry_placed[i]      = placed;
      assign entry_marker[5*i +: 5] = marker;
    end
  endgenerate

  // Pointers and count
  always @(posedge clk) begin
    if (reset) begin
      head   <= 2'd0;
      tail   <= 2'd0;
      count  <= 3'd0;
      full_q <= 1'b0;
    end else begin
      head   <= head + {1'b0, pop};
      tail   <= tail + {1'b0, accept};
      count  <= count + {2'd0, accept} - {2'd0, pop};
      full_q <= (count + {2'd0, accept} - {2'd0, pop}) == 3'd4;
    end
  end

  assign full        = full_q;
  assign head_valid  = entry_valid[head];
  assign head_clear  = entry_clear[head];
  assign head_read   = entry_read[head];
  assign head_placed = entry_placed[head];
  assign head_marker = entry_marker[5*head +: 5];

endmodule
