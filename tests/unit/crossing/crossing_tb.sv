`timescale 1ps/1ps

module crossing_tb;

  localparam int CLK_LOW = 444;
  localparam int CLK_HIGH = 445;
  localparam int CLK_PERIOD = CLK_LOW + CLK_HIGH;
  localparam int HCLK_PERIOD = 2500;
  localparam int FABRIC_RESET_CYCLES = 8;

  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_COMMAND = 12'h014;
  localparam logic [11:0] A_THRESHOLD_LO = 12'h020;
  localparam logic [11:0] A_THRESHOLD_HI = 12'h024;
  localparam logic [11:0] A_INJECT = 12'h028;
  localparam logic [11:0] A_KEY = 12'h040;
  localparam logic [11:0] A_HASH = 12'h060;
  localparam logic [11:0] A_SALT = 12'h070;
  localparam logic [11:0] A_SCI = 12'h080;
  localparam logic [11:0] A_SSCI = 12'h088;
  localparam logic [11:0] A_ATTR = 12'h08C;
  localparam logic [11:0] A_PN_LO = 12'h090;
  localparam logic [11:0] A_PN_HI = 12'h094;

  localparam logic [2:0] OP_INSTALL = 3'd1;
  localparam logic [2:0] OP_ARM_BUFFER = 3'd3;
  localparam logic [2:0] OP_THRESHOLD = 3'd4;

  // 101010, so a half-cleared index names another installed SA
  localparam int INSTALL_SA = 42;

  // threshold and arm patterns with disjoint ones, so that a half-cleared
  // word matches neither
  localparam logic [63:0] THRESHOLD_A = 64'hA5C3_96F0_5AC3_690F;
  localparam logic [63:0] THRESHOLD_B = ~THRESHOLD_A;
  localparam logic [1:0]  SELECT_A = 2'b01;
  localparam logic [10:0] BEAT_A = 11'h555;
  localparam logic [1:0]  SELECT_B = 2'b10;
  localparam logic [10:0] BEAT_B = 11'h2AA;

  // clocks
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint clk_target = 0;

  // A clk_target stretches the next low phase of clk so that a rising edge
  // falls on the target. Only the low phase grows, so no pulse is short.

  initial begin
    longint stretch;
    forever begin
      #CLK_LOW;
      if (clk_target != 0) begin
        stretch = ((clk_target - $time) % CLK_PERIOD + CLK_PERIOD) % CLK_PERIOD;
        clk_target = 0;
        #(stretch);
      end
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
    end
  end

  initial begin
    #300;
    forever begin
      #(HCLK_PERIOD / 2) hclk = ~hclk;
    end
  end

  // resets
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic core_rst;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_out   (core_rst)
  );

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;

  // words as the slave launches them
  logic         command_start;
  logic [2:0]   command_op;
  logic [5:0]   command_sa;
  logic [255:0] staged_key;
  logic [127:0] staged_hash;
  logic [95:0]  staged_salt;
  logic [63:0]  staged_sci;
  logic [31:0]  staged_ssci;
  logic [1:0]   staged_an;
  logic [63:0]  staged_pn;
  logic [63:0]  staged_threshold;
  logic [5:0]   command_inject;
  logic [1:0]   command_inject_buffer;
  logic [10:0]  command_inject_beat;

  // the same words as the crossing receives them
  logic [2:0]   arrived_op;
  logic [5:0]   arrived_sa;
  logic [255:0] arrived_key;
  logic [127:0] arrived_hash;
  logic [95:0]  arrived_salt;
  logic [63:0]  arrived_sci;
  logic [31:0]  arrived_ssci;
  logic [1:0]   arrived_an;
  logic [63:0]  arrived_pn;
  logic [63:0]  arrived_threshold;
  logic [5:0]   arrived_inject;
  logic [1:0]   arrived_inject_buffer;
  logic [10:0]  arrived_inject_beat;

  logic         command_busy;
  logic         command_lost;
  logic         core_in_reset;
  logic [63:0]  pn_read_result;
  logic         event_threshold;
  logic [5:0]   event_threshold_sa;
  logic         event_parity;
  logic [5:0]   event_parity_sa;
  logic         event_buffer_parity;

  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [5:0]   cmd_sa;
  logic [255:0] cmd_key;
  logic [127:0] cmd_hash;
  logic [95:0]  cmd_salt;
  logic [63:0]  cmd_sci;
  logic [31:0]  cmd_ssci;
  logic [1:0]   cmd_an;
  logic [63:0]  cmd_pn;
  logic [5:0]   cmd_inject;
  logic [1:0]   cmd_inject_buffer;
  logic [10:0]  cmd_inject_beat;
  logic [63:0]  cmd_threshold;
  logic         sa_cmd_done;
  logic         inject_done;
  logic [63:0]  pn_read;
  logic         threshold_event;
  logic [5:0]   threshold_sa;
  logic         parity_event;
  logic [5:0]   parity_sa;

  logic         lookup_valid = 1'b0;
  logic [5:0]   lookup_sa = 6'd0;
  logic         resp_valid;
  logic         resp_kill;
  logic [255:0] resp_key;
  logic [127:0] resp_hash;
  logic [95:0]  resp_salt;
  logic [63:0]  resp_sci;
  logic [31:0]  resp_ssci;
  logic [1:0]   resp_an;
  logic [63:0]  resp_pn;

  ahb_regs #(.AES_UNITS(3), .LATENCY(29)) u_ahb_regs (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hreadyout),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_irq               (ahb_irq),
    .command_start         (command_start),
    .command_op            (command_op),
    .command_sa            (command_sa),
    .staged_key            (staged_key),
    .staged_hash           (staged_hash),
    .staged_salt           (staged_salt),
    .staged_sci            (staged_sci),
    .staged_ssci           (staged_ssci),
    .staged_an             (staged_an),
    .staged_pn             (staged_pn),
    .staged_threshold      (staged_threshold),
    .command_inject        (command_inject),
    .command_inject_buffer (command_inject_buffer),
    .command_inject_beat   (command_inject_beat),
    .command_busy          (command_busy),
    .command_lost          (command_lost),
    .core_in_reset         (core_in_reset),
    .pn_read_result        (pn_read_result),
    .event_threshold       (event_threshold),
    .event_threshold_sa    (event_threshold_sa),
    .event_parity          (event_parity),
    .event_parity_sa       (event_parity_sa),
    .event_buffer_parity   (event_buffer_parity)
  );

  // skew of the held words on their way to the core's capture flops
  crossing_skew #(.WIDTH(3), .WORD(0)) u_skew_op (.launched(command_op), .arrived(arrived_op));
  crossing_skew #(.WIDTH(6), .WORD(1)) u_skew_sa (.launched(command_sa), .arrived(arrived_sa));
  crossing_skew #(.WIDTH(256), .WORD(2)) u_skew_key (.launched(staged_key), .arrived(arrived_key));
  crossing_skew #(.WIDTH(128), .WORD(3)) u_skew_hash (.launched(staged_hash), .arrived(arrived_hash));
  crossing_skew #(.WIDTH(96), .WORD(4)) u_skew_salt (.launched(staged_salt), .arrived(arrived_salt));
  crossing_skew #(.WIDTH(64), .WORD(5)) u_skew_sci (.launched(staged_sci), .arrived(arrived_sci));
  crossing_skew #(.WIDTH(32), .WORD(6)) u_skew_ssci (.launched(staged_ssci), .arrived(arrived_ssci));
  crossing_skew #(.WIDTH(2), .WORD(7)) u_skew_an (.launched(staged_an), .arrived(arrived_an));
  crossing_skew #(.WIDTH(64), .WORD(8)) u_skew_pn (.launched(staged_pn), .arrived(arrived_pn));
  crossing_skew #(.WIDTH(64), .WORD(9)) u_skew_threshold (.launched(staged_threshold), .arrived(arrived_threshold));
  crossing_skew #(.WIDTH(6), .WORD(10)) u_skew_inject (.launched(command_inject), .arrived(arrived_inject));
  crossing_skew #(.WIDTH(2), .WORD(11)) u_skew_buffer (.launched(command_inject_buffer), .arrived(arrived_inject_buffer));
  crossing_skew #(.WIDTH(11), .WORD(12)) u_skew_beat (.launched(command_inject_beat), .arrived(arrived_inject_beat));

  cmd_crossing u_cmd_crossing (
    .hclk                  (hclk),
    .ahb_hresetn           (ahb_hresetn),
    .command_start         (command_start),
    .command_op            (arrived_op),
    .command_sa            (arrived_sa),
    .staged_key            (arrived_key),
    .staged_hash           (arrived_hash),
    .staged_salt           (arrived_salt),
    .staged_sci            (arrived_sci),
    .staged_ssci           (arrived_ssci),
    .staged_an             (arrived_an),
    .staged_pn             (arrived_pn),
    .staged_threshold      (arrived_threshold),
    .command_inject        (arrived_inject),
    .command_inject_buffer (arrived_inject_buffer),
    .command_inject_beat   (arrived_inject_beat),
    .command_busy          (command_busy),
    .command_lost          (command_lost),
    .core_in_reset         (core_in_reset),
    .pn_read_result        (pn_read_result),
    .event_threshold       (event_threshold),
    .event_threshold_sa    (event_threshold_sa),
    .event_parity          (event_parity),
    .event_parity_sa       (event_parity_sa),
    .event_buffer_parity   (event_buffer_parity),
    .clk                   (clk),
    .core_rst              (core_rst),
    .scan_mode             (1'b0),
    .cmd_valid             (cmd_valid),
    .cmd_op                (cmd_op),
    .cmd_sa                (cmd_sa),
    .cmd_key               (cmd_key),
    .cmd_hash              (cmd_hash),
    .cmd_salt              (cmd_salt),
    .cmd_sci               (cmd_sci),
    .cmd_ssci              (cmd_ssci),
    .cmd_an                (cmd_an),
    .cmd_pn                (cmd_pn),
    .cmd_inject            (cmd_inject),
    .cmd_inject_buffer     (cmd_inject_buffer),
    .cmd_inject_beat       (cmd_inject_beat),
    .cmd_threshold         (cmd_threshold),
    .cmd_done              (sa_cmd_done | inject_done),
    .pn_read               (pn_read),
    .threshold_event       (threshold_event),
    .threshold_sa          (threshold_sa),
    .parity_event          (parity_event),
    .parity_sa             (parity_sa),
    .buffer_parity_event   (1'b0)
  );

  sa_table u_sa_table (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_mode       (1'b0),
    .lookup_valid    (lookup_valid),
    .lookup_sa       (lookup_sa),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_sa          (cmd_sa),
    .cmd_key         (cmd_key),
    .cmd_hash        (cmd_hash),
    .cmd_salt        (cmd_salt),
    .cmd_sci         (cmd_sci),
    .cmd_ssci        (cmd_ssci),
    .cmd_an          (cmd_an),
    .cmd_pn          (cmd_pn),
    .cmd_inject      (cmd_inject),
    .cmd_threshold   (cmd_threshold),
    .resp_valid      (resp_valid),
    .resp_kill       (resp_kill),
    .resp_key        (resp_key),
    .resp_hash       (resp_hash),
    .resp_salt       (resp_salt),
    .resp_sci        (resp_sci),
    .resp_ssci       (resp_ssci),
    .resp_an         (resp_an),
    .resp_pn         (resp_pn),
    .sa_cmd_done     (sa_cmd_done),
    .pn_read         (pn_read),
    .threshold_event (threshold_event),
    .threshold_sa    (threshold_sa),
    .parity_event    (parity_event),
    .parity_sa       (parity_sa)
  );

  // ingress with no traffic, for op 3
  ingress u_ingress (
    .clk                 (clk),
    .core_rst            (core_rst),
    .in_valid            (1'b0),
    .in_start            (1'b0),
    .in_end              (1'b0),
    .in_bytes            (4'd0),
    .in_error            (1'b0),
    .in_data             (64'd0),
    .in_desc             (16'd0),
    .lookup_valid        (),
    .lookup_sa           (),
    .resp_valid          (1'b0),
    .resp_kill           (1'b0),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_inject_buffer   (cmd_inject_buffer),
    .cmd_inject_beat     (cmd_inject_beat),
    .inject_done         (inject_done),
    .buffer_write_enable (),
    .buffer_write_addr   (),
    .buffer_data_write   (),
    .buffer_side_write   (),
    .short_record        (),
    .long_record         (),
    .frame_protect       (),
    .frame_parity        (),
    .frame_kill          (),
    .frame_error         (),
    .frame_bytes         (),
    .frame_length        (),
    .header              (),
    .protect_parity      (),
    .length_known        (),
    .short_length        (),
    .length_frame        (),
    .end_valid           (),
    .end_blocks          (),
    .plain_valid         (),
    .plain_data          (),
    .plain_count         (),
    .plain_last          (),
    .plain_pop           (1'b0)
  );

  // reporting
  int errors = 0;
  int reported = 0;
  int report_limit = 12;

  task automatic fail(input string message);
    errors++;
    if (reported < report_limit) begin
      $display("ERROR %0t: %s", $time, message);
      reported++;
    end
  endtask

  // AHB master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hreadyout);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'd0;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_transfer(1, address, data, rdata, error);
    if (error) begin
      fail($sformatf("write %03h refused", address));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read %03h refused", address));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int count = 0;
    do begin
      ahb_read(A_STATUS, status);
      count++;
    end while (status[0] && count < 200);
    if (status[0]) begin
      fail("command never completed");
    end
  endtask

  // SA model
  typedef struct {
    bit           installed;
    logic [255:0] key;
    logic [127:0] hash;
    logic [95:0]  salt;
    logic [63:0]  sci;
    logic [31:0]  ssci;
    logic [1:0]   an;
    logic [63:0]  pn;
  } sa_t;

  sa_t table_model [64];

  function automatic sa_t random_sa();
    sa_t sa;
    sa.installed = 1;
    for (int i = 0; i < 8; i++) begin
      sa.key[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 4; i++) begin
      sa.hash[32*i +: 32] = $urandom;
    end
    for (int i = 0; i < 3; i++) begin
      sa.salt[32*i +: 32] = $urandom;
    end
    sa.sci = {$urandom, $urandom};
    sa.ssci = $urandom;
    sa.an = 2'($urandom);
    sa.pn = {32'd0, 16'd0, 16'($urandom)};
    return sa;
  endfunction

  task automatic stage_sa(input sa_t sa);
    for (int i = 0; i < 8; i++) begin
      ahb_write(A_KEY + 12'(4*i), sa.key[32*i +: 32]);
    end
    for (int i = 0; i < 4; i++) begin
      ahb_write(A_HASH + 12'(4*i), sa.hash[32*i +: 32]);
    end
    for (int i = 0; i < 3; i++) begin
      ahb_write(A_SALT + 12'(4*i), sa.salt[32*i +: 32]);
    end
    ahb_write(A_SCI, sa.sci[31:0]);
    ahb_write(A_SCI + 12'd4, sa.sci[63:32]);
    ahb_write(A_SSCI, sa.ssci);
    ahb_write(A_ATTR, {30'd0, sa.an});
    ahb_write(A_PN_LO, sa.pn[31:0]);
    ahb_write(A_PN_HI, sa.pn[63:32]);
  endtask

  task automatic install(input int index, input sa_t sa);
    stage_sa(sa);
    ahb_write(A_COMMAND, {18'd0, 6'(index), 5'd0, OP_INSTALL});
    wait_idle();
    table_model[index] = sa;
  endtask

  // lookup result: 0 killed, 1 the model's words, 2 the other SA's, 3 neither
  task automatic lookup(input int index, input sa_t other, output int match);
    sa_t expected;
    expected = table_model[index];
    @(posedge clk);
    #50;
    lookup_valid = 1'b1;
    lookup_sa = 6'(index);
    @(posedge clk);
    #50;
    lookup_valid = 1'b0;
    repeat (3) @(posedge clk);
    #50;
    if (!resp_valid) begin
      fail($sformatf("SA %0d: no lookup response", index));
    end
    if (resp_kill) begin
      match = 0;
    end else if (resp_key === expected.key && resp_hash === expected.hash && resp_salt === expected.salt &&
                 resp_sci === expected.sci && resp_ssci === expected.ssci && resp_an === expected.an &&
                 resp_pn === expected.pn) begin
      match = 1;
    end else if (resp_key === other.key && resp_hash === other.hash && resp_salt === other.salt &&
                 resp_sci === other.sci && resp_ssci === other.ssci && resp_an === other.an &&
                 resp_pn === other.pn) begin
      match = 2;
    end else begin
      match = 3;
    end
    repeat (4) @(posedge clk);
  endtask

  longint last_rise = 0;
  bit     reset_done;
  bit     aligned;

  always @(posedge clk) begin
    last_rise = $time;
  end

  // sweep point
  int phase_ps;
  int request_ps;
  int fabric_reset_ps;
  int port_ps;
  int cycles_after;

  function automatic string point();
    return $sformatf("phase %0d ps, request path %0d ps, ahb_hresetn %0d ps after hclk and %0d ps more to the core, %0d hclk after the request",
                     phase_ps, request_ps, port_ps, fabric_reset_ps, cycles_after);
  endfunction

  // COMMAND write whose request meets a fabric reset. The reset is taken at
  // the hclk edge cycles_after cycles behind the request toggle, with a clk
  // edge phase_ps after that edge.
  task automatic command_met_by_reset(input logic [31:0] command);
    longint address_edge;
    longint clearing_edge;
    longint release_time;
    crossing_paths::request_ps = request_ps;
    crossing_paths::fabric_reset_ps = fabric_reset_ps;
    @(posedge hclk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = A_COMMAND;
    ahb_hwrite = 1'b1;
    @(posedge hclk);
    address_edge = $time;
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = command;

    // accept at +1, request toggle at +2
    clearing_edge = address_edge + longint'(2 + cycles_after) * HCLK_PERIOD;
    release_time = clearing_edge + longint'(FABRIC_RESET_CYCLES - 1) * HCLK_PERIOD + port_ps;
    clk_target = clearing_edge + phase_ps;
    aligned = 0;
    reset_done = 0;
    fork
      begin
        #(clearing_edge - HCLK_PERIOD + port_ps - $time);
        ahb_hresetn = 1'b0;
        #(release_time - $time);
        ahb_hresetn = 1'b1;
        reset_done = 1;
      end
      begin
        #(clearing_edge + phase_ps + 1 - $time);
        aligned = last_rise == clearing_edge + phase_ps;
      end
    join_none

    do @(posedge hclk); while (!ahb_hreadyout);
    if (ahb_hresp) begin
      fail($sformatf("COMMAND %08h refused", command));
    end
    ahb_hwdata = 32'd0;
    wait (reset_done);
    if (!aligned) begin
      fail($sformatf("no clk edge %0d ps after the clearing edge", phase_ps));
    end

    // core sees the release
    repeat (2) @(posedge hclk);
    repeat (12) @(posedge clk);
  endtask

  // expected state outside the command under test
  logic [63:0] threshold_model = 64'd0;
  logic        armed_model = 1'b0;
  logic [1:0]  select_model = 2'd0;
  logic [10:0] beat_model = 11'd0;

  task automatic check_status();
    logic [31:0] status;
    ahb_read(A_STATUS, status);
    if (status !== 32'd0) begin
      fail($sformatf("STATUS %08h after the fabric reset, %s", status, point()));
    end
  endtask

  task automatic check_threshold_kept();
    if (u_sa_table.threshold !== threshold_model) begin
      fail($sformatf("core threshold %016h changed to %016h, %s", threshold_model, u_sa_table.threshold, point()));
      threshold_model = u_sa_table.threshold;
    end
  endtask

  task automatic check_arm_kept();
    if (u_ingress.inject_armed !== armed_model || u_ingress.inject_select !== select_model ||
        u_ingress.inject_beat !== beat_model) begin
      fail($sformatf("buffer arm %0d select %b beat %03h changed to %0d select %b beat %03h, %s",
                     armed_model, select_model, beat_model, u_ingress.inject_armed, u_ingress.inject_select,
                     u_ingress.inject_beat, point()));
      armed_model = u_ingress.inject_armed;
      select_model = u_ingress.inject_select;
      beat_model = u_ingress.inject_beat;
    end
  endtask

  // every SA but the install's own keeps its installed flag
  task automatic check_flags_kept(input int except);
    for (int i = 0; i < 64; i++) begin
      if (i != except && u_sa_table.installed[i] !== table_model[i].installed) begin
        fail($sformatf("SA %0d installed flag %0d changed to %0d, %s", i, table_model[i].installed,
                       u_sa_table.installed[i], point()));
        table_model[i].installed = 0;
      end
    end
  endtask

  // restore SAs that a faulty command took down, so the sweep goes on
  task automatic repair_table();
    for (int i = 0; i < 64; i++) begin
      if (!table_model[i].installed) begin
        install(i, random_sa());
      end
    end
  endtask

  // sweep
  int phase_step = 13;
  int request_steps[$] = '{0, 296, 593, 889};
  int fabric_reset_steps[$] = '{0, 444, 889};
  int port_steps[$] = '{1000, 1250};
  int cycles_limit;
  int commands;
  int outcome_old;
  int outcome_new;
  int outcome_none;

  task automatic one_threshold();
    logic [63:0] written;
    logic [63:0] seen;
    written = threshold_model == THRESHOLD_A ? THRESHOLD_B : THRESHOLD_A;
    ahb_write(A_THRESHOLD_LO, written[31:0]);
    ahb_write(A_THRESHOLD_HI, written[63:32]);
    command_met_by_reset({18'd0, 6'd0, 5'd0, OP_THRESHOLD});
    check_status();
    seen = u_sa_table.threshold;
    if (seen === written) begin
      outcome_new++;
      threshold_model = written;
    end else if (seen === threshold_model) begin
      outcome_old++;
    end else begin
      fail($sformatf("core threshold %016h, written %016h, old %016h, %s", seen, written, threshold_model, point()));
      threshold_model = seen;
    end
    check_arm_kept();
    check_flags_kept(-1);
    repair_table();
  endtask

  task automatic one_inject();
    logic [1:0]  select;
    logic [10:0] beat;
    select = select_model == SELECT_A ? SELECT_B : SELECT_A;
    beat = select == SELECT_A ? BEAT_A : BEAT_B;
    ahb_write(A_INJECT, {5'd0, beat, 6'd0, select, 8'd0});
    command_met_by_reset({18'd0, 6'd0, 5'd0, OP_ARM_BUFFER});
    check_status();
    if (u_ingress.inject_armed === 1'b1 && u_ingress.inject_select === select && u_ingress.inject_beat === beat) begin
      outcome_new++;
      armed_model = 1'b1;
      select_model = select;
      beat_model = beat;
    end else if (u_ingress.inject_armed === armed_model && u_ingress.inject_select === select_model &&
                 u_ingress.inject_beat === beat_model) begin
      outcome_old++;
    end else begin
      fail($sformatf("buffer arm %0d select %b beat %03h, written select %b beat %03h, old %0d select %b beat %03h, %s",
                     u_ingress.inject_armed, u_ingress.inject_select, u_ingress.inject_beat, select, beat,
                     armed_model, select_model, beat_model, point()));
      armed_model = u_ingress.inject_armed;
      select_model = u_ingress.inject_select;
      beat_model = u_ingress.inject_beat;
    end
    check_threshold_kept();
    check_flags_kept(-1);
    repair_table();
  endtask

  task automatic one_install();
    sa_t written;
    sa_t old;
    int match;
    written = random_sa();
    old = table_model[INSTALL_SA];
    stage_sa(written);
    command_met_by_reset({18'd0, 6'(INSTALL_SA), 5'd0, OP_INSTALL});
    check_status();
    lookup(INSTALL_SA, written, match);
    case (match)
      0: begin
        outcome_none++;
        table_model[INSTALL_SA].installed = 0;
      end
      1: begin
        outcome_old++;
        table_model[INSTALL_SA].pn = old.pn + 64'd1;
      end
      2: begin
        outcome_new++;
        table_model[INSTALL_SA] = written;
        table_model[INSTALL_SA].pn = written.pn + 64'd1;
      end
      default: begin
        fail($sformatf("SA %0d holds words of neither the old nor the new SA, %s", INSTALL_SA, point()));
        table_model[INSTALL_SA].installed = 0;
      end
    endcase
    check_flags_kept(INSTALL_SA);
    check_threshold_kept();
    check_arm_kept();
    repair_table();
  endtask

  task automatic check_table();
    int match;
    sa_t none;
    for (int i = 0; i < 64; i++) begin
      lookup(i, none, match);
      if (match != 1) begin
        fail($sformatf("SA %0d differs from the model at the end of the sweep", i));
      end else begin
        table_model[i].pn = table_model[i].pn + 64'd1;
      end
    end
  endtask

  task automatic sweep(input string test);
    commands = 0;
    outcome_old = 0;
    outcome_new = 0;
    outcome_none = 0;
    for (cycles_after = 1; cycles_after <= cycles_limit; cycles_after++) begin
      foreach (port_steps[p]) begin
        foreach (fabric_reset_steps[f]) begin
          foreach (request_steps[r]) begin
            for (phase_ps = 0; phase_ps < CLK_PERIOD; phase_ps += phase_step) begin
              port_ps = port_steps[p];
              fabric_reset_ps = fabric_reset_steps[f];
              request_ps = request_steps[r];
              case (test)
                "threshold": one_threshold();
                "inject": one_inject();
                default: one_install();
              endcase
              commands++;
            end
          end
        end
      end
    end
    crossing_paths::request_ps = 0;
    crossing_paths::fabric_reset_ps = 0;
    if (test == "install") begin
      $display("%s: %0d commands with a fabric reset, SA %0d all old %0d, all new %0d, not installed %0d, %0d errors",
               test, commands, INSTALL_SA, outcome_old, outcome_new, outcome_none, errors);
    end else begin
      $display("%s: %0d commands with a fabric reset, old value kept %0d, written value taken %0d, %0d errors",
               test, commands, outcome_old, outcome_new, errors);
    end
  endtask

  string test_name = "threshold";
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    cycles_limit = 3;
    if (test_name == "install") begin
      cycles_limit = 6;
      phase_step = 26;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase_step=%d", phase_step));
    void'($value$plusargs("cycles=%d", cycles_limit));
    void'($value$plusargs("report=%d", report_limit));
    void'($urandom(seed));

    // both resets, then every SA installed
    repeat (4) @(posedge hclk);
    #20;
    ahb_hresetn = 1'b1;
    repeat (8) @(posedge clk);
    #20;
    rst_n = 1'b1;
    repeat (16) @(posedge hclk);
    for (int i = 0; i < 64; i++) begin
      table_model[i].installed = 0;
    end
    repair_table();

    case (test_name)
      "threshold", "inject", "install": sweep(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name == "install") begin
      check_table();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd50_000_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
