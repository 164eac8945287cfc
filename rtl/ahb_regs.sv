module ahb_regs #(
  parameter int AES_UNITS = 3,
  parameter int LATENCY = 0
) (
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  output logic         command_start,
  output logic [2:0]   command_op,
  output logic [5:0]   command_sa,
  output logic [255:0] staged_key,
  output logic [127:0] staged_hash,
  output logic [95:0]  staged_salt,
  output logic [63:0]  staged_sci,
  output logic [31:0]  staged_ssci,
  output logic [1:0]   staged_an,
  output logic [63:0]  staged_pn,
  output logic [63:0]  staged_threshold,
  output logic [5:0]   command_inject,
  output logic [1:0]   command_inject_buffer,
  output logic [10:0]  command_inject_beat,
  input  logic         command_busy,
  input  logic         command_lost,
  input  logic         core_in_reset,
  input  logic [63:0]  pn_read_result,
  input  logic         event_threshold,
  input  logic [5:0]   event_threshold_sa,
  input  logic         event_parity,
  input  logic [5:0]   event_parity_sa,
  input  logic         event_buffer_parity
);

  localparam logic [31:0] ID_VALUE = 32'h4D534543;
  localparam int SA_COUNT = 64;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_EVENTS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_COMMAND = 10'h005;
  localparam logic [9:0] ADDR_THRESHOLD_SA = 10'h006;
  localparam logic [9:0] ADDR_ERROR_SA = 10'h007;
  localparam logic [9:0] ADDR_THRESHOLD_LO = 10'h008;
  localparam logic [9:0] ADDR_THRESHOLD_HI = 10'h009;
  localparam logic [9:0] ADDR_INJECT = 10'h00A;
  localparam logic [9:0] ADDR_PN_READ_LO = 10'h00C;
  localparam logic [9:0] ADDR_PN_READ_HI = 10'h00D;
  localparam logic [9:0] ADDR_KEY = 10'h010;
  localparam logic [9:0] ADDR_HASH = 10'h018;
  localparam logic [9:0] ADDR_SALT = 10'h01C;
  localparam logic [9:0] ADDR_SCI_LO = 10'h020;
  localparam logic [9:0] ADDR_SCI_HI = 10'h021;
  localparam logic [9:0] ADDR_SSCI = 10'h022;
  localparam logic [9:0] ADDR_ATTR = 10'h023;
  localparam logic [9:0] ADDR_PN_LO = 10'h024;
  localparam logic [9:0] ADDR_PN_HI = 10'h025;

  localparam logic [31:0] INJECT_MASK = 32'h07FF_033F;

  localparam logic [2:0] OP_INSTALL = 3'd1;
  localparam logic [2:0] OP_ARM_BUFFER = 3'd3;

  logic [9:0]  address_word;
  logic        access;
  logic        size_error;
  logic        staging_address;
  logic        busy_now;
  logic        transfer_error;
  logic        command_wait;
  logic        command_refused;
  logic        command_accept;

  logic        write_pending;
  logic [9:0]  write_word;
  logic        write_events;
  logic        write_irq_enable;
  logic        write_threshold_lo;
  logic        write_threshold_hi;
  logic        write_inject;
  logic        write_sci_lo;
  logic        write_sci_hi;
  logic        write_ssci;
  logic        write_attr;
  logic        write_pn_lo;
  logic        write_pn_hi;

  logic [3:0]  events;
  logic [3:0]  irq_enable;
  logic [5:0]  threshold_sa;
  logic [5:0]  error_sa;
  logic [31:0] inject;

  logic [3:0]  events_next;
  logic [3:0]  irq_enable_next;
  logic [5:0]  threshold_sa_next;
  logic [5:0]  error_sa_next;
  logic [63:0] threshold_next;
  logic [31:0] inject_next;
  logic [63:0] sci_next;
  logic [31:0] ssci_next;
  logic [1:0]  an_next;
  logic [63:0] pn_next;
  logic [31:0] read_value;

  // The staging words and the command words have no reset: a fabric reset
  // must not change a word that the core may be capturing. Each staging word
  // has a written flag, which the reset clears; a word whose flag is clear
  // reads 0, and the accept of a command clears it before the request
  // toggles, so that the command sees the 0 that software reads.
  logic [1:0]  threshold_written;
  logic [1:0]  sci_written;
  logic        ssci_written;
  logic        an_written;
  logic [1:0]  pn_written;
  logic [7:0]  key_written;
  logic [3:0]  hash_written;
  logic [2:0]  salt_written;
  logic [1:0]  threshold_written_next;
  logic [1:0]  sci_written_next;
  logic        ssci_written_next;
  logic        an_written_next;
  logic [1:0]  pn_written_next;
  logic [63:0] threshold_shown;
  logic [63:0] sci_shown;
  logic [31:0] ssci_shown;
  logic [1:0]  an_shown;
  logic [63:0] pn_shown;

  // address phase
  assign address_word = ahb_haddr[11:2];
  assign access = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign size_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);
  assign busy_now = command_busy | command_start;

  always_comb begin
    staging_address = 1'b0;
    if (address_word >= ADDR_THRESHOLD_LO && address_word <= ADDR_INJECT) begin
      staging_address = 1'b1;
    end
    if (address_word >= ADDR_KEY && address_word <= ADDR_SALT + 10'd2) begin
      staging_address = 1'b1;
    end
    if (address_word >= ADDR_SCI_LO && address_word <= ADDR_PN_HI) begin
      staging_address = 1'b1;
    end
  end

  assign transfer_error = size_error | (ahb_hwrite & staging_address & busy_now);

  // COMMAND writes take one wait state, because the op is checked from
  // the write data and the response comes from flip-flops
  assign command_refused = command_busy | core_in_reset | (ahb_hwdata[2:0] == 3'd0) | (ahb_hwdata[2:0] > 3'd4);
  assign command_accept = command_wait & ~command_refused;

  // write decode
  assign write_events = write_pending & (write_word == ADDR_EVENTS);
  assign write_irq_enable = write_pending & (write_word == ADDR_IRQ_ENABLE);
  assign write_threshold_lo = write_pending & (write_word == ADDR_THRESHOLD_LO);
  assign write_threshold_hi = write_pending & (write_word == ADDR_THRESHOLD_HI);
  assign write_inject = write_pending & (write_word == ADDR_INJECT);
  assign write_sci_lo = write_pending & (write_word == ADDR_SCI_LO);
  assign write_sci_hi = write_pending & (write_word == ADDR_SCI_HI);
  assign write_ssci = write_pending & (write_word == ADDR_SSCI);
  assign write_attr = write_pending & (write_word == ADDR_ATTR);
  assign write_pn_lo = write_pending & (write_word == ADDR_PN_LO);
  assign write_pn_hi = write_pending & (write_word == ADDR_PN_HI);

  // values after this edge, so that a read right behind a write sees it
  always_comb begin
    events_next = events;
    if (write_events) begin
      events_next = events & ~ahb_hwdata[3:0];
    end
    events_next = events_next | {command_lost, event_buffer_parity, event_parity, event_threshold};

    irq_enable_next = write_irq_enable ? ahb_hwdata[3:0] : irq_enable;
    threshold_sa_next = event_threshold ? event_threshold_sa : threshold_sa;
    error_sa_next = event_parity ? event_parity_sa : error_sa;
    threshold_next[31:0] = write_threshold_lo ? ahb_hwdata : staged_threshold[31:0];
    threshold_next[63:32] = write_threshold_hi ? ahb_hwdata : staged_threshold[63:32];
    sci_next[31:0] = write_sci_lo ? ahb_hwdata : staged_sci[31:0];
    sci_next[63:32] = write_sci_hi ? ahb_hwdata : staged_sci[63:32];
    ssci_next = write_ssci ? ahb_hwdata : staged_ssci;
    an_next = write_attr ? ahb_hwdata[1:0] : staged_an;
    pn_next[31:0] = write_pn_lo ? ahb_hwdata : staged_pn[31:0];
    pn_next[63:32] = write_pn_hi ? ahb_hwdata : staged_pn[63:32];

    threshold_written_next = threshold_written | {write_threshold_hi, write_threshold_lo};
    sci_written_next = sci_written | {write_sci_hi, write_sci_lo};
    ssci_written_next = ssci_written | write_ssci;
    an_written_next = an_written | write_attr;
    pn_written_next = pn_written | {write_pn_hi, write_pn_lo};
    threshold_shown = threshold_next & {{32{threshold_written_next[1]}}, {32{threshold_written_next[0]}}};
    sci_shown = sci_next & {{32{sci_written_next[1]}}, {32{sci_written_next[0]}}};
    ssci_shown = ssci_next & {32{ssci_written_next}};
    an_shown = an_next & {2{an_written_next}};
    pn_shown = pn_next & {{32{pn_written_next[1]}}, {32{pn_written_next[0]}}};

    inject_next = inject;
    if (write_inject) begin
      inject_next = ahb_hwdata & INJECT_MASK;
    end
    if (command_accept && ahb_hwdata[2:0] == OP_INSTALL) begin
      inject_next[5:0] = 6'd0;
    end
    if (command_accept && ahb_hwdata[2:0] == OP_ARM_BUFFER) begin
      inject_next[9:8] = 2'd0;
    end
  end

  always_comb begin
    case (address_word)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONFIG: read_value = {9'd0, 7'(SA_COUNT), 8'(LATENCY), 4'd0, 4'(AES_UNITS)};
      ADDR_STATUS: read_value = {30'd0, core_in_reset, busy_now};
      ADDR_EVENTS: read_value = {28'd0, events_next};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable_next};
      ADDR_THRESHOLD_SA: read_value = {26'd0, threshold_sa_next};
      ADDR_ERROR_SA: read_value = {26'd0, error_sa_next};
      ADDR_THRESHOLD_LO: read_value = threshold_shown[31:0];
      ADDR_THRESHOLD_HI: read_value = threshold_shown[63:32];
      ADDR_INJECT: read_value = inject_next;
      ADDR_PN_READ_LO: read_value = pn_read_result[31:0];
      ADDR_PN_READ_HI: read_value = pn_read_result[63:32];
      ADDR_SCI_LO: read_value = sci_shown[31:0];
      ADDR_SCI_HI: read_value = sci_shown[63:32];
      ADDR_SSCI: read_value = ssci_shown;
      ADDR_ATTR: read_value = {30'd0, an_shown};
      ADDR_PN_LO: read_value = pn_shown[31:0];
      ADDR_PN_HI: read_value = pn_shown[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // response
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      command_wait <= 1'b0;
      command_start <= 1'b0;
      write_pending <= 1'b0;
      write_word <= 10'd0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      command_wait <= 1'b0;
      command_start <= 1'b0;
      write_pending <= 1'b0;
      if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hresp <= 1'b1;
      end else if (command_wait) begin
        ahb_hreadyout <= ~command_refused;
        ahb_hresp <= command_refused;
        command_start <= ~command_refused;
      end else if (access) begin
        write_word <= address_word;
        ahb_hrdata <= 32'd0;
        if (transfer_error) begin
          ahb_hreadyout <= 1'b0;
          ahb_hresp <= 1'b1;
        end else if (ahb_hwrite && address_word == ADDR_COMMAND) begin
          ahb_hreadyout <= 1'b0;
          command_wait <= 1'b1;
        end else if (ahb_hwrite) begin
          write_pending <= 1'b1;
        end else begin
          ahb_hrdata <= read_value;
        end
      end
    end
  end

  // registers
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      events <= 4'd0;
      irq_enable <= 4'd0;
      threshold_sa <= 6'd0;
      error_sa <= 6'd0;
      inject <= 32'd0;
      ahb_irq <= 1'b0;
      threshold_written <= 2'd0;
      sci_written <= 2'd0;
      ssci_written <= 1'b0;
      an_written <= 1'b0;
      pn_written <= 2'd0;
      key_written <= 8'd0;
      hash_written <= 4'd0;
      salt_written <= 3'd0;
    end else begin
      events <= events_next;
      irq_enable <= irq_enable_next;
      threshold_sa <= threshold_sa_next;
      error_sa <= error_sa_next;
      inject <= inject_next;
      ahb_irq <= |(events_next & irq_enable_next);
      if (command_accept) begin
        threshold_written <= 2'b11;
        sci_written <= 2'b11;
        ssci_written <= 1'b1;
        an_written <= 1'b1;
        pn_written <= 2'b11;
        key_written <= 8'hFF;
        hash_written <= 4'hF;
        salt_written <= 3'h7;
      end else begin
        threshold_written <= threshold_written_next;
        sci_written <= sci_written_next;
        ssci_written <= ssci_written_next;
        an_written <= an_written_next;
        pn_written <= pn_written_next;
        for (int i = 0; i < 8; i++) begin
          if (write_pending && write_word == ADDR_KEY + 10'(i)) begin
            key_written[i] <= 1'b1;
          end
        end
        for (int i = 0; i < 4; i++) begin
          if (write_pending && write_word == ADDR_HASH + 10'(i)) begin
            hash_written[i] <= 1'b1;
          end
        end
        for (int i = 0; i < 3; i++) begin
          if (write_pending && write_word == ADDR_SALT + 10'(i)) begin
            salt_written[i] <= 1'b1;
          end
        end
      end
    end
  end

  // staging and command words, without reset; AHB writes to them get ERROR
  // while a command is busy, so from the accept to the acknowledge only a
  // command accept changes them
  always_ff @(posedge hclk) begin
    if (command_accept) begin
      staged_threshold <= threshold_shown;
      staged_sci <= sci_shown;
      staged_ssci <= ssci_shown;
      staged_an <= an_shown;
      staged_pn <= pn_shown;
      for (int i = 0; i < 8; i++) begin
        staged_key[32*i +: 32] <= staged_key[32*i +: 32] & {32{key_written[i]}};
      end
      for (int i = 0; i < 4; i++) begin
        staged_hash[32*i +: 32] <= staged_hash[32*i +: 32] & {32{hash_written[i]}};
      end
      for (int i = 0; i < 3; i++) begin
        staged_salt[32*i +: 32] <= staged_salt[32*i +: 32] & {32{salt_written[i]}};
      end
    end else begin
      staged_threshold <= threshold_next;
      staged_sci <= sci_next;
      staged_ssci <= ssci_next;
      staged_an <= an_next;
      staged_pn <= pn_next;
      for (int i = 0; i < 8; i++) begin
        if (write_pending && write_word == ADDR_KEY + 10'(i)) begin
          staged_key[32*i +: 32] <= ahb_hwdata;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (write_pending && write_word == ADDR_HASH + 10'(i)) begin
          staged_hash[32*i +: 32] <= ahb_hwdata;
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (write_pending && write_word == ADDR_SALT + 10'(i)) begin
          staged_salt[32*i +: 32] <= ahb_hwdata;
        end
      end
    end
    if (command_accept) begin
      command_op <= ahb_hwdata[2:0];
      command_sa <= ahb_hwdata[13:8];
    end
    if (command_accept && ahb_hwdata[2:0] == OP_INSTALL) begin
      command_inject <= inject[5:0];
    end
    if (command_accept && ahb_hwdata[2:0] == OP_ARM_BUFFER) begin
      command_inject_buffer <= inject[9:8];
      command_inject_beat <= inject[26:16];
    end
  end

endmodule
