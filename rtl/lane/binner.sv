// Histogram bin of one sample, as word index and one-hot field select

module binner (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [15:0] origin,
  input  logic [3:0]  width,
  output logic [1:0]  bin_word,
  output logic [7:0]  bin_select
);

  // Offset from the window origin
  logic signed [16:0] offset;
  logic [3:0]         offset_width;

  always_ff @(posedge clk) begin
    offset <= $signed({1'b0, sample}) - $signed({1'b0, origin});
    offset_width <= width;
  end

  // Shift and clamp to 0..31
  logic [15:0] scaled;
  logic [4:0]  bin;

  assign scaled = offset[15:0] >> offset_width;

  always_comb begin
    if (offset[16]) begin
      bin = 5'd0;
    end else if (|scaled[15:5]) begin
      bin = 5'd31;
    end else begin
      bin = scaled[4:0];
    end
  end

  always_ff @(posedge clk) begin
    bin_word <= bin[4:3];
    bin_select <= 8'd1 << bin[2:0];
  end

endmodule
