// Input side of the top: the west register, beat alignment, start-up gating
// and the epoch counters. Every accepted beat leaves through the distribution
// register at the lane crossing, with its beat index, refresh mark and the
// configuration that was current at the spectrum's beat 0.
module stream_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  input  logic         lanes_ready,
  input  logic         zero_mode,
  input  logic [10:0]  clip_level,
  input  logic [15:0]  epoch_length,
  input  logic [7:0]   output_gain,
  input  logic [12:0]  burst_mean,
  input  logic [10:0]  burst_count,

  output logic         lane_valid,
  output logic [7:0]   lane_beat,
  output logic [127:0] lane_data,
  output logic         lane_refresh,
  output logic         lane_zero_mode,
  output logic [10:0]  lane_clip_level,

  output logic [7:0]   spectrum_gain,
  output logic [12:0]  spectrum_burst_mean,
  output logic [10:0]  spectrum_burst_count,

  output logic         ready,
  output logic         align_error,
  output logic         epoch_start
);

  // West register
  logic         west_valid;
  logic [127:0] west_data;
  logic         west_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    west_data <= s_axis_tdata;
    west_last <= s_axis_tlast;
  end

  // Lane sweep done
  logic sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= lanes_ready;
    end
  end

  // Beat decode. The counter carries its own first and final marks to keep
  // the accept decision short.
  logic [7:0]  beat;
  logic        beat_first;
  logic        beat_final;
  logic [15:0] spectrum;
  logic        wrap_due;
  logic        resync;
  logic        consistent;
  logic        accept;
  logic        inconsistent;
  logic        spectrum_end;
  logic        refresh;

  assign consistent = (west_last == beat_final);
  assign accept = west_valid && ready && !resync && consistent;
  assign inconsistent = west_valid && ready && !resync && !consistent;
  assign spectrum_end = (accept && west_last) || inconsistent;
  assign refresh = (spectrum[15:8] == 8'd0) && (spectrum[7:0] == beat);

  // Cycles since the last refresh start, saturating at 256. A refresh can
  // run for 240 cycles, so resynchronization must not end earlier than 256
  // cycles after the beat that started it.
  logic [8:0] refresh_age;
  logic       refresh_clear;

  assign refresh_clear = refresh_age[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_age <= 9'd256;
    end else if (accept && refresh) begin
      refresh_age <= 9'd1;
    end else if (!refresh_clear) begin
      refresh_age <= refresh_age + 9'd1;
    end
  end

  // Cycles since the last accepted beat, saturating at 3. Beat 0 after a
  // resynchronization may use the bank of that beat, which holds only one
  // increment, so the tlast that ends it must come three cycles later.
  logic [1:0] accept_age;
  logic       accept_clear;

  assign accept_clear = (accept_age == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_age <= 2'd3;
    end else if (accept) begin
      accept_age <= 2'd1;
    end else if (!accept_clear) begin
      accept_age <= accept_age + 2'd1;
    end
  end

  // Start-up and resynchronization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      resync <= 1'b0;
      beat <= 8'd0;
      beat_first <= 1'b1;
      beat_final <= 1'b0;
    end else if (!ready) begin
      if (west_valid && west_last && sweep_done) begin
        ready <= 1'b1;
      end
    end else if (resync) begin
      if (west_valid && west_last && refresh_clear && accept_clear) begin
        resync <= 1'b0;
        beat <= 8'd0;
        beat_first <= 1'b1;
        beat_final <= 1'b0;
      end
    end else if (inconsistent) begin
      resync <= 1'b1;
    end else if (accept) begin
      beat <= beat + 8'd1;
      beat_first <= beat_final;
      beat_final <= (beat == 8'd254);
    end
  end

  // The wrap compare is made a cycle ahead for each value that the counter
  // can take next, so a change of the epoch length is seen one cycle late.
  logic wrap_after_hold;
  logic wrap_after_step;
  logic wrap_after_wrap;

  assign wrap_after_hold = ({1'b0, spectrum} + 17'd1) >= {1'b0, epoch_length};
  assign wrap_after_step = ({1'b0, spectrum} + 17'd2) >= {1'b0, epoch_length};
  assign wrap_after_wrap = 17'd1 >= {1'b0, epoch_length};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wrap_due <= 1'b0;
    end else if (!ready) begin
      wrap_due <= wrap_after_hold;
    end else if (!spectrum_end) begin
      wrap_due <= wrap_after_hold;
    end else if (wrap_due) begin
      wrap_due <= wrap_after_wrap;
    end else begin
      wrap_due <= wrap_after_step;
    end
  end

  // Epoch spectrum counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum <= 16'd0;
      epoch_start <= 1'b0;
    end else begin
      epoch_start <= 1'b0;
      if (!ready) begin
        epoch_start <= west_valid && west_last && sweep_done;
      end else if (spectrum_end) begin
        if (wrap_due) begin
          spectrum <= 16'd0;
          epoch_start <= 1'b1;
        end else begin
          spectrum <= spectrum + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else begin
      align_error <= inconsistent;
    end
  end

  // Distribution register at the lane crossing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_refresh <= 1'b0;
    end else begin
      lane_valid <= accept;
      lane_refresh <= accept && refresh;
    end
  end

  always_ff @(posedge clk) begin
    lane_beat <= beat;
    lane_data <= west_data;
  end

  // Configuration of the spectrum, loaded at reset and at each beat 0
  logic [7:0]  active_gain;
  logic [12:0] active_burst_mean;
  logic [10:0] active_burst_count;

  always_ff @(posedge clk) begin
    if (!rst_n || (accept && beat_first)) begin
      lane_zero_mode <= zero_mode;
      lane_clip_level <= clip_level;
      active_gain <= output_gain;
      active_burst_mean <= burst_mean;
      active_burst_count <= burst_count;
    end
  end

  // The output side needs these settings after the next spectrum may have
  // started, so they are copied once more at beat 255.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_gain <= output_gain;
      spectrum_burst_mean <= burst_mean;
      spectrum_burst_count <= burst_count;
    end else if (accept && west_last) begin
      spectrum_gain <= active_gain;
      spectrum_burst_mean <= active_burst_mean;
      spectrum_burst_count <= active_burst_count;
    end
  end

endmodule
