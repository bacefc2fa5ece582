// Testbench scoreboard and packets
package polc_tb_pkg;

  // Input opcodes
  localparam bit [7:0] OP_FRAME       = 8'h01;
  localparam bit [7:0] OP_WRITE_D     = 8'h02;
  localparam bit [7:0] OP_WRITE_R     = 8'h03;
  localparam bit [7:0] OP_GAIN        = 8'h04;
  localparam bit [7:0] OP_SUBSET      = 8'h05;
  localparam bit [7:0] OP_COMMIT      = 8'h06;
  localparam bit [7:0] OP_COV_CONTROL = 8'h07;
  localparam bit [7:0] OP_COV_READ    = 8'h08;
  localparam bit [7:0] OP_STATUS      = 8'h09;

  // Beat types
  localparam bit [1:0] TYPE_DATA    = 2'd0;
  localparam bit [1:0] TYPE_HEADER  = 2'd1;
  localparam bit [1:0] TYPE_PAYLOAD = 2'd2;
  localparam bit [1:0] TYPE_DROPPED = 2'd3;

  // Status fields
  localparam int FIELD_FRAMES_DONE       = 0;
  localparam int FIELD_FRAMES_ABANDONED  = 1;
  localparam int FIELD_PACKETS_CUT       = 2;
  localparam int FIELD_BEATS_TYPE3       = 3;
  localparam int FIELD_BEATS_STRAY       = 4;
  localparam int FIELD_OPCODES_UNKNOWN   = 5;
  localparam int FIELD_SUBSET_DROPPED    = 6;
  localparam int FIELD_COV_DROPPED       = 7;
  localparam int FIELD_SNAPSHOTS_SKIPPED = 8;
  localparam int FIELD_STATUS_DROPPED    = 9;
  localparam int FIELD_GAIN_ACTIVE       = 10;
  localparam int FIELD_GAIN_STAGED       = 11;
  localparam int FIELD_FLAGS             = 12;
  localparam int FIELD_COV_FRAMES        = 13;

  localparam int COV_PAYLOAD_BEATS = 2048;

  typedef struct packed {
    bit [1:0]   kind;
    bit [127:0] data;
  } beat_t;

  // An output beat as expected, compared where mask is set
  typedef struct packed {
    bit [129:0] mask;
    beat_t      beat;
  } expected_t;

  // An input beat with its idle cycles, earliest time, and whether the block must drop it
  typedef struct packed {
    longint not_before_ps;
    int     gap;
    bit     dropped;
    beat_t  beat;
  } link_item_t;

  // Saturate to a signed width
  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic expected_t exact(beat_t beat);
    expected_t entry;
    entry.mask = '1;
    entry.beat = beat;
    return entry;
  endfunction

  // Header builders
  function automatic beat_t header(bit [7:0] opcode, bit [127:0] fields = '0);
    beat_t beat;
    beat.kind = TYPE_HEADER;
    beat.data = fields;
    beat.data[7:0] = opcode;
    return beat;
  endfunction

  function automatic beat_t frame_header(bit [15:0] tag, bit [127:0] fields = '0);
    fields[31:16] = tag;
    return header(OP_FRAME, fields);
  endfunction

  function automatic beat_t write_header(bit [7:0] opcode, bit [15:0] count, bit [11:0] address, bit [127:0] fields = '0);
    fields[31:16] = count;
    fields[43:32] = address;
    return header(opcode, fields);
  endfunction

  function automatic beat_t gain_header(bit [15:0] gain, bit [127:0] fields = '0);
    fields[47:32] = gain;
    return header(OP_GAIN, fields);
  endfunction

  function automatic beat_t commit_header(bit swap, bit load, bit [127:0] fields = '0);
    fields[32] = swap;
    fields[33] = load;
    return header(OP_COMMIT, fields);
  endfunction

  function automatic beat_t cov_control_header(bit clear, bit start, bit stop, bit [127:0] fields = '0);
    fields[32] = clear;
    fields[33] = start;
    fields[34] = stop;
    return header(OP_COV_CONTROL, fields);
  endfunction

  function automatic beat_t data_beat(bit [1:0] kind, bit [127:0] data);
    beat_t beat;
    beat.kind = kind;
    beat.data = data;
    return beat;
  endfunction

  // Packet-order model of the block
  class polc_scoreboard;

    shortint d_matrix [256][128];
    shortint r_matrix [2][128][256];

    int        state [128];
    int        prediction [256];
    shortint   pol_slope [256];
    shortint   command [128];
    bit [15:0] gain_active;
    bit [15:0] gain_staged;
    bit        bank_active;
    bit [31:0] frames_completed;

    bit [7:0]  subset [64];
    bit [7:0]  subset_staging [64];
    bit        subset_dropped;
    bit        cov_run;
    longint    cov_sum [4096];
    bit [31:0] cov_frames;
    bit        cov_exact;

    bit [15:0] counter [10];
    bit [15:0] status_mask;

    bit [7:0]  opcode;
    int        remaining;
    int        index;
    bit [11:0] address;
    bit [15:0] tag;
    shortint   residual [256];

    // Drops that timing decides, announced by the test
    int drop_cov_commands;
    int drop_status;

    expected_t frame_out [$];
    expected_t reply_out [$];

    function new();
      foreach (d_matrix[i, j]) d_matrix[i][j] = 0;
      foreach (r_matrix[b, i, j]) r_matrix[b][i][j] = 0;
      core_reset();
    endfunction

    // Return to the state after a core reset
    function void core_reset();
      foreach (state[a]) state[a] = 0;
      foreach (command[a]) command[a] = 0;
      foreach (prediction[i]) prediction[i] = 0;
      foreach (pol_slope[i]) pol_slope[i] = 0;
      foreach (residual[i]) residual[i] = 0;
      gain_active = 0;
      gain_staged = 0;
      bank_active = 0;
      frames_completed = 0;
      foreach (subset[e]) subset[e] = e[7:0];
      foreach (subset_staging[e]) subset_staging[e] = 0;
      subset_dropped = 0;
      cov_run = 0;
      cov_clear();
      foreach (counter[f]) counter[f] = 0;
      status_mask = '1;
      opcode = 0;
      remaining = 0;
      index = 0;
      address = 0;
      tag = 0;
      drop_cov_commands = 0;
      drop_status = 0;
    endfunction

    function void cov_clear();
      foreach (cov_sum[n]) cov_sum[n] = 0;
      cov_frames = 0;
      cov_exact = 1;
    endfunction

    function void flush_output();
      frame_out.delete();
      reply_out.delete();
    endfunction

    // Cut the frame or packet in progress
    function void cut();
      if (opcode == OP_FRAME) begin
        counter[FIELD_FRAMES_ABANDONED]++;
      end else if (opcode == OP_WRITE_D || opcode == OP_WRITE_R || opcode == OP_SUBSET) begin
        counter[FIELD_PACKETS_CUT]++;
      end
      opcode = 0;
    endfunction

    function void link_reset();
      cut();
    endfunction

    // Take one input beat; return 1 when it completes a frame
    function bit push(beat_t beat);
      bit done;
      done = 0;
      case (beat.kind)
        TYPE_DROPPED: begin
          counter[FIELD_BEATS_TYPE3]++;
        end
        TYPE_HEADER: begin
          cut();
          take_header(beat.data);
        end
        TYPE_DATA: begin
          if (opcode == OP_FRAME) begin
            for (int i = 0; i < 8; i++) begin
              residual[8 * index + i] = beat.data[16 * i +: 16];
            end
            index++;
            if (index == 32) begin
              opcode = 0;
              complete_frame();
              done = 1;
            end
          end else begin
            counter[FIELD_BEATS_STRAY]++;
          end
        end
        TYPE_PAYLOAD: begin
          if (opcode == OP_WRITE_D || opcode == OP_WRITE_R) begin
            write_word(opcode, address, beat.data);
            address++;
            remaining--;
            if (remaining == 0) opcode = 0;
          end else if (opcode == OP_SUBSET) begin
            for (int i = 0; i < 16; i++) begin
              subset_staging[16 * index + i] = beat.data[8 * i +: 8];
            end
            index++;
            if (index == 4) begin
              opcode = 0;
              if (!subset_dropped) subset = subset_staging;
            end
          end else begin
            counter[FIELD_BEATS_STRAY]++;
          end
        end
      endcase
      return done;
    endfunction

    function void take_header(bit [127:0] data);
      case (data[7:0])
        OP_FRAME: begin
          opcode = OP_FRAME;
          index = 0;
          tag = data[31:16];
        end
        OP_WRITE_D, OP_WRITE_R: begin
          if (data[31:16] != 0) begin
            opcode = data[7:0];
            remaining = data[31:16];
            address = data[43:32];
          end
        end
        OP_GAIN: begin
          gain_staged = data[47:32];
        end
        OP_SUBSET: begin
          opcode = OP_SUBSET;
          index = 0;
          subset_dropped = cov_run;
          if (cov_run) counter[FIELD_SUBSET_DROPPED]++;
        end
        OP_COMMIT: begin
          if (data[32]) bank_active = !bank_active;
          if (data[33]) gain_active = gain_staged;
        end
        OP_COV_CONTROL: begin
          if (drop_cov_commands > 0) begin
            drop_cov_commands--;
            counter[FIELD_COV_DROPPED]++;
          end else begin
            if (data[32]) cov_clear();
            if (data[34]) cov_run = 0;
            else if (data[33]) cov_run = 1;
          end
        end
        OP_COV_READ: begin
          if (drop_cov_commands > 0) begin
            drop_cov_commands--;
            counter[FIELD_COV_DROPPED]++;
          end else begin
            cov_reply();
          end
        end
        OP_STATUS: begin
          if (drop_status > 0) begin
            drop_status--;
            counter[FIELD_STATUS_DROPPED]++;
          end else begin
            status_reply();
          end
        end
        default: begin
          counter[FIELD_OPCODES_UNKNOWN]++;
        end
      endcase
    endfunction

    // Store one coefficient word; D and R words follow the interface layout
    function void write_word(bit [7:0] kind, bit [11:0] word_address, bit [127:0] data);
      int p;
      int w;
      p = word_address[11:10];
      w = word_address[9:0];
      for (int i = 0; i < 8; i++) begin
        if (kind == OP_WRITE_D) begin
          d_matrix[64 * p + 8 * (w / 128) + i][w % 128] = data[16 * i +: 16];
        end else begin
          r_matrix[!bank_active][32 * p + 8 * (w % 4) + i][w / 4] = data[16 * i +: 16];
        end
      end
    endfunction

    // Reconstruct, integrate and predict for one completed frame
    function void complete_frame();
      longint sum;
      longint leak;
      longint drive;
      bit [127:0] data;
      bit [127:0] fields;
      bit [15:0] gain;

      gain = gain_active;
      for (int i = 0; i < 256; i++) begin
        pol_slope[i] = shortint'(saturate(longint'(residual[i]) + longint'(prediction[i]), 16));
      end

      for (int a = 0; a < 128; a++) begin
        sum = 0;
        for (int j = 0; j < 256; j++) begin
          sum += longint'(r_matrix[bank_active][a][j]) * longint'(pol_slope[j]);
        end
        leak = ((65536 - longint'(gain)) * longint'(state[a])) >>> 16;
        drive = (longint'(gain) * (sum >>> 7)) >>> 16;
        state[a] = int'(saturate(leak + drive, 32));
        command[a] = shortint'(saturate((longint'(state[a]) + 128) >>> 8, 16));
      end

      for (int i = 0; i < 256; i++) begin
        sum = 0;
        for (int j = 0; j < 128; j++) begin
          sum += longint'(d_matrix[i][j]) * longint'(command[j]);
        end
        prediction[i] = int'(sum >>> 12);
      end

      frames_completed++;
      counter[FIELD_FRAMES_DONE]++;
      fields = '0;
      fields[63:32] = frames_completed;
      frame_out.push_back(exact(frame_header(tag, fields)));
      for (int b = 0; b < 16; b++) begin
        for (int i = 0; i < 8; i++) begin
          data[16 * i +: 16] = command[8 * b + i];
        end
        frame_out.push_back(exact(data_beat(TYPE_DATA, data)));
      end

      if (cov_run) accumulate();
    endfunction

    function void accumulate();
      longint snapshot [64];
      foreach (snapshot[e]) snapshot[e] = longint'(pol_slope[subset[e]]);
      for (int a = 0; a < 64; a++) begin
        for (int b = 0; b < 64; b++) begin
          cov_sum[64 * a + b] += snapshot[a] * snapshot[b];
        end
      end
      cov_frames++;
    endfunction

    function void cov_reply();
      expected_t entry;
      bit [127:0] fields;
      fields = '0;
      fields[31:16] = COV_PAYLOAD_BEATS;
      fields[63:32] = cov_frames;
      entry = exact(header(OP_COV_READ, fields));
      if (!cov_exact) entry.mask[63:32] = '0;
      reply_out.push_back(entry);
      for (int k = 0; k < COV_PAYLOAD_BEATS; k++) begin
        entry.beat = data_beat(TYPE_PAYLOAD, {cov_sum[2 * k + 1], cov_sum[2 * k]});
        entry.mask = '0;
        entry.mask[129:128] = 2'b11;
        if (cov_exact) entry.mask = '1;
        reply_out.push_back(entry);
      end
    endfunction

    function bit [15:0] field(int number);
      case (number)
        FIELD_GAIN_ACTIVE: return gain_active;
        FIELD_GAIN_STAGED: return gain_staged;
        FIELD_FLAGS: return {14'd0, cov_run, bank_active};
        FIELD_COV_FRAMES: return cov_frames[15:0];
        14, 15: return 16'd0;
        default: return counter[number];
      endcase
    endfunction

    function void status_reply();
      expected_t entry;
      bit [127:0] fields;
      fields = '0;
      fields[31:16] = 16'd2;
      reply_out.push_back(exact(header(OP_STATUS, fields)));
      for (int half = 0; half < 2; half++) begin
        entry.mask = '0;
        entry.mask[129:128] = 2'b11;
        for (int f = 0; f < 8; f++) begin
          entry.beat.data[16 * f +: 16] = field(8 * half + f);
          if (status_mask[8 * half + f]) entry.mask[16 * f +: 16] = '1;
        end
        entry.beat.kind = TYPE_PAYLOAD;
        reply_out.push_back(entry);
      end
    endfunction

  endclass

endpackage
