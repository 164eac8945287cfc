`timescale 1ns / 1ps

module msec_tx_tb;

  // fixed latency L of the specification, first beat in to first beat out
  localparam int LATENCY = 30;

  // first start edge taken after rst_n rises, counted from the rise
  localparam int FIRST_START = 4;

  // rst_n falling after edge f clears the egress flip-flops at edge f + 4
  localparam int RESET_CUT = 4;

  localparam int CORE_RESET_LENGTH = 32;
  localparam int FABRIC_RESET_LENGTH = 8;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE = 0.37;
  localparam int SA_COUNT = 64;

  localparam int INPUT_DEPTH = 1 << 16;
  localparam int SCRIPT_DEPTH = 1 << 15;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int FRAME_DEPTH = 4096;
  localparam int GROUP_DEPTH = 4096;
  localparam int MARK_DEPTH = 256;
  localparam int ERROR_PRINT_LIMIT = 40;

  // frame size classes for latency: minimum size, jumbo, the rest
  localparam int MINIMUM_SIZE = 60;
  localparam int JUMBO_SIZE = 9000;
  localparam int CLASS_COUNT = 3;

  // causes in the error evidence records
  localparam int CAUSE_LATE_ERROR = 1;
  localparam int CAUSE_KEY_PARITY = 2;

  // script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_POLL = 8'h03;
  localparam logic [7:0] OP_WAIT_CYCLE = 8'h04;
  localparam logic [7:0] OP_WAIT_HCLK = 8'h05;
  localparam logic [7:0] OP_DEADLINE = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h08;
  localparam logic [7:0] OP_MARK = 8'h09;
  localparam logic [7:0] OP_OBSERVE = 8'h0A;
  localparam logic [7:0] OP_IRQ_SEEN_CLEAR = 8'h0B;
  localparam logic [7:0] OP_RATE = 8'h0C;
  localparam logic [7:0] OP_CHECK_CONFIG = 8'h0D;
  localparam logic [7:0] OP_WATCHDOG = 8'h0E;
  localparam logic [7:0] OP_CASE = 8'h0F;
  localparam logic [7:0] OP_ALTERNATIVE = 8'hA0;

  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h014;

  logic clk;
  logic hclk;
  logic rst_n;
  logic ahb_hresetn;

  logic in_valid;
  logic in_start;
  logic in_end;
  logic [3:0] in_bytes;
  logic in_error;
  logic [63:0] in_data;
  logic [15:0] in_desc;

  logic out_valid;
  logic out_start;
  logic out_end;
  logic [3:0] out_bytes;
  logic out_error;
  logic [63:0] out_data;

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  msec_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_end(in_end),
    .in_bytes(in_bytes),
    .in_error(in_error),
    .in_data(in_data),
    .in_desc(in_desc),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_end(out_end),
    .out_bytes(out_bytes),
    .out_error(out_error),
    .out_data(out_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // stimulus and expected frames

  logic [127:0] input_memory [INPUT_DEPTH];
  logic [127:0] script_memory [SCRIPT_DEPTH];
  logic [63:0] expect_memory [EXPECT_DEPTH];

  string test_name;
  bit trace;
  string file_base;
  int seed;
  real clk_period;

  // bookkeeping

  // set at its declaration, because the file reader may fail before any initial block clears it
  int errors = 0;
  longint cycle = 0;
  longint watchdog;
  bit finished;
  bit script_done;
  int script_pointer;
  int drain;

  int frame_offset [FRAME_DEPTH];
  int frame_records;
  int unsigned live [GROUP_DEPTH];
  longint mark_cycle [MARK_DEPTH];
  bit used_pn [logic [79:0]];

  // frames as driven
  int frames_started;
  longint frame_t0 [FRAME_DEPTH];
  int frame_beat_base [FRAME_DEPTH];
  int frame_beats_driven [FRAME_DEPTH];
  logic [15:0] frame_desc [FRAME_DEPTH];
  bit frame_absent [FRAME_DEPTH];
  longint frame_cut [FRAME_DEPTH];
  longint beat_time [INPUT_DEPTH];
  int beats_driven;
  int input_pointer;
  bit input_done;

  // core reset requests from the script
  bit core_reset_request;
  int core_reset_length;
  longint core_reset_at;
  longint reset_fall;
  longint reset_rise;
  int reset_length;

  // frame under check
  int current;
  bit current_loaded;
  int current_beat;
  int current_out_beats;
  int current_length;
  bit current_protect;
  int current_candidates;
  int candidate_base [32];
  int candidate_group [32];
  int unsigned candidate_mask [32];
  int candidate_mark [32];
  bit candidate_error [32];
  bit candidate_keyed [32];
  logic [1:0] candidate_race [32];
  logic [15:0] candidate_tag [32];
  logic [63:0] candidate_pn [32];
  bit candidate_alive [32];
  bit skip_rest;

  // figures
  longint latency_min;
  longint latency_max;
  int frames_checked;
  int frames_cut;
  int frames_ignored;
  int race_outcomes [4];
  int rate_first;
  int rate_last;
  longint rate_start_edge;
  longint rate_end_edge;
  longint rate_bytes;
  int pace_history [5];
  int ingress_history [4];
  longint frame_latency;
  int class_frames [CLASS_COUNT];
  longint class_min [CLASS_COUNT];
  longint class_max [CLASS_COUNT];

  // error evidence of the frame under check
  int evidence_records;
  int evidence_checked;
  bit current_evidence;
  int current_cause;
  logic [127:0] good_icv;
  logic [31:0] good_fcs;
  logic [127:0] sent_icv;
  logic [31:0] sent_fcs;
  logic [31:0] sent_crc;
  bit sent_error;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // The vectors lie beside this file, so that a patched copy of the bench
  // reads its own and not those of the tree it is run from.
  function automatic string vector_folder();
    string path;
    path = `__FILE__;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/")
        return {path.substr(0, i), "vectors/"};
    return "vectors/";
  endfunction

  // clocks

  initial begin
    real high;
    clk_period = 0.889;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 1000.0 / 2.0 + 0.5) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_period - high) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // each random seed runs the fabric clock at its own phase
  initial begin
    int phase_seed;
    real phase;
    phase_seed = 0;
    void'($value$plusargs("seed=%d", phase_seed));
    phase = HCLK_PHASE + 0.29 * real'(phase_seed % 8);
    hclk = 1'b0;
    #(phase);
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = 1'b1;
      #(HCLK_PERIOD / 2.0) hclk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // files

  initial begin
    int pointer;
    int count;
    int length;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    file_base = {vector_folder(), test_name};
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      file_base = $sformatf("%s_%0d", file_base, seed);
    for (int i = 0; i < INPUT_DEPTH; i++)
      input_memory[i] = '1;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_memory[i] = '1;
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script_memory[i] = '0;
    $readmemh({file_base, ".in.hex"}, input_memory);
    $readmemh({file_base, ".ahb.hex"}, script_memory);
    $readmemh({file_base, ".exp.hex"}, expect_memory);

    // index the expected frames
    pointer = 0;
    frame_records = 0;
    evidence_records = 0;
    while (expect_memory[pointer][63:56] == 8'hF0 && frame_records < FRAME_DEPTH) begin
      logic [63:0] header;
      header = expect_memory[pointer];
      frame_offset[frame_records] = pointer;
      frame_records++;
      count = int'(header[55:48]);
      pointer++;
      for (int k = 0; k < count; k++) begin
        length = int'(expect_memory[pointer + 1][47:32]);
        pointer += 3 + (length + 7) / 8;
      end
      if (header[30]) begin
        if (expect_memory[pointer][63:56] != 8'hD0)
          fail($sformatf("evidence record of frame %0d unreadable at word %0d", frame_records - 1, pointer));
        evidence_records++;
        pointer += 3;
      end
    end
    if (expect_memory[pointer][63:56] != 8'hE0)
      fail($sformatf("expected frames of %s unreadable at word %0d", file_base, pointer));
    if (script_memory[0][127:120] != OP_WATCHDOG)
      fail($sformatf("script of %s unreadable", file_base));
    $display("run %s: %0d frames expected, L = %0d", file_base, frame_records, LATENCY);
  end

  // core side: resets, ingress and egress, checked at the falling edge for the next rising edge

  initial begin
    watchdog = 2000000;
    finished = 0;
    frames_started = 0;
    beats_driven = 0;
    input_pointer = 0;
    input_done = 0;
    core_reset_request = 0;
    current = 0;
    current_loaded = 0;
    skip_rest = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    frames_checked = 0;
    frames_cut = 0;
    frames_ignored = 0;
    for (int i = 0; i < 4; i++)
      race_outcomes[i] = 0;
    rate_first = -1;
    rate_last = -1;
    rate_start_edge = -1;
    rate_end_edge = -1;
    rate_bytes = 0;
    for (int i = 0; i < GROUP_DEPTH; i++)
      live[i] = '1;
    for (int i = 0; i < MARK_DEPTH; i++)
      mark_cycle[i] = -1;
    for (int i = 0; i < 5; i++)
      pace_history[i] = 0;
    for (int i = 0; i < 4; i++)
      ingress_history[i] = 0;
    for (int i = 0; i < CLASS_COUNT; i++) begin
      class_frames[i] = 0;
      class_min[i] = 1 << 30;
      class_max[i] = 0;
    end
    evidence_checked = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reset_fall = 0;
    reset_rise = CORE_RESET_LENGTH;
    reset_length = CORE_RESET_LENGTH;
    drive_idle();
  end

  task automatic drive_idle();
    in_valid = 1'b0;
    in_start = 1'($urandom);
    in_end = 1'($urandom);
    in_bytes = 4'($urandom);
    in_error = 1'($urandom);
    in_data = {$urandom, $urandom};
    in_desc = 16'($urandom);
  endtask

  always @(negedge clk) begin
    longint edge_number;
    edge_number = cycle + 1;
    if (!finished) begin
      core_reset_step();
      drive_ingress(edge_number);
      check_ingress_pace();
      check_egress(edge_number);
      check_end(edge_number);
    end
  end

  task automatic core_reset_step();
    if (rst_n == 1'b0) begin
      if (cycle - reset_fall >= reset_length) begin
        rst_n = 1'b1;
        reset_rise = cycle;
      end
    end else if (core_reset_request && (core_reset_at == 0 || cycle >= core_reset_at)) begin
      if (core_reset_at != 0 && cycle > core_reset_at)
        fail($sformatf("core reset planned after edge %0d came late", core_reset_at));
      core_reset_request = 0;
      rst_n = 1'b0;
      reset_fall = cycle;
      reset_length = core_reset_length;
      for (int f = current; f < frames_started; f++)
        if (frame_cut[f] < 0)
          frame_cut[f] = cycle;
    end
  endtask

  task automatic drive_ingress(input longint edge_number);
    logic [127:0] line;
    int f;
    line = input_memory[input_pointer];
    if (input_done || line[127:96] == 32'hFFFF_FFFF) begin
      input_done = 1;
      drive_idle();
      return;
    end
    if (longint'(line[127:96]) < edge_number)
      fail($sformatf("stimulus line %0d for edge %0d is behind", input_pointer, line[127:96]));
    if (longint'(line[127:96]) != edge_number) begin
      drive_idle();
      return;
    end
    input_pointer++;
    in_valid = 1'b1;
    in_desc = line[95:80];
    in_bytes = line[79:76];
    in_start = line[75];
    in_end = line[74];
    in_error = line[73];
    in_data = line[63:0];
    if (line[75]) begin
      f = frames_started;
      if (f >= FRAME_DEPTH) begin
        fail("too many frames");
        return;
      end
      frames_started++;
      frame_t0[f] = edge_number;
      frame_beat_base[f] = beats_driven;
      frame_beats_driven[f] = 0;
      frame_cut[f] = -1;
      frame_desc[f] = line[95:80];
      frame_absent[f] = rst_n == 1'b0 || edge_number < reset_rise + FIRST_START;
    end
    if (frames_started > 0) begin
      f = frames_started - 1;
      beat_time[beats_driven] = edge_number;
      beats_driven++;
      frame_beats_driven[f]++;
    end
  endtask

  // the scheduler contract allows two beats in any five cycles
  task automatic check_ingress_pace();
    int count;
    count = int'(in_valid);
    for (int i = 0; i < 4; i++)
      count += ingress_history[i];
    if (count > 2)
      fail("stimulus drives more than two ingress beats in five cycles");
    for (int i = 3; i > 0; i--)
      ingress_history[i] = ingress_history[i - 1];
    ingress_history[0] = int'(in_valid);
  endtask

  // expected edge of egress beat b of the current frame, -1 for an ICV or FCS beat in a free cycle
  function automatic longint due_edge(input int b);
    int ingress_beats;
    int source;
    ingress_beats = (current_length + 7) / 8;
    if (!current_protect) begin
      if (b >= ingress_beats)
        return -1;
      source = b;
    end else begin
      if (b == 0)
        return frame_t0[current] + LATENCY;
      if (b == 1)
        return frame_t0[current] + LATENCY + 1;
      if (b == 2)
        return frame_t0[current] + LATENCY + 5;
      if (b == 3)
        return frame_t0[current] + LATENCY + 6;
      if (b > ingress_beats + 1)
        return -1;
      source = b - 2;
    end
    if (source >= frame_beats_driven[current])
      return longint'(1) << 40;
    return beat_time[frame_beat_base[current] + source] + LATENCY + (current_protect ? 5 : 0);
  endfunction

  task automatic load_frame();
    int pointer;
    int length;
    logic [63:0] header;
    current_loaded = 1;
    current_beat = 0;
    if (current >= frame_records) begin
      fail($sformatf("frame %0d has no expected record", current));
      current_candidates = 0;
      return;
    end
    pointer = frame_offset[current];
    header = expect_memory[pointer];
    current_candidates = int'(header[55:48]);
    current_length = int'(header[47:32]);
    current_protect = header[31];
    if (int'(header[23:8]) != (current & 16'hFFFF))
      fail($sformatf("expected record %0d is out of order", current));
    pointer++;
    for (int k = 0; k < current_candidates && k < 32; k++) begin
      candidate_group[k] = int'(expect_memory[pointer][55:40]);
      candidate_mark[k] = int'(expect_memory[pointer][39:32]);
      candidate_mask[k] = expect_memory[pointer][31:0];
      candidate_tag[k] = expect_memory[pointer + 1][63:48];
      length = int'(expect_memory[pointer + 1][47:32]);
      candidate_error[k] = expect_memory[pointer + 1][31];
      candidate_keyed[k] = expect_memory[pointer + 1][0];
      candidate_race[k] = expect_memory[pointer + 1][30:29];
      candidate_pn[k] = expect_memory[pointer + 2];
      candidate_base[k] = pointer + 3;
      candidate_alive[k] = (candidate_mask[k] & live[candidate_group[k]]) != 0;
      if (k == 0)
        current_out_beats = (length + 7) / 8;
      pointer += 3 + (length + 7) / 8;
    end
    current_evidence = header[30];
    if (current_evidence) begin
      current_cause = int'(expect_memory[pointer][55:48]);
      good_fcs = expect_memory[pointer][31:0];
      good_icv = {expect_memory[pointer + 1], expect_memory[pointer + 2]};
      sent_icv = '0;
      sent_fcs = '0;
      sent_crc = '1;
      sent_error = 0;
    end
  endtask

  task automatic next_frame();
    current++;
    current_loaded = 0;
  endtask

  task automatic drop_frame(input string reason, input bit begun);
    fail($sformatf("frame %0d (%0d bytes, %s, sa %0d, t0 %0d): %s", current, current_length,
                   current_protect ? "protected" : "bypass", frame_desc[current][5:0], frame_t0[current], reason));
    skip_rest = begun;
    next_frame();
  endtask

  task automatic check_egress(input longint edge_number);
    bit valid;
    int count;
    int earlier;
    longint due;
    bit forbidden;

    valid = out_valid;
    if (trace && valid)
      $display("egress edge %0d: start %0d end %0d bytes %0d error %0d data %h", edge_number, out_start, out_end,
               out_bytes, out_error, out_data);

    // not judged before the first reset has acted
    if (edge_number <= RESET_CUT)
      return;

    if (!valid && out_data != 64'd0)
      fail($sformatf("out_data %h while out_valid is 0", out_data));

    // pacing, two beats in any five cycles
    earlier = 0;
    for (int i = 0; i < 4; i++)
      earlier += pace_history[i];
    count = earlier + int'(valid);
    if (count > 2)
      fail("more than two egress beats in five cycles");
    for (int i = 3; i > 0; i--)
      pace_history[i] = pace_history[i - 1];
    pace_history[0] = int'(valid);

    // rest of a frame abandoned after an error
    if (skip_rest && valid) begin
      if (!out_start)
        return;
      skip_rest = 0;
    end

    while (current < frames_started && frame_absent[current]) begin
      frames_ignored++;
      next_frame();
    end

    if (current >= frames_started) begin
      if (valid)
        fail($sformatf("egress beat with no frame due (out_start %0d, out_end %0d, data %h)",
                       out_start, out_end, out_data));
      return;
    end
    if (!current_loaded)
      load_frame();
    if (current_candidates == 0) begin
      next_frame();
      return;
    end

    // beats due after the egress flip-flops are cleared by a core reset are not sent
    due = due_edge(current_beat);
    forbidden = 0;
    if (frame_cut[current] >= 0)
      forbidden = (due >= 0 ? due : edge_number) > frame_cut[current] + RESET_CUT;

    if (due >= 0) begin
      if (valid && edge_number != due) begin
        drop_frame($sformatf("beat %0d came at edge %0d, due at %0d", current_beat, edge_number, due), 1);
        return;
      end
      if (edge_number != due)
        return;
      if (!valid) begin
        if (forbidden) begin
          frames_cut++;
          next_frame();
        end else begin
          drop_frame($sformatf("beat %0d missing at edge %0d", current_beat, due), current_beat > 0);
        end
        return;
      end
    end else begin
      if (!valid) begin
        if (forbidden) begin
          frames_cut++;
          next_frame();
        end else if (earlier <= 1) begin
          // ICV and FCS beats take the earliest cycle that the pacing rule allows
          drop_frame($sformatf("beat %0d (ICV or FCS) not sent in the earliest free cycle, edge %0d", current_beat,
                               edge_number), 1);
        end
        return;
      end
    end

    if (forbidden) begin
      drop_frame($sformatf("beat %0d sent after the core reset at edge %0d", current_beat, frame_cut[current]), 1);
      return;
    end
    compare_beat(edge_number);
  endtask

  task automatic compare_beat(input longint edge_number);
    bit expected_end;
    logic [3:0] expected_bytes;
    int alive;
    int first_alive;
    int mismatch;
    int unsigned union_mask;
    logic [63:0] expected_data;
    bit expected_error;

    expected_end = current_beat == current_out_beats - 1;
    alive = 0;
    first_alive = -1;
    for (int k = 0; k < current_candidates; k++) begin
      int length;
      if (!candidate_alive[k])
        continue;
      if (first_alive < 0)
        first_alive = k;
      length = int'(expect_memory[candidate_base[k] - 2][47:32]);
      expected_bytes = expected_end ? 4'(((length - 1) % 8) + 1) : 4'd8;
      expected_data = expect_memory[candidate_base[k] + current_beat];
      expected_error = expected_end && candidate_error[k];
      if (out_start != (current_beat == 0) || out_end != expected_end || out_bytes != expected_bytes
          || out_error != expected_error || out_data != expected_data)
        candidate_alive[k] = 0;
      else
        alive++;
    end

    if (alive == 0) begin
      if (first_alive < 0) begin
        drop_frame("no expected outcome is consistent with earlier observations", 1);
        return;
      end
      expected_data = expect_memory[candidate_base[first_alive] + current_beat];
      drop_frame($sformatf("beat %0d of %0d at edge %0d differs: start %0d end %0d bytes %0d error %0d data %h, expected start %0d end %0d bytes %0d error %0d data %h",
                           current_beat, current_out_beats, edge_number, out_start, out_end, out_bytes, out_error,
                           out_data, current_beat == 0, expected_end,
                           expected_end ? ((current_length + (current_protect ? 36 : 4) - 1) % 8) + 1 : 8,
                           expected_end && candidate_error[first_alive], expected_data), 1);
      return;
    end

    if (current_evidence)
      collect_evidence();
    if (current_beat == 0) begin
      longint latency;
      latency = edge_number - frame_t0[current];
      frame_latency = latency;
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (current == rate_first)
        rate_start_edge = edge_number;
      if (current == rate_last)
        rate_end_edge = edge_number;
      if (current >= rate_first && current < rate_last)
        rate_bytes += current_length + (current_protect ? 36 : 4) + 20;
    end
    current_beat++;
    if (current_beat == current_out_beats)
      finish_frame();
  endtask

  task automatic finish_frame();
    int unsigned union_mask;
    int group;
    int size;
    bit stale;
    int chosen;
    union_mask = 0;
    stale = 1;
    chosen = -1;
    group = 0;
    for (int k = 0; k < current_candidates; k++) begin
      if (!candidate_alive[k])
        continue;
      union_mask |= candidate_mask[k];
      group = candidate_group[k];
      if (candidate_mark[k] == 0)
        stale = 0;
      else if (mark_cycle[candidate_mark[k]] < 0 || frame_t0[current] < mark_cycle[candidate_mark[k]])
        stale = 0;
      if (chosen < 0)
        chosen = k;
    end
    live[group] &= union_mask;
    if (live[group] == 0)
      fail($sformatf("frame %0d contradicts earlier observations of group %0d", current, group));
    if (stale)
      fail($sformatf("frame %0d (t0 %0d) used the old SA after busy was seen clear at cycle %0d", current,
                     frame_t0[current], mark_cycle[candidate_mark[chosen]]));
    if (candidate_keyed[chosen]) begin
      logic [79:0] key;
      key = {candidate_tag[chosen], candidate_pn[chosen]};
      if (used_pn.exists(key))
        fail($sformatf("frame %0d sent PN %h of key %0d a second time", current, candidate_pn[chosen],
                       candidate_tag[chosen]));
      used_pn[key] = 1;
    end
    race_outcomes[candidate_race[chosen]]++;
    size = size_class(current_length);
    class_frames[size]++;
    if (frame_latency < class_min[size])
      class_min[size] = frame_latency;
    if (frame_latency > class_max[size])
      class_max[size] = frame_latency;
    if (current_evidence)
      check_evidence();
    frames_checked++;
    next_frame();
  endtask

  function automatic int size_class(input int length);
    if (length == MINIMUM_SIZE)
      return 0;
    if (length >= JUMBO_SIZE)
      return 1;
    return 2;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB8_8320 : next >> 1;
    return next;
  endfunction

  // ICV, FCS and CRC-32 of an evidence frame as sent, bytes in the order sent
  task automatic collect_evidence();
    int sent_length;
    int position;
    logic [7:0] value;
    sent_length = current_length + 36;
    for (int i = 0; i < 8; i++) begin
      position = 8 * current_beat + i;
      value = out_data[8 * i +: 8];
      if (position < sent_length - 4)
        sent_crc = crc32_byte(sent_crc, value);
      if (position >= sent_length - 20 && position < sent_length - 4)
        sent_icv[8 * (sent_length - 5 - position) +: 8] = value;
      else if (position >= sent_length - 4 && position < sent_length)
        sent_fcs[8 * (sent_length - 1 - position) +: 8] = value;
    end
    if (out_end)
      sent_error = out_error;
  endtask

  // a killed frame must leave with out_error and an ICV and FCS that no receiver accepts
  task automatic check_evidence();
    logic [31:0] crc;
    logic [31:0] matching_fcs;
    string cause;
    crc = ~sent_crc;
    matching_fcs = {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
    cause = current_cause == CAUSE_LATE_ERROR ? "late ingress error"
            : current_cause == CAUSE_KEY_PARITY ? "key parity error" : "unknown cause";
    $display("error evidence, frame %0d, %s (%0d bytes, sa %0d): out_error %0d, ICV sent %h good %h, FCS sent %h good %h, FCS of the bytes sent %h",
             current, cause, current_length, frame_desc[current][5:0], sent_error, sent_icv, good_icv, sent_fcs,
             good_fcs, matching_fcs);
    if (current_cause != CAUSE_LATE_ERROR && current_cause != CAUSE_KEY_PARITY)
      fail($sformatf("frame %0d: evidence record with cause %0d", current, current_cause));
    if (!sent_error)
      fail($sformatf("frame %0d, %s: left with out_error 0", current, cause));
    if (sent_icv == good_icv)
      fail($sformatf("frame %0d, %s: left with the good ICV", current, cause));
    if (sent_fcs == good_fcs)
      fail($sformatf("frame %0d, %s: left with the good frame's FCS", current, cause));
    if (sent_fcs == matching_fcs)
      fail($sformatf("frame %0d, %s: left with an FCS that matches the bytes sent", current, cause));
    evidence_checked++;
  endtask

  // end of the run

  task automatic check_end(input longint edge_number);
    if (edge_number > watchdog) begin
      fail($sformatf("watchdog: run not finished by edge %0d (script at %0d, frame %0d of %0d)", watchdog,
                     script_pointer, current, frame_records));
      report();
      return;
    end
    if (script_done && input_done && current >= frames_started) begin
      drain++;
      if (drain >= 200)
        report();
    end else begin
      drain = 0;
    end
  endtask

  task automatic report();
    finished = 1;
    if (frames_started != frame_records)
      fail($sformatf("%0d frames driven, %0d expected", frames_started, frame_records));
    if (evidence_checked != evidence_records)
      fail($sformatf("%0d of %0d error evidence frames checked", evidence_checked, evidence_records));
    $display("frames checked %0d, cut by a core reset %0d, started in a core reset %0d", frames_checked, frames_cut,
             frames_ignored);
    if (race_outcomes[1] + race_outcomes[2] + race_outcomes[3] > 0)
      $display("frames racing an install: %0d saw the old SA, %0d were killed, %0d saw the new SA", race_outcomes[1],
               race_outcomes[2], race_outcomes[3]);
    for (int g = 0; g < GROUP_DEPTH; g++)
      if (live[g] != 32'hFFFF_FFFF && live[g] != 1)
        $display("outcome group %0d: %h", g, live[g]);
    if (frames_checked > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    for (int i = 0; i < CLASS_COUNT; i++) begin
      string name;
      name = i == 0 ? "60-byte frames" : i == 1 ? "frames of 9,000 bytes and above" : "frames of other sizes";
      if (class_frames[i] > 0)
        $display("latency, %s: %0d frame%s, min %0d, max %0d cycles", name, class_frames[i],
                 class_frames[i] == 1 ? "" : "s", class_min[i], class_max[i]);
    end
    if (rate_first >= 0) begin
      longint period_ps;
      longint rate_milli;
      if (class_frames[0] == 0 || class_frames[1] == 0)
        fail("sustained run without both 60-byte and jumbo frames");
      if (rate_start_edge < 0 || rate_end_edge <= rate_start_edge) begin
        fail("line rate window not observed");
      end else begin
        // truncated, so that the figure is never rounded up to the goal
        period_ps = longint'($rtoi(clk_period * 1000.0 + 0.5));
        rate_milli = rate_bytes * 8 * 1000000 / ((rate_end_edge - rate_start_edge) * period_ps);
        $display("line rate over frames %0d to %0d: %0d line bytes in %0d cycles of %0d ps", rate_first,
                 rate_last - 1, rate_bytes, rate_end_edge - rate_start_edge, period_ps);
        $display("FIGURE line_rate_gbps %0d.%03d", rate_milli / 1000, rate_milli % 1000);
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("msec_tx_tb: %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // fabric side: AHB-Lite master running the script, at the falling edge of hclk

  bit irq_seen;
  int fabric_reset_remaining;
  int wait_remaining;
  bit fabric_reset_first;

  // address phase being driven and data phase in progress
  bit address_valid;
  logic [127:0] address_op;
  int address_pointer;
  bit data_valid;
  logic [127:0] data_op;
  int data_pointer;
  int data_wait;
  int data_error_wait;
  bit blocked;
  int poll_tries;

  // name of the script's current case, carried with each transfer for its messages
  logic [119:0] case_label;
  logic [119:0] address_label;
  logic [119:0] data_label;

  initial begin
    script_pointer = 0;
    script_done = 0;
    irq_seen = 0;
    address_valid = 0;
    data_valid = 0;
    blocked = 0;
    poll_tries = 0;
    case_label = '0;
    wait_remaining = -1;
    drain = 0;
    ahb_hresetn = 1'b0;
    fabric_reset_remaining = FABRIC_RESET_LENGTH;
    fabric_reset_first = 1;
    ahb_idle();
    ahb_hwdata = $urandom;
  end

  task automatic ahb_idle();
    ahb_hsel = 1'($urandom);
    ahb_haddr = 12'($urandom);
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endtask

  always @(negedge hclk) begin
    if (!finished)
      ahb_step();
  end

  task automatic ahb_step();
    bit ready;
    bit response;
    logic [31:0] read_data;
    ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;

    if (ahb_hresetn && ahb_irq)
      irq_seen = 1;

    // fabric reset in progress
    if (fabric_reset_remaining > 0) begin
      if (!fabric_reset_first) begin
        if (!ready)
          fail("ahb_hreadyout is 0 while ahb_hresetn is low");
        if (ahb_irq)
          fail("ahb_irq is 1 while ahb_hresetn is low");
      end
      fabric_reset_first = 0;
      fabric_reset_remaining--;
      if (fabric_reset_remaining > 0) begin
        ahb_idle();
        return;
      end
      ahb_hresetn = 1'b1;
    end

    // address phase for the coming edge
    if (!address_valid)
      fetch();
    if (address_valid) begin
      ahb_hsel = 1'b1;
      ahb_haddr = op_address(address_op);
      ahb_htrans = op_trans(address_op);
      ahb_hwrite = address_op[127:120] == OP_WRITE;
      ahb_hsize = op_size(address_op);
    end else begin
      ahb_idle();
    end
    if (data_valid && data_op[127:120] == OP_WRITE)
      ahb_hwdata = data_op[95:64];
    else
      ahb_hwdata = $urandom;

    // data phase outcome at the coming edge
    if (data_valid) begin
      if (!ready) begin
        if (!response) begin
          if (!command_write(data_op) || data_wait > 0 || data_error_wait > 0)
            fail($sformatf("wait state on a transfer to address %h", data_op[107:96]));
          data_wait++;
        end else begin
          if (data_error_wait > 0)
            fail($sformatf("ERROR response to address %h longer than two cycles", data_op[107:96]));
          data_error_wait++;
        end
      end else begin
        complete(response, read_data);
        data_valid = 0;
      end
    end
    if (ready && address_valid) begin
      data_valid = 1;
      data_op = address_op;
      data_pointer = address_pointer;
      data_label = address_label;
      data_wait = 0;
      data_error_wait = 0;
      address_valid = 0;
    end
  endtask

  // COMMAND writes take one wait state, OKAY or ERROR
  function automatic bit command_write(input logic [127:0] line);
    return line[127:120] == OP_WRITE && line[107:96] == ADDRESS_COMMAND && line[2:0] == 3'd2 && line[5];
  endfunction

  function automatic logic [11:0] op_address(input logic [127:0] line);
    if (line[127:120] == OP_CHECK_CONFIG)
      return ADDRESS_CONFIG;
    return line[107:96];
  endfunction

  function automatic logic [1:0] op_trans(input logic [127:0] line);
    if (line[127:120] == OP_WRITE || line[127:120] == OP_READ)
      return line[5:4];
    return 2'b10;
  endfunction

  function automatic logic [2:0] op_size(input logic [127:0] line);
    if (line[127:120] == OP_WRITE || line[127:120] == OP_READ)
      return line[2:0];
    return 3'd2;
  endfunction

  // fetch script operations until one drives an address phase or has to wait
  task automatic fetch();
    logic [127:0] line;
    bit drained;
    forever begin
      drained = !data_valid && !address_valid;
      if (blocked || script_done)
        return;
      line = script_memory[script_pointer];
      case (line[127:120])
        OP_WATCHDOG: begin
          watchdog = longint'(line[95:64]);
          script_pointer++;
        end
        OP_RATE: begin
          rate_first = int'(line[95:64]);
          rate_last = int'(line[63:32]);
          script_pointer++;
        end
        OP_WRITE, OP_READ: begin
          address_valid = 1;
          address_op = line;
          address_pointer = script_pointer;
          address_label = case_label;
          script_pointer += line[127:120] == OP_READ ? 1 + int'(line[95:64]) : 1;
          return;
        end
        OP_POLL, OP_CHECK_CONFIG: begin
          if (!drained)
            return;
          address_valid = 1;
          address_op = line;
          address_pointer = script_pointer;
          blocked = 1;
          return;
        end
        OP_WAIT_CYCLE: begin
          if (!drained || cycle < longint'(line[95:64]))
            return;
          script_pointer++;
        end
        OP_WAIT_HCLK: begin
          if (!drained)
            return;
          if (wait_remaining < 0)
            wait_remaining = int'(line[95:64]);
          if (wait_remaining > 0) begin
            wait_remaining--;
            return;
          end
          wait_remaining = -1;
          script_pointer++;
        end
        OP_DEADLINE: begin
          if (cycle > longint'(line[95:64]))
            fail($sformatf("script step %0d reached at cycle %0d, planned by %0d (a command or poll took longer)",
                           script_pointer, cycle, line[95:64]));
          script_pointer++;
        end
        OP_CORE_RESET: begin
          if (core_reset_request || rst_n == 1'b0)
            return;
          core_reset_request = 1;
          core_reset_length = int'(line[95:64]);
          core_reset_at = longint'(line[63:32]);
          script_pointer++;
        end
        OP_FABRIC_RESET: begin
          if (!drained)
            return;
          ahb_hresetn = 1'b0;
          fabric_reset_remaining = int'(line[95:64]);
          fabric_reset_first = 1;
          script_pointer++;
          return;
        end
        OP_MARK: begin
          mark_cycle[int'(line[95:64]) % MARK_DEPTH] = cycle;
          script_pointer++;
        end
        OP_OBSERVE: begin
          if (!drained)
            return;
          observe(line);
          script_pointer += 1 + int'(line[95:64]);
        end
        OP_IRQ_SEEN_CLEAR: begin
          irq_seen = 0;
          script_pointer++;
        end
        OP_CASE: begin
          case_label = line[119:0];
          script_pointer++;
        end
        OP_END: begin
          if (!drained)
            return;
          script_done = 1;
          return;
        end
        default: begin
          fail($sformatf("unknown script operation %h at %0d", line[127:120], script_pointer));
          script_done = 1;
          return;
        end
      endcase
    end
  endtask

  // a value seen against the alternatives that follow the operation at pointer
  task automatic match_alternatives(input int pointer, input int count, input logic [31:0] value, input string what);
    int unsigned union_mask;
    int group;
    string expected;
    union_mask = 0;
    group = 0;
    expected = "";
    for (int k = 1; k <= count; k++) begin
      logic [127:0] alternative;
      alternative = script_memory[pointer + k];
      if (alternative[127:120] != OP_ALTERNATIVE) begin
        fail($sformatf("script alternative %0d malformed", pointer + k));
        return;
      end
      group = int'(alternative[119:96]);
      expected = {expected, $sformatf(" %h/%h", alternative[31:0], alternative[63:32])};
      if ((value & alternative[63:32]) == alternative[31:0] && (alternative[95:64] & live[group]) != 0)
        union_mask |= alternative[95:64];
    end
    if (count == 0)
      return;
    if (union_mask == 0) begin
      fail($sformatf("%s: read %h, expected value/mask%s", what, value, expected));
      return;
    end
    live[group] &= union_mask;
  endtask

  function automatic string label_text(input logic [119:0] label);
    if (label == '0)
      return "";
    return $sformatf(" (%0s)", label);
  endfunction

  task automatic observe(input logic [127:0] line);
    logic [31:0] value;
    string source;
    case (line[119:96])
      24'd0: begin
        value = 32'(ahb_irq);
        source = "ahb_irq";
      end
      24'd1: begin
        value = 32'(irq_seen);
        source = "ahb_irq seen";
      end
      default: begin
        value = '1;
        source = $sformatf("observation %0d", line[119:96]);
      end
    endcase
    match_alternatives(script_pointer, int'(line[95:64]), value,
                       $sformatf("script step %0d%s, %s", script_pointer, label_text(case_label), source));
  endtask

  task automatic complete(input bit response, input logic [31:0] read_data);
    logic [7:0] op;
    logic [1:0] expected_response;
    op = data_op[127:120];
    if (!op_trans(data_op)[1]) begin
      if (response)
        fail($sformatf("ERROR response to an IDLE or BUSY transfer at %h", data_op[107:96]));
      return;
    end
    if (response && data_error_wait != 1)
      fail($sformatf("one-cycle ERROR response to address %h", data_op[107:96]));
    if (data_wait != int'(command_write(data_op)))
      fail($sformatf("COMMAND write answered after %0d wait states, not 1", data_wait));
    if (op == OP_WRITE || op == OP_READ) begin
      expected_response = data_op[33:32];
      if (expected_response != 2'd2 && response != expected_response[0])
        fail($sformatf("script step %0d: %s %h answered %s", data_pointer, op == OP_WRITE ? "write" : "read",
                       data_op[107:96], response ? "ERROR" : "OKAY"));
      if (op == OP_READ && !response)
        match_alternatives(data_pointer, int'(data_op[95:64]), read_data,
                           $sformatf("script step %0d%s, register %h", data_pointer, label_text(data_label),
                                     data_op[107:96]));
      return;
    end
    blocked = 0;
    if (op == OP_CHECK_CONFIG) begin
      if (response || read_data[15:8] != 8'(LATENCY) || read_data[22:16] != 7'(SA_COUNT)
          || (read_data[3:0] != 4'd3 && read_data[3:0] != 4'd4) || read_data[31:23] != 0 || read_data[7:4] != 0)
        fail($sformatf("CONFIG reads %h, expected L = %0d, 64 SAs and 3 or 4 units", read_data, LATENCY));
      script_pointer++;
      return;
    end
    // poll
    if (!response && (read_data & data_op[95:64]) == data_op[63:32]) begin
      poll_tries = 0;
      script_pointer++;
      return;
    end
    poll_tries++;
    if (poll_tries >= int'(data_op[31:0])) begin
      fail($sformatf("script step %0d: register %h still %h after %0d polls", data_pointer, data_op[107:96],
                     read_data, poll_tries));
      poll_tries = 0;
      script_pointer++;
    end
  endtask

endmodule
