// stand-in for rtl/sync_cell.sv with a delay on its input path, for the crossing bench only
module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;
  logic              arrived = 1'b0;
  string             instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  always @(d) begin
    arrived <= #(crossing_paths::input_delay(instance_name)) d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], arrived};
    end
  end

  assign q = stage[STAGES-1];

endmodule
