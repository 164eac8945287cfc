module crossing_skew #(
  parameter int WIDTH = 1,
  parameter int WORD = 0
) (
  input  logic [WIDTH-1:0] launched,
  output logic [WIDTH-1:0] arrived
);

  localparam int MAX_DELAY_PS = 889;

  // Every bit gets its own fixed delay within the 889 ps that the crossing's
  // maximum delay allows. The step is prime to 890, so the bits of one word
  // (up to 890 of them) all differ.
  function automatic int delay_ps(input int index);
    return (WORD * 331 + (index + 1) * 397) % (MAX_DELAY_PS + 1);
  endfunction

  int bit_at_delay [MAX_DELAY_PS+1];

  initial begin
    foreach (bit_at_delay[d]) begin
      bit_at_delay[d] = -1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      bit_at_delay[delay_ps(i)] = i;
    end
  end

  // One walk over the delays follows each change. The slave changes a word
  // at most once an hclk cycle, so a walk ends before the next change.
  logic [WIDTH-1:0] value;
  int               elapsed;

  always begin
    @(launched);
    value = launched;
    elapsed = 0;
    for (int d = 0; d <= MAX_DELAY_PS; d++) begin
      if (bit_at_delay[d] >= 0) begin
        if (d > elapsed) begin
          #(d - elapsed);
          elapsed = d;
        end
        arrived[bit_at_delay[d]] = value[bit_at_delay[d]];
      end
    end
    if (launched !== value) begin
      $display("ERROR %0t: %m changed twice within %0d ps", $time, MAX_DELAY_PS);
    end
  end

endmodule
