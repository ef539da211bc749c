// Output path. Each word read back from the spectrum buffer has the spectrum
// mean subtracted, is scaled by the output gain, rounded and saturated to
// 8 bits, and leaves through the output register at the east end with its
// clip flags, the burst flag and tlast. Every stage is clocked only when its
// input holds a word, so the port holds its last value between spectra.
module stream_out (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               read_valid,
  input  logic               read_last,
  input  logic [63:0]        read_data,

  input  logic               mean_valid,
  input  logic signed [13:0] mean,
  input  logic [7:0]         spectrum_gain,
  input  logic               burst,

  output logic               out_valid,
  output logic               out_last,
  output logic [31:0]        out_data,
  output logic [4:0]         out_user
);

  // Valid chain
  logic [5:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], read_valid};
    end
  end

  assign out_valid = stage_valid[5];

  // Stage clocks
  logic [5:0] stage_clk;
  logic [5:0] stage_enable;

  assign stage_enable = {stage_valid[4:0], read_valid};

  for (genvar stage = 0; stage < 6; stage++) begin : g_gate
    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Gain of the spectrum being read
  logic [7:0] gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gain <= '0;
    end else if (mean_valid) begin
      gain <= spectrum_gain;
    end
  end

  // Subtract the mean
  logic signed [15:0] centered [4];
  logic [3:0]         centered_flag;
  logic               centered_last;

  always_ff @(posedge stage_clk[0]) begin
    for (int slot = 0; slot < 4; slot++) begin
      centered[slot] <= 16'(signed'(read_data[16*slot +: 15])) - 16'(mean);
      centered_flag[slot] <= read_data[16*slot + 15];
    end
    centered_last <= read_last;
  end

  // Gain in three stages, one adder deep each: partial products of two gain
  // bits, pair sums, then the total with the rounding constant.
  logic signed [17:0] partial [4][4];
  logic [3:0]         partial_flag;
  logic               partial_burst;
  logic               partial_last;

  always_ff @(posedge stage_clk[1]) begin
    for (int slot = 0; slot < 4; slot++) begin
      for (int pair = 0; pair < 4; pair++) begin
        partial[slot][pair] <= (gain[2*pair+1] ? 18'(centered[slot]) <<< 1 : 18'sd0) + (gain[2*pair] ? 18'(centered[slot]) : 18'sd0);
      end
    end
    partial_flag <= centered_flag;
    partial_burst <= burst;
    partial_last <= centered_last;
  end

  logic signed [20:0] paired [4][2];
  logic [3:0]         paired_flag;
  logic               paired_burst;
  logic               paired_last;

  always_ff @(posedge stage_clk[2]) begin
    for (int slot = 0; slot < 4; slot++) begin
      paired[slot][0] <= 21'(partial[slot][0]) + (21'(partial[slot][1]) <<< 2);
      paired[slot][1] <= 21'(partial[slot][2]) + (21'(partial[slot][3]) <<< 2);
    end
    paired_flag <= partial_flag;
    paired_burst <= partial_burst;
    paired_last <= partial_last;
  end

  logic signed [24:0] scaled [4];
  logic [3:0]         scaled_flag;
  logic               scaled_burst;
  logic               scaled_last;

  always_ff @(posedge stage_clk[3]) begin
    for (int slot = 0; slot < 4; slot++) begin
      scaled[slot] <= 25'(paired[slot][0]) + (25'(paired[slot][1]) <<< 4) + 25'sd16;
    end
    scaled_flag <= paired_flag;
    scaled_burst <= paired_burst;
    scaled_last <= paired_last;
  end

  // Shift and saturate
  logic signed [19:0] shifted [4];
  logic [3:0][7:0]    limited;
  logic [3:0]         limited_flag;
  logic               limited_burst;
  logic               limited_last;

  for (genvar slot = 0; slot < 4; slot++) begin : g_shift
    assign shifted[slot] = scaled[slot][24:5];
  end

  always_ff @(posedge stage_clk[4]) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (shifted[slot] > 20'sd127) begin
        limited[slot] <= 8'd127;
      end else if (shifted[slot] < -20'sd128) begin
        limited[slot] <= 8'h80;
      end else begin
        limited[slot] <= shifted[slot][7:0];
      end
    end
    limited_flag <= scaled_flag;
    limited_burst <= scaled_burst;
    limited_last <= scaled_last;
  end

  // Output register
  always_ff @(posedge stage_clk[5]) begin
    if (!rst_n) begin
      out_data <= '0;
      out_user <= '0;
      out_last <= 1'b0;
    end else begin
      out_data <= limited;
      out_user <= {limited_burst, limited_flag};
      out_last <= limited_last;
    end
  end

endmodule
