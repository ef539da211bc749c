// Beat valid and index, delayed to line up with the lane outputs
module beat_delay #(
  parameter int DEPTH = 7
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_beat,
  output logic       out_valid,
  output logic [7:0] out_beat
);

  logic [DEPTH-1:0] valid_line;
  logic [7:0]       beat_line [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_line[0] <= in_beat;
    for (int stage = 1; stage < DEPTH; stage++) begin
      beat_line[stage] <= beat_line[stage-1];
    end
  end

  assign out_valid = valid_line[DEPTH-1];
  assign out_beat = beat_line[DEPTH-1];

endmodule
