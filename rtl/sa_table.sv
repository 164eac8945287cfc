// resp_valid follows lookup_valid by LOOKUP_LATENCY = 4 cycles
module sa_table (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_mode,

  input  logic         lookup_valid,
  input  logic [5:0]   lookup_sa,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [5:0]   cmd_sa,
  input  logic [255:0] cmd_key,
  input  logic [127:0] cmd_hash,
  input  logic [95:0]  cmd_salt,
  input  logic [63:0]  cmd_sci,
  input  logic [31:0]  cmd_ssci,
  input  logic [1:0]   cmd_an,
  input  logic [63:0]  cmd_pn,
  input  logic [5:0]   cmd_inject,
  input  logic [63:0]  cmd_threshold,

  output logic         resp_valid,
  output logic         resp_kill,
  output logic [255:0] resp_key,
  output logic [127:0] resp_hash,
  output logic [95:0]  resp_salt,
  output logic [63:0]  resp_sci,
  output logic [31:0]  resp_ssci,
  output logic [1:0]   resp_an,
  output logic [63:0]  resp_pn,

  output logic         sa_cmd_done,
  output logic [63:0]  pn_read,
  output logic         threshold_event,
  output logic [5:0]   threshold_sa,
  output logic         parity_event,
  output logic [5:0]   parity_sa
);

  localparam int LOOKUP_LATENCY = 4;

  // cycles after an install's last write before it sets installed: covers
  // the fabric reset synchronizer and the crossing dropping cmd_valid
  localparam int SETTLE_CYCLES = 5;

  localparam logic [2:0] OP_INSTALL = 3'd1;
  localparam logic [2:0] OP_READ_PN = 3'd2;
  localparam logic [2:0] OP_THRESHOLD = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    WRITE_FIRST,
    WRITE_SECOND,
    SETTLE,
    READ_ISSUE,
    READ_CAPTURE,
    DONE
  } command_state_t;

  command_state_t command_state;
  logic [2:0]     settle_count;
  logic [63:0]    installed;
  logic [63:0]    threshold;

  logic [LOOKUP_LATENCY+1:1] stage_valid;
  logic [5:0]     stage1_sa;
  logic [5:0]     stage2_sa;
  logic [5:0]     stage3_sa;
  logic           stage1_installed;
  logic           stage2_installed;
  logic           stage3_installed;
  logic           write_number;
  logic           write_parity;
  logic [5:0]     writeback_sa;
  logic           in_flight;
  logic           read_clk;
  logic           port_free;

  logic [255:0]   key_word;
  logic [255:0]   hash_word;
  logic [63:0]    sci_word;
  logic [63:0]    pn_word;
  logic [63:0]    attr_word;
  logic [63:0]    pn_parity_word;
  logic [63:0]    pn_next;
  logic [63:0]    pn_next_parity_word;
  logic           key_hash_error;
  logic [1:0]     sci_lane_parity;
  logic [1:0]     pn_lane_parity;
  logic           pn_at_max;
  logic           threshold_match;

  logic [7:0]     install_key_parity;
  logic [6:0]     install_hash_parity;
  logic           install_hash_top_parity;
  logic [1:0]     install_sci_parity;
  logic [1:0]     install_attr_parity;
  logic [2:0]     install_pn_parity;

  logic [255:0]   keys_rdata;
  logic [255:0]   hash_rdata;
  logic [63:0]    sci_rdata;
  logic [63:0]    pn_rdata;

  // memory ports
  logic           install_first_write;
  logic           install_second_write;
  logic           read_grant;
  logic           keys_ce;
  logic           keys_we;
  logic [5:0]     keys_addr;
  logic [255:0]   hash_wdata;
  logic           sci_ce;
  logic           sci_we;
  logic [6:0]     sci_addr;
  logic [63:0]    sci_wdata;
  logic [63:0]    attr_wdata;
  logic           pn_read_enable;
  logic [6:0]     pn_read_addr;
  logic           pn_write_enable;
  logic [6:0]     pn_write_addr;
  logic [63:0]    pn_write_data;
  logic [63:0]    pn_parity_wdata;

  // lookup checks
  logic [7:0]     key_lane;
  logic [7:0]     hash_lane;
  logic [7:0]     install_key_lane;
  logic [6:0]     install_hash_lane;
  logic           sci_error;
  logic           attr_error;
  logic           pn_error;
  logic           pn_parity_error;
  logic           parity_error;
  logic           kill;

  // frames own the ports from lookup to the parity word write-back
  assign in_flight = |stage_valid;
  assign port_free = ~lookup_valid & ~in_flight;

  assign install_first_write = (command_state == WRITE_FIRST) & port_free;
  assign install_second_write = (command_state == WRITE_SECOND) & port_free;
  assign read_grant = (command_state == READ_ISSUE) & port_free;

  assign hash_wdata = {16'b0, install_hash_top_parity, install_hash_parity, install_key_parity, cmd_salt, cmd_hash};
  assign attr_wdata = {26'b0, install_attr_parity, install_sci_parity, cmd_an, cmd_ssci};
  assign pn_parity_wdata = {61'b0, install_pn_parity};

  assign keys_ce = lookup_valid | install_first_write;
  assign keys_we = install_first_write;
  assign keys_addr = lookup_valid ? lookup_sa : cmd_sa;

  assign sci_ce = lookup_valid | stage_valid[1] | install_first_write | install_second_write;
  assign sci_we = install_first_write | install_second_write;
  assign sci_wdata = install_second_write ? attr_wdata : cmd_sci;

  always_comb begin
    if (lookup_valid) begin
      sci_addr = {lookup_sa, 1'b0};
    end else if (stage_valid[1]) begin
      sci_addr = {stage1_sa, 1'b1};
    end else begin
      sci_addr = {cmd_sa, install_second_write};
    end
  end

  assign pn_read_enable = lookup_valid | stage_valid[1] | read_grant;

  always_comb begin
    if (lookup_valid) begin
      pn_read_addr = {lookup_sa, 1'b0};
    end else if (stage_valid[1]) begin
      pn_read_addr = {stage1_sa, 1'b1};
    end else begin
      pn_read_addr = {cmd_sa, 1'b0};
    end
  end

  assign pn_write_enable = write_number | write_parity | install_first_write | install_second_write;

  always_comb begin
    if (write_number) begin
      pn_write_addr = {writeback_sa, 1'b0};
      pn_write_data = pn_next;
    end else if (write_parity) begin
      pn_write_addr = {writeback_sa, 1'b1};
      pn_write_data = pn_next_parity_word;
    end else if (install_second_write) begin
      pn_write_addr = {cmd_sa, 1'b1};
      pn_write_data = pn_parity_wdata;
    end else begin
      pn_write_addr = {cmd_sa, 1'b0};
      pn_write_data = cmd_pn;
    end
  end

  ram_keys u_ram_keys (
    .clk   (clk),
    .ce    (keys_ce),
    .we    (keys_we),
    .addr  (keys_addr),
    .wdata (cmd_key),
    .rdata (keys_rdata)
  );

  ram_hash u_ram_hash (
    .clk   (clk),
    .ce    (keys_ce),
    .we    (keys_we),
    .addr  (keys_addr),
    .wdata (hash_wdata),
    .rdata (hash_rdata)
  );

  ram_sci u_ram_sci (
    .clk   (clk),
    .ce    (sci_ce),
    .we    (sci_we),
    .addr  (sci_addr),
    .wdata (sci_wdata),
    .rdata (sci_rdata)
  );

  ram_pn u_ram_pn (
    .clk          (clk),
    .read_enable  (pn_read_enable),
    .read_addr    (pn_read_addr),
    .read_data    (pn_rdata),
    .write_enable (pn_write_enable),
    .write_addr   (pn_write_addr),
    .write_data   (pn_write_data)
  );

  // lookup pipeline control
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_valid <= '0;
      write_number <= 1'b0;
      write_parity <= 1'b0;
      resp_kill <= 1'b0;
      threshold_event <= 1'b0;
      parity_event <= 1'b0;
      threshold_sa <= 6'd0;
      parity_sa <= 6'd0;
    end else begin
      stage_valid <= {stage_valid[LOOKUP_LATENCY:1], lookup_valid};
      write_number <= stage_valid[3] & ~kill;
      write_parity <= write_number;
      resp_kill <= stage_valid[3] & kill;
      threshold_event <= stage_valid[3] & ~kill & threshold_match;
      parity_event <= stage_valid[3] & stage3_installed & parity_error;
      if (stage_valid[3] & ~kill & threshold_match) begin
        threshold_sa <= stage3_sa;
      end
      if (stage_valid[3] & stage3_installed & parity_error) begin
        parity_sa <= stage3_sa;
      end
    end
  end

  assign resp_valid = stage_valid[LOOKUP_LATENCY];

  // first read words, clocked only when a lookup reads them
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage_valid[1] | core_rst),
    .test_enable (scan_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    key_word <= keys_rdata;
    hash_word <= hash_rdata;
    sci_word <= sci_rdata;
    pn_word <= pn_rdata;
  end

  // lookup pipeline data
  always_ff @(posedge clk) begin
    stage1_sa <= lookup_sa;
    stage1_installed <= installed[lookup_sa];
    stage2_sa <= stage1_sa;
    stage2_installed <= stage1_installed;
    stage3_sa <= stage2_sa;
    stage3_installed <= stage2_installed;
    if (stage_valid[2]) begin
      attr_word <= sci_rdata;
      pn_parity_word <= pn_rdata;
      key_hash_error <= (|(key_lane ^ hash_word[231:224])) | (|(hash_lane[6:0] ^ hash_word[238:232])) | hash_lane[7];
      sci_lane_parity <= {^sci_word[63:32], ^sci_word[31:0]};
      pn_lane_parity <= {^pn_word[63:32], ^pn_word[31:0]};
      pn_at_max <= &pn_word;
      // at the threshold, then again past it on every PN whose low 16 bits are 0
      threshold_match <= (|threshold) & ((pn_word == threshold) | ((pn_word > threshold) & ~(|pn_word[15:0])));
      pn_next <= pn_word + 64'd1;
    end
    if (stage_valid[3]) begin
      writeback_sa <= stage3_sa;
      pn_next_parity_word <= {61'b0, ^pn_next, ^pn_next[63:32], ^pn_next[31:0]};
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      key_lane[k] = ^key_word[32*k +: 32];
      hash_lane[k] = ^hash_word[32*k +: 32];
    end
  end

  // stage 3 checks
  assign sci_error = |(sci_lane_parity ^ attr_word[35:34]);
  assign attr_error = (^attr_word[31:0] ^ attr_word[36]) | (^attr_word[63:32]);
  assign pn_error = |(pn_lane_parity ^ pn_parity_word[1:0]);
  assign pn_parity_error = (^pn_parity_word[31:0]) | (^pn_parity_word[63:32]);
  assign parity_error = key_hash_error | sci_error | attr_error | pn_error | pn_parity_error;
  assign kill = ~stage3_installed | parity_error | pn_at_max;

  assign resp_key = key_word;
  assign resp_hash = hash_word[127:0];
  assign resp_salt = hash_word[223:128];
  assign resp_sci = sci_word;
  assign resp_ssci = attr_word[31:0];
  assign resp_an = attr_word[33:32];
  assign resp_pn = pn_word;

  // word layout, even parity per 32-bit lane
  //
  //   memory      word   bits        content
  //   keys        i      255:0       key, byte b at 8b+7:8b
  //   hash        i      127:0       H, byte b at 8b+7:8b
  //                      223:128     salt, byte b at 128+8b+7:128+8b
  //                      231:224     key parity, lane k at 224+k
  //                      238:232     parity of hash lanes 0 to 6, lane k at 232+k
  //                      239         parity of bits 238:224 (lane 7)
  //                      255:240     zero
  //   sci         2i     63:0        SCI, byte b at 8b+7:8b
  //               2i+1   31:0        SSCI, byte b at 8b+7:8b
  //                      33:32       AN
  //                      35:34       SCI parity, lane k at 34+k
  //                      36          parity of lane 0 (SSCI)
  //                      37          parity of bits 36:32 (lane 1)
  //                      63:38       zero
  //   pn          2i     63:0        next PN
  //               2i+1   1:0         PN parity, lane k at bit k
  //                      2           parity of bits 1:0 (lane 0)
  //                      63:3        zero (lane 1 checks as all zero)

  // install parity, injected bits inverted before the companion's own parity
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      install_key_lane[k] = ^cmd_key[32*k +: 32];
    end
    for (int k = 0; k < 4; k++) begin
      install_hash_lane[k] = ^cmd_hash[32*k +: 32];
    end
    for (int k = 0; k < 3; k++) begin
      install_hash_lane[k+4] = ^cmd_salt[32*k +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == PREPARE) begin
      install_key_parity <= install_key_lane ^ {7'b0, cmd_inject[0]};
      install_hash_parity <= install_hash_lane ^ {6'b0, cmd_inject[1]};
      install_hash_top_parity <= (^install_key_lane) ^ (^install_hash_lane) ^ cmd_inject[0] ^ cmd_inject[1];
      install_sci_parity <= {^cmd_sci[63:32], ^cmd_sci[31:0] ^ cmd_inject[2]};
      install_attr_parity <= {(^cmd_an) ^ (^cmd_sci) ^ cmd_inject[2] ^ (^cmd_ssci) ^ cmd_inject[3], ^cmd_ssci ^ cmd_inject[3]};
      install_pn_parity <= {(^cmd_pn) ^ cmd_inject[4] ^ cmd_inject[5], ^cmd_pn[63:32], ^cmd_pn[31:0] ^ cmd_inject[4]};
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (core_rst) begin
      command_state <= IDLE;
      settle_count <= 3'd0;
      installed <= 64'd0;
      threshold <= 64'd0;
      sa_cmd_done <= 1'b0;
    end else begin
      sa_cmd_done <= 1'b0;

      // a fabric reset drops cmd_valid: abandon the command
      if (!cmd_valid && command_state != IDLE && command_state != DONE) begin
        command_state <= IDLE;
      end else begin
        case (command_state)
          IDLE: begin
            if (cmd_valid && cmd_op == OP_INSTALL) begin
              command_state <= PREPARE;
            end else if (cmd_valid && cmd_op == OP_READ_PN) begin
              command_state <= READ_ISSUE;
            end else if (cmd_valid && cmd_op == OP_THRESHOLD && !in_flight) begin
              threshold <= cmd_threshold;
              sa_cmd_done <= 1'b1;
              command_state <= DONE;
            end
          end
          PREPARE: begin
            installed[cmd_sa] <= 1'b0;
            command_state <= WRITE_FIRST;
          end
          WRITE_FIRST: begin
            if (install_first_write) begin
              command_state <= WRITE_SECOND;
            end
          end
          WRITE_SECOND: begin
            if (install_second_write) begin
              settle_count <= 3'd0;
              command_state <= SETTLE;
            end
          end
          SETTLE: begin
            settle_count <= settle_count + 3'd1;
            if (settle_count == 3'(SETTLE_CYCLES - 1)) begin
              installed[cmd_sa] <= 1'b1;
              sa_cmd_done <= 1'b1;
              command_state <= DONE;
            end
          end
          READ_ISSUE: begin
            if (read_grant) begin
              command_state <= READ_CAPTURE;
            end
          end
          READ_CAPTURE: begin
            sa_cmd_done <= 1'b1;
            command_state <= DONE;
          end
          default: begin
            command_state <= IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == READ_CAPTURE) begin
      pn_read <= installed[cmd_sa] ? pn_rdata : 64'd0;
    end
  end

  // the pipeline holds one frame at a time
  always_ff @(posedge clk) begin
    if (!core_rst && lookup_valid) begin
      assert (!in_flight);
    end
  end

endmodule
