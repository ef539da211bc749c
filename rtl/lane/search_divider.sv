// Scale R = floor(32768 / (2d+1)) by restoring division, one quotient bit a cycle

module search_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [4:0]  distance,
  output logic        active,
  output logic        done,
  output logic [15:0] quotient
);

  logic [5:0] divisor;
  logic [5:0] remainder;
  logic [3:0] bit_index;
  logic [6:0] trial;
  logic       fits;

  // The dividend is 2^15, so only its first bit is set
  assign trial = {remainder, bit_index == 4'd15};
  assign fits = trial >= 7'(divisor);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= active && (bit_index == 4'd0);
      if (start) begin
        active <= 1'b1;
      end else if (bit_index == 4'd0) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= {distance, 1'b1};
      remainder <= 6'd0;
      bit_index <= 4'd15;
    end else if (active) begin
      remainder <= fits ? 6'(trial - 7'(divisor)) : trial[5:0];
      quotient <= {quotient[14:0], fits};
      bit_index <= bit_index - 1'b1;
    end
  end

endmodule
