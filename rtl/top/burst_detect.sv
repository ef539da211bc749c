// Burst flag of a spectrum from its mean and clipped-channel count
module burst_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mean_valid,
  input  logic signed [13:0] mean,
  input  logic [10:0]        clip_count,
  input  logic [12:0]        burst_mean,
  input  logic [10:0]        burst_count,
  output logic               burst
);

  logic [13:0] magnitude;

  assign magnitude = mean[13] ? 14'(-mean) : 14'(mean);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst <= 1'b0;
    end else if (mean_valid) begin
      burst <= (magnitude > {1'b0, burst_mean}) || (clip_count > burst_count);
    end
  end

endmodule
