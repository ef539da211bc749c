// Rebinning of the halved counts into the new window
//
// The lap takes one old bin a cycle from the front of the cumulative array,
// starting at the median bin, so it runs bins mb..31 and then 0..mb-1. Within
// each of these two runs the new bin index never falls, so a run of equal
// indices is summed in one accumulator and written once. Only the first new bin
// of the first run can also receive bins from the second run, and a sum of the
// second run that lands there starts from the first one.

module search_rebin (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               lap_step,
  input  logic               lap_first,
  input  logic               lap_last,
  input  logic               scatter,
  input  logic [4:0]         centre,
  input  logic [3:0]         width,
  input  logic [3:0]         new_width,
  input  logic signed [17:0] position_centre,
  input  logic [20:0]        cum_front,
  input  logic [20:0]        cum_back,
  input  logic [3:0]         word_select,
  output logic [127:0]       word,
  output logic               drained
);

  // Stage 0: count and new bin index of the front bin, preloaded between laps.
  // After bin 31 the position drops by 31 bins to bin 0.
  logic [4:0]         bin_index;
  logic               bin_zero;
  logic               bin_top;
  logic [20:0]        previous;
  logic [20:0]        count;
  logic signed [17:0] position;
  logic signed [17:0] step_up;
  logic signed [17:0] step_down;
  logic signed [17:0] shifted;
  logic [4:0]         target;

  assign count = cum_front - (bin_zero ? 21'd0 : previous);
  assign shifted = position >>> new_width;

  always_comb begin
    if (shifted < 0) begin
      target = 5'd0;
    end else if (shifted > 18'sd31) begin
      target = 5'd31;
    end else begin
      target = 5'(shifted);
    end
  end

  always_ff @(posedge clk) begin
    step_up <= 18'sd1 <<< width;
    step_down <= -(18'sd31 <<< width);
    if (lap_step) begin
      bin_index <= bin_index + 1'b1;
      bin_zero <= (bin_index == 5'd31);
      bin_top <= (bin_index == 5'd30);
      previous <= cum_front;
      position <= position + (bin_top ? step_down : step_up);
    end else begin
      bin_index <= centre;
      bin_zero <= (centre == 5'd0);
      bin_top <= (centre == 5'd31);
      previous <= cum_back;
      position <= position_centre;
    end
  end

  logic        bin_valid;
  logic        bin_first;
  logic        bin_wrap;
  logic        bin_last;
  logic [14:0] half_count;
  logic [4:0]  new_bin;
  logic [4:0]  first_target;
  logic        bin_change;
  logic        same_as_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_first <= 1'b0;
      bin_wrap <= 1'b0;
      bin_last <= 1'b0;
    end else begin
      bin_valid <= lap_step && scatter;
      bin_first <= lap_step && lap_first;
      bin_wrap <= lap_step && !lap_first && bin_zero;
      bin_last <= lap_step && lap_last;
    end
  end

  // New bin comparisons are made here, one stage early, to keep them out of
  // the run sum loop
  always_ff @(posedge clk) begin
    half_count <= count[15:1];
    new_bin <= target;
    bin_change <= (target != new_bin);
    same_as_first <= (target == first_target);
    if (lap_first) begin
      first_target <= target;
    end
  end

  // Stage 1: run sums. They are kept to 20 bits, enough for 32 halved counts,
  // and saturated only on the way out, to keep the adder loop short.
  logic [19:0] sum;
  logic [4:0]  bin;
  logic [19:0] first_sum;
  logic        first_open;
  logic        second_run;
  logic        flush;
  logic        run_start;
  logic        run_end;
  logic        rejoin;
  logic [19:0] sum_base;
  logic        emit;
  logic        scatter_lap;

  assign run_end = bin_wrap || bin_change;
  assign run_start = bin_first || run_end;
  assign rejoin = !bin_first && (second_run || bin_wrap) && same_as_first;
  assign emit = (bin_valid && !bin_first && run_end) || (flush && scatter_lap);

  always_comb begin
    if (!run_start) begin
      sum_base = sum;
    end else if (rejoin) begin
      sum_base = first_open ? sum : first_sum;
    end else begin
      sum_base = 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      sum <= sum_base + 20'(half_count);
      bin <= new_bin;
      if (bin_first) begin
        first_open <= 1'b1;
        second_run <= 1'b0;
      end else if (run_end) begin
        if (first_open) begin
          first_sum <= sum;
          first_open <= 1'b0;
        end
        if (bin_wrap) begin
          second_run <= 1'b1;
        end
      end
    end
  end

  // Stage 2: count registers, cleared at the start of every lap
  logic        write;
  logic [4:0]  write_bin;
  logic [15:0] write_value;
  logic        written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      written <= 1'b0;
      drained <= 1'b0;
    end else begin
      write <= emit;
      written <= flush;
      drained <= written;
    end
  end

  always_ff @(posedge clk) begin
    write_bin <= bin;
    write_value <= (sum[19:16] != 4'd0) ? 16'hffff : sum[15:0];
    if (lap_first) begin
      scatter_lap <= scatter;
    end
  end

  for (genvar k = 0; k < 32; k++) begin : g_count
    logic        count_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (lap_first || (write && (write_bin == 5'(k)))),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      value <= lap_first ? 16'd0 : write_value;
    end
  end

  // One-hot word select
  for (genvar k = 0; k < 8; k++) begin : g_word
    assign word[16 * k +: 16] = (g_count[k].value & {16{word_select[0]}})
                              | (g_count[8 + k].value & {16{word_select[1]}})
                              | (g_count[16 + k].value & {16{word_select[2]}})
                              | (g_count[24 + k].value & {16{word_select[3]}});
  end

endmodule
