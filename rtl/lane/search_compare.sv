// Median and distance search over the rotating cumulative array, SEARCH_BINS a step
//
// Lane m of step s tests candidate s*SEARCH_BINS + m. In a median lap the array
// front is bin 0 at step 0 and a lane tests 2*cum[b] >= N. In a distance lap
// the front is the median bin mb, the lane's upper sum cum[mb+d] is at position
// m and its lower sum cum[mb-d-1] at position 31-m-2*s*SEARCH_BINS (mod 32),
// and a lane tests 2*(upper - lower) >= N.

module search_compare #(
  parameter int SEARCH_BINS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              setup_median,
  input  logic              setup_distance,
  input  logic [4:0]        centre,
  input  logic              step,
  input  logic [31:0][20:0] cum,
  input  logic [20:0]       total,
  output logic              pending,
  output logic              found,
  output logic [4:0]        result
);

  localparam int LANE_BITS = (SEARCH_BINS == 4) ? 2 : (SEARCH_BINS == 8) ? 3 : 4;
  localparam int STEP_BITS = 5 - LANE_BITS;
  localparam int PLACES = 16 / SEARCH_BINS;

  logic                        median_mode;
  logic [4:0]                  centre_bin;
  logic [PLACES-1:0]           place;
  logic [STEP_BITS-1:0]        step_index;
  logic [SEARCH_BINS-1:0]      hit;
  logic [SEARCH_BINS-1:0]      hit_reg;
  logic                        step_a;
  logic                        step_b;
  logic [STEP_BITS-1:0]        step_index_a;
  logic [STEP_BITS-1:0]        step_index_b;
  logic [LANE_BITS-1:0]        first_lane;

  // Mode and step position. The one-hot place picks the lower sums and is
  // all zero in a median lap, which makes them zero.
  always_ff @(posedge clk) begin
    if (setup_median || setup_distance) begin
      median_mode <= setup_median;
      centre_bin <= centre;
      place <= PLACES'(setup_distance);
      step_index <= '0;
    end else if (step) begin
      place <= (place << 1) | PLACES'(place[PLACES-1]);
      step_index <= step_index + 1'b1;
    end
  end

  // Comparison lanes
  for (genvar m = 0; m < SEARCH_BINS; m++) begin : g_lane
    logic [20:0] lower;
    logic [22:0] operand_a;
    logic [22:0] operand_b;
    logic [22:0] operand_c;
    logic [22:0] sum_bits;
    logic [22:0] carry_bits;
    logic [31:0] generate_bits [4];
    logic [31:0] propagate_bits [4];
    logic [2:0]  block_generate;
    logic [2:0]  block_propagate;
    logic        top_sign;
    logic        forced;
    logic        carry_top;

    always_comb begin
      lower = '0;
      for (int q = 0; q < PLACES; q++) begin
        lower = lower | (cum[31 - m - 2 * SEARCH_BINS * q] & {21{place[q]}});
      end
    end

    // The distance never exceeds min(mb, 31-mb), since the window then holds a
    // whole side and the median bin. Up to that bound the upper sum stays in the
    // histogram, and the lower one leaves it only at d = mb, where the test
    // always passes, so that lane is forced to hit rather than masking sums.
    // Lanes past the bound see wrapped sums, but a true hit comes first.
    //
    // margin = 2*upper - 2*lower - N, in carry-save form up to one adder
    assign operand_a = {1'b0, cum[m], 1'b0};
    assign operand_b = ~{1'b0, lower, 1'b0};
    assign operand_c = ~{2'b00, total};
    assign sum_bits = operand_a ^ operand_b ^ operand_c;
    assign carry_bits = (operand_a & operand_b) | (operand_a & operand_c) | (operand_b & operand_c);

    // Sign of sum_bits + 2*carry_bits + 2 by a carry tree, cut into two
    // cycles after the blocks of eight. Bit 0 always carries, so the tree
    // covers bits 1 to 21, padded with blocks that pass the carry.
    always_comb begin
      generate_bits[0] = '0;
      propagate_bits[0] = '1;
      for (int k = 1; k < 22; k++) begin
        generate_bits[0][k - 1] = sum_bits[k] & carry_bits[k - 1];
        propagate_bits[0][k - 1] = sum_bits[k] | carry_bits[k - 1];
      end
      for (int level = 1; level < 4; level++) begin
        generate_bits[level] = '0;
        propagate_bits[level] = '1;
        for (int k = 0; k < 16; k++) begin
          generate_bits[level][k] = generate_bits[level - 1][2 * k + 1] | (propagate_bits[level - 1][2 * k + 1] & generate_bits[level - 1][2 * k]);
          propagate_bits[level][k] = propagate_bits[level - 1][2 * k + 1] & propagate_bits[level - 1][2 * k];
        end
      end
    end

    always_ff @(posedge clk) begin
      block_generate <= generate_bits[3][2:0];
      block_propagate <= propagate_bits[3][2:0];
      top_sign <= sum_bits[22] ^ carry_bits[21];
      forced <= !median_mode && ({step_index, LANE_BITS'(m)} == centre_bin);
    end

    assign carry_top = block_generate[2]
                     | (block_propagate[2] & block_generate[1])
                     | (block_propagate[2] & block_propagate[1] & block_generate[0])
                     | (block_propagate[2] & block_propagate[1] & block_propagate[0]);
    assign hit[m] = !(top_sign ^ carry_top) || forced;
  end

  always_ff @(posedge clk) begin
    hit_reg <= hit;
    step_index_a <= step_index;
    step_index_b <= step_index_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_a <= 1'b0;
      step_b <= 1'b0;
    end else begin
      step_a <= step;
      step_b <= step_a;
    end
  end

  assign pending = step_a;

  // First hit in lane order
  always_comb begin
    first_lane = '0;
    for (int m = SEARCH_BINS - 1; m >= 0; m--) begin
      if (hit_reg[m]) begin
        first_lane = LANE_BITS'(m);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found <= 1'b0;
      result <= '0;
    end else if (setup_median || setup_distance) begin
      found <= 1'b0;
    end else if (step_b && (|hit_reg) && !found) begin
      found <= 1'b1;
      result <= {step_index_b, first_lane};
    end
  end

endmodule
