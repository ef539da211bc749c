// Zero-DM sums. The crossing register adds X and Y of each lane, the tree adds
// the four lanes, and the accumulator keeps the spectrum total and the count of
// clipped channels. At beat 255 the mean is rounded from the total and held,
// with mean_valid high for one cycle, until the next spectrum ends.
module zero_dm (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               lane_valid,
  input  logic [7:0]         lane_beat,
  input  logic [3:0][11:0]   lane_x,
  input  logic [3:0][11:0]   lane_y,
  input  logic [3:0]         lane_x_flag,
  input  logic [3:0]         lane_y_flag,

  output logic               sum_valid,
  output logic [7:0]         sum_beat,
  output logic [3:0][12:0]   sum_value,
  output logic [3:0]         sum_flag,

  output logic               mean_valid,
  output logic signed [13:0] mean,
  output logic [10:0]        clip_count
);

  // Crossing register with X+Y
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= lane_beat;
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      sum_value[slot] <= {lane_x[slot][11], lane_x[slot]} + {lane_y[slot][11], lane_y[slot]};
      sum_flag[slot] <= lane_x_flag[slot] | lane_y_flag[slot];
    end
  end

  // Four-lane tree
  logic               tree_valid;
  logic               tree_first;
  logic               tree_last;
  logic signed [14:0] tree_sum;
  logic [2:0]         tree_count;
  logic signed [14:0] slot_sum [4];

  for (genvar slot = 0; slot < 4; slot++) begin : g_extend
    assign slot_sum[slot] = 15'(signed'(sum_value[slot]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_first <= (sum_beat == 8'd0);
    tree_last <= (sum_beat == 8'd255);
    tree_sum <= (slot_sum[0] + slot_sum[1]) + (slot_sum[2] + slot_sum[3]);
    tree_count <= ({2'b0, sum_flag[0]} + {2'b0, sum_flag[1]}) + ({2'b0, sum_flag[2]} + {2'b0, sum_flag[3]});
  end

  // Spectrum accumulator
  logic signed [22:0] total;
  logic [10:0]        count;
  logic               total_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_done <= 1'b0;
    end else begin
      total_done <= tree_valid && tree_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      if (tree_first) begin
        total <= 23'(tree_sum);
        count <= {8'd0, tree_count};
      end else begin
        total <= total + 23'(tree_sum);
        count <= count + {8'd0, tree_count};
      end
    end
  end

  // Mean of the spectrum
  logic signed [22:0] rounded;

  assign rounded = total + 23'sd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid <= 1'b0;
      mean <= '0;
      clip_count <= '0;
    end else begin
      mean_valid <= total_done;
      if (total_done) begin
        mean <= {rounded[22], rounded[22:10]};
        clip_count <= count;
      end
    end
  end

endmodule
