// Cumulative bin counts of one histogram, held in a rotating register array

module search_cum_array #(
  parameter int SEARCH_BINS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              rotate_one,
  input  logic              rotate_group,
  input  logic              insert,
  input  logic              insert_first,
  input  logic [15:0]       insert_count,
  output logic [20:0]       insert_sum,
  output logic [31:0][20:0] cum
);

  logic array_clk;

  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (rotate_one | rotate_group),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  // Running sum, restarted at bin 0
  assign insert_sum = (insert_first ? 21'd0 : cum[31]) + 21'(insert_count);

  // Rotate towards position 0; a new sum enters at position 31. The two
  // rotations are never asked for together, so an AND-OR selects between them.
  always_ff @(posedge array_clk) begin
    for (int k = 0; k < 31; k++) begin
      cum[k] <= (cum[k + 1] & {21{rotate_one}}) | (cum[(k + SEARCH_BINS) % 32] & {21{rotate_group}});
    end
    if (rotate_group) begin
      cum[31] <= cum[SEARCH_BINS - 1];
    end else if (insert) begin
      cum[31] <= insert_sum;
    end else begin
      cum[31] <= cum[0];
    end
  end

endmodule
