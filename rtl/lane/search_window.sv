// New window of one histogram from its median bin and distance, four cycles after start

module search_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [15:0]        origin,
  input  logic [3:0]         width,
  input  logic [4:0]         median_bin,
  input  logic [4:0]         distance,
  output logic               done,
  output logic               lost,
  output logic [15:0]        median,
  output logic [15:0]        new_origin,
  output logic [3:0]         new_width,
  output logic signed [17:0] position_centre
);

  logic [3:0]         valid;
  logic               window_clk;
  logic [15:0]        bin_offset;
  logic [15:0]        half_bin;
  logic [15:0]        centre_offset;
  logic [15:0]        origin_reg;
  logic [2:0]         distance_log;
  logic [4:0]         width_sum;
  logic [16:0]        window_top;
  logic [16:0]        new_span;
  logic signed [18:0] below;
  logic [17:0]        above;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], start};
    end
  end

  assign done = valid[3];

  // Every stage loads on each of the four edges. The inputs hold still for
  // that long, so the last edge leaves all stages correct.
  clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (start || (|valid[2:0])),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // floor(log2(2d+1)) is the position of the top bit of d, plus one
  always_comb begin
    distance_log = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (distance[k]) begin
        distance_log = 3'(k + 1);
      end
    end
  end

  // The half bin lies below the lowest set bit of the bin offset
  assign bin_offset = 16'(median_bin) << width;
  assign half_bin = (16'd1 << width) >> 1;
  assign width_sum = 5'(width) + 5'(distance_log);
  assign window_top = 17'h10000 - (17'd32 << width);

  // Stage 1: offset of the median bin centre, lost test, new width
  always_ff @(posedge window_clk) begin
    centre_offset <= bin_offset | half_bin;
    origin_reg <= origin;
    lost <= ((median_bin == 5'd0) && (origin != 16'd0)) || ((median_bin == 5'd31) && (17'(origin) != window_top));
    if (width_sum < 5'd2) begin
      new_width <= 4'd0;
    end else if (width_sum > 5'd13) begin
      new_width <= 4'd11;
    end else begin
      new_width <= 4'(width_sum - 5'd2);
    end
  end

  // Stage 2: median value
  always_ff @(posedge window_clk) begin
    median <= origin_reg + centre_offset;
  end

  // Stage 3: new origin, clamped into the 16-bit range
  assign new_span = 17'd32 << new_width;
  assign below = 19'(median) - (19'd16 << new_width);
  assign above = 18'(median) + (18'd16 << new_width);

  always_ff @(posedge window_clk) begin
    if (below < 0) begin
      new_origin <= 16'd0;
    end else if (above > 18'h10000) begin
      new_origin <= 16'(17'h10000 - new_span);
    end else begin
      new_origin <= 16'(below);
    end
  end

  // Stage 4: position of the median bin centre in the new window
  always_ff @(posedge window_clk) begin
    position_centre <= 18'(median) - 18'(new_origin);
  end

endmodule
