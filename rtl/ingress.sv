module ingress #(
  parameter int LATENCY = 31,
  parameter int PLAIN_DEPTH = 6
) (
  input  logic         clk,
  input  logic         core_rst,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic         in_end,
  input  logic [3:0]   in_bytes,
  input  logic         in_error,
  input  logic [63:0]  in_data,
  input  logic [15:0]  in_desc,

  output logic         lookup_valid,
  output logic [5:0]   lookup_sa,
  input  logic         resp_valid,
  input  logic         resp_kill,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [1:0]   cmd_inject_buffer,
  input  logic [10:0]  cmd_inject_beat,
  output logic         inject_done,

  output logic         buffer_write_enable,
  output logic [5:0]   buffer_write_addr,
  output logic [63:0]  buffer_data_write,
  output logic [63:0]  buffer_side_write,

  output logic [3:0]   short_record,
  output logic [3:0]   long_record,

  output logic [3:0]   frame_protect,
  output logic [3:0]   frame_parity,
  output logic [3:0]   frame_kill,
  output logic [3:0]   frame_error,
  output logic [15:0]  frame_bytes,
  output logic [55:0]  frame_length,

  output logic [127:0] header,
  output logic         protect_parity,

  output logic         length_known,
  output logic [5:0]   short_length,
  output logic [1:0]   length_frame,

  output logic         end_valid,
  output logic [9:0]   end_blocks,

  output logic         plain_valid,
  output logic [127:0] plain_data,
  output logic [4:0]   plain_count,
  output logic         plain_last,
  input  logic         plain_pop
);

  localparam int SHORT_TAP = LATENCY - 8;
  localparam int LONG_TAP = LATENCY - 3;
  localparam logic [2:0] OP_INJECT = 3'd3;

  // input flops
  logic        beat_seen;
  logic        start_seen;
  logic        end_seen;
  logic [3:0]  bytes_seen;
  logic        error_seen;
  logic [63:0] data_seen;
  logic        protect_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_seen <= 1'b0;
      lookup_valid <= 1'b0;
    end else begin
      beat_seen <= in_valid;
      lookup_valid <= in_valid & in_start & in_desc[6];
    end
  end

  always_ff @(posedge clk) begin
    start_seen <= in_start;
    end_seen <= in_end;
    bytes_seen <= in_bytes;
    error_seen <= in_error;
    data_seen <= in_data;
    protect_seen <= in_desc[6];
    lookup_sa <= in_desc[5:0];
  end

  // frame tracking
  logic        in_frame;
  logic        beat;
  logic        frame_first;
  logic        frame_last;
  logic [10:0] beat_count;
  logic [10:0] beat_index;
  logic        protect_current;
  logic        protect_now;
  logic        kill_current;
  logic [1:0]  frame_id;
  logic [1:0]  frame_now;
  logic [3:0]  bytes_now;
  logic [13:0] frame_size;
  logic [63:0] byte_mask;
  logic [63:0] data_masked;

  assign frame_first = beat_seen & start_seen;
  assign beat = beat_seen & (start_seen | in_frame);
  assign frame_last = beat & end_seen;
  assign beat_index = frame_first ? 11'd0 : beat_count;
  assign protect_now = frame_first ? protect_seen : protect_current;
  assign frame_now = frame_first ? frame_id + 2'd1 : frame_id;
  assign bytes_now = end_seen ? bytes_seen : 4'd8;
  assign frame_size = {beat_index, 3'd0} + 14'(bytes_now);

  for (genvar index = 0; index < 8; index++) begin : g_byte_mask
    assign byte_mask[8 * index +: 8] = {8{bytes_now > 4'(index)}};
  end

  assign data_masked = data_seen & byte_mask;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      in_frame <= 1'b0;
      beat_count <= 11'd0;
      protect_current <= 1'b0;
      kill_current <= 1'b0;
      frame_id <= 2'd0;
      protect_parity <= 1'b0;
    end else begin
      if (beat) begin
        in_frame <= ~end_seen;
        beat_count <= beat_index + 11'd1;
      end
      if (frame_first) begin
        frame_id <= frame_id + 2'd1;
        protect_current <= protect_seen;
        kill_current <= 1'b0;
        if (protect_seen) begin
          protect_parity <= ~protect_parity;
        end
      end
      if (resp_valid) begin
        kill_current <= resp_kill;
      end
    end
  end

  // framing table, one entry per frame in flight
  logic [3:0] frame_bytes_table [4];
  logic [13:0] frame_length_table [4];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      frame_protect <= 4'd0;
      frame_parity <= 4'd0;
      frame_kill <= 4'd0;
      frame_error <= 4'd0;
    end else begin
      if (frame_first) begin
        frame_protect[frame_now] <= protect_seen;
        frame_parity[frame_now] <= protect_seen ? ~protect_parity : protect_parity;
        frame_kill[frame_now] <= 1'b0;
        frame_error[frame_now] <= 1'b0;
      end
      if (resp_valid) begin
        frame_kill[frame_id] <= resp_kill;
      end
      if (frame_last) begin
        frame_error[frame_now] <= error_seen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last) begin
      frame_bytes_table[frame_now] <= bytes_seen;
      frame_length_table[frame_now] <= frame_size - 14'd12;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_table
    assign frame_bytes[4 * entry +: 4] = frame_bytes_table[entry];
    assign frame_length[14 * entry +: 14] = frame_length_table[entry];
  end

  // header bytes 0 to 15 of the latest protected frame
  always_ff @(posedge clk) begin
    if (beat & protect_now & (beat_index == 11'd0)) begin
      header[63:0] <= data_seen;
    end
    if (beat & protect_now & (beat_index == 11'd1)) begin
      header[127:64] <= data_seen;
    end
  end

  // SL is known at the end beat or at beat 7, whichever comes first
  always_ff @(posedge clk) begin
    if (core_rst) begin
      length_known <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      length_known <= beat & protect_now & (frame_last ? beat_index <= 11'd7 : beat_index == 11'd7);
      end_valid <= frame_last & protect_now & ~kill_current;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_last & (frame_size < 14'd60)) begin
      short_length <= 6'(frame_size - 14'd12);
    end else begin
      short_length <= 6'd0;
    end
    length_frame <= frame_now;
    end_blocks <= 10'((frame_size - 14'd12 + 14'd15) >> 4);
  end

  // buffer injection, armed by command op 3. The pending arm waits for the
  // next start beat, which binds it to that frame; an accepted op 3 replaces
  // only the pending arm, so the frame in flight keeps the arm bound to it
  logic        inject_armed;
  logic [1:0]  inject_select;
  logic [10:0] inject_beat;
  logic        inject_bound;
  logic [1:0]  bound_select;
  logic [10:0] bound_beat;
  logic        inject_take;
  logic        inject_request;
  logic        inject_here;
  logic [1:0]  here_select;

  assign inject_request = cmd_valid & (cmd_op == OP_INJECT) & ~inject_done;
  assign inject_take = inject_armed & frame_first;
  assign inject_here = beat & (inject_take ? beat_index == inject_beat : inject_bound & (beat_index == bound_beat));
  assign here_select = inject_take ? inject_select : bound_select;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      inject_done <= 1'b0;
      inject_armed <= 1'b0;
      inject_select <= 2'd0;
      inject_beat <= 11'd0;
      inject_bound <= 1'b0;
      bound_select <= 2'd0;
      bound_beat <= 11'd0;
    end else begin
      inject_done <= inject_request;
      if (inject_request) begin
        inject_armed <= 1'b1;
        inject_select <= cmd_inject_buffer;
        inject_beat <= cmd_inject_beat;
      end else if (inject_take) begin
        inject_armed <= 1'b0;
      end
      if (inject_take) begin
        inject_bound <= ~inject_here & ~frame_last;
        bound_select <= inject_select;
        bound_beat <= inject_beat;
      end else if (inject_here | frame_last) begin
        inject_bound <= 1'b0;
      end
    end
  end

  // delay buffer writes, every cycle
  logic [63:0] write_data;
  logic [1:0]  data_parity;
  logic [30:0] side_content;

  assign write_data = beat ? data_masked : 64'd0;
  assign data_parity[0] = (^write_data[31:0]) ^ (inject_here & here_select[0]);
  assign data_parity[1] = ^write_data[63:32];
  assign side_content = {20'd0, data_parity, protect_now, error_seen & frame_last, bytes_now, frame_last, frame_first, beat};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      buffer_write_enable <= 1'b0;
      buffer_write_addr <= 6'd0;
    end else begin
      buffer_write_enable <= 1'b1;
      buffer_write_addr <= buffer_write_addr + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    buffer_data_write <= write_data;
    buffer_side_write <= {1'b0, 31'd0, (^side_content) ^ (inject_here & here_select[1]), side_content};
  end

  // delay line of beat records: valid, start, end, read late
  logic [3:0] line [LONG_TAP + 1];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      for (int stage = 0; stage <= LONG_TAP; stage++) begin
        line[stage] <= 4'd0;
      end
    end else begin
      line[0] <= {protect_now & (beat_index != 11'd0), frame_last, frame_first, beat};
      for (int stage = 1; stage <= LONG_TAP; stage++) begin
        line[stage] <= line[stage - 1];
      end
    end
  end

  assign short_record = line[SHORT_TAP];
  assign long_record = line[LONG_TAP];

  // plaintext blocks for GHASH, assembled from the input flops
  logic [95:0]  assembly;
  logic         push;
  logic [127:0] push_data;
  logic [4:0]   push_count;
  logic         push_last;
  logic         spill;
  logic [31:0]  spill_data;
  logic [4:0]   spill_count;
  logic         plain_beat;

  assign plain_beat = beat & protect_now & ~kill_current & (beat_index != 11'd0);

  always_comb begin
    push = 1'b0;
    push_data = {data_masked[31:0], assembly};
    push_count = 5'd16;
    push_last = frame_last;
    if (plain_beat & (beat_index != 11'd1)) begin
      if (beat_index[0]) begin
        push = 1'b1;
        push_count = frame_last ? 5'd12 + 5'(bytes_now > 4'd4 ? 4'd4 : bytes_now) : 5'd16;
        push_last = frame_last & (bytes_now <= 4'd4);
      end else if (frame_last) begin
        push = 1'b1;
        push_data = {32'd0, data_masked, assembly[31:0]};
        push_count = 5'd4 + 5'(bytes_now);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plain_beat & (beat_index[0] | (beat_index == 11'd1))) begin
      assembly[31:0] <= data_masked[63:32];
    end
    if (plain_beat & ~beat_index[0]) begin
      assembly[95:32] <= data_masked;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      spill <= 1'b0;
    end else begin
      spill <= plain_beat & beat_index[0] & (beat_index != 11'd1) & frame_last & (bytes_now > 4'd4);
    end
    spill_data <= data_masked[63:32];
    spill_count <= 5'(bytes_now) - 5'd4;
  end

  // plaintext queue
  logic [127:0] queue_data [PLAIN_DEPTH];
  logic [4:0]   queue_count [PLAIN_DEPTH];
  logic         queue_last [PLAIN_DEPTH];
  localparam int POINTER_BITS = $clog2(PLAIN_DEPTH);
  localparam int USED_BITS = $clog2(PLAIN_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(PLAIN_DEPTH - 1);
  localparam logic [USED_BITS-1:0] FULL = USED_BITS'(PLAIN_DEPTH);

  logic [POINTER_BITS-1:0] queue_head;
  logic [POINTER_BITS-1:0] queue_tail;
  logic [USED_BITS-1:0] queue_used;
  logic         queue_push;
  logic [127:0] queue_push_data;
  logic [4:0]   queue_push_count;
  logic         queue_push_last;

  // a spilled block follows its frame's end beat, when no beat can arrive
  assign queue_push = push | spill;
  assign queue_push_data = spill ? {96'd0, spill_data} : push_data;
  assign queue_push_count = spill ? spill_count : push_count;
  assign queue_push_last = spill | push_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= (queue_tail == LAST_ENTRY) ? '0 : queue_tail + 1'b1;
      end
      if (plain_pop) begin
        queue_head <= (queue_head == LAST_ENTRY) ? '0 : queue_head + 1'b1;
      end
      queue_used <= queue_used + USED_BITS'(queue_push) - USED_BITS'(plain_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= queue_push_data;
      queue_count[queue_tail] <= queue_push_count;
      queue_last[queue_tail] <= queue_push_last;
    end
  end

  assign plain_valid = queue_used != '0;
  assign plain_data = queue_data[queue_head];
  assign plain_count = queue_count[queue_head];
  assign plain_last = queue_last[queue_head];

  // checks
  plain_queue_overflow: assert property (@(posedge clk) disable iff (core_rst)
    !(queue_push && !plain_pop && queue_used == FULL));
  plain_queue_underflow: assert property (@(posedge clk) disable iff (core_rst)
    !(plain_pop && queue_used == 0));
  plain_push_collision: assert property (@(posedge clk) disable iff (core_rst) !(push && spill));
  start_inside_frame: assert property (@(posedge clk) disable iff (core_rst) !(frame_first && in_frame));

endmodule
