// Two-flop synchronizer for a single level
module bit_sync #(
  parameter int RESET_VALUE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE[0];
      stable <= RESET_VALUE[0];
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
