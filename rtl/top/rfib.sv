// Quillwort-RFIB top level: four lanes, zero-DM and output path, register ring
module rfib (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  output logic [31:0]  m_axis_tdata,
  output logic [4:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  localparam int LANE_LATENCY = 7;

  // Resets
  logic core_rst_n;
  logic ring_rst_n_sync;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ring_rst_n_sync)
  );

  // Ring node and registers
  logic        ring_zero_mode;
  logic [10:0] ring_clip_level;
  logic [15:0] ring_epoch_length;
  logic [7:0]  ring_output_gain;
  logic [12:0] ring_burst_mean;
  logic [10:0] ring_burst_count;
  logic        ring_written;
  logic        ring_config_valid;
  logic [64:0] ring_status;

  ring_node #(.NODE_ID(4'd1)) u_ring_node (
    .ring_clk            (ring_clk),
    .rst_n               (ring_rst_n_sync),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .zero_mode           (ring_zero_mode),
    .clip_level          (ring_clip_level),
    .epoch_length        (ring_epoch_length),
    .output_gain         (ring_output_gain),
    .burst_mean          (ring_burst_mean),
    .burst_count         (ring_burst_count),
    .config_written      (ring_written),
    .status_ready        (ring_status[0]),
    .config_valid        (ring_config_valid),
    .status_spectra      (ring_status[16:1]),
    .status_bursts       (ring_status[32:17]),
    .status_align_errors (ring_status[48:33]),
    .status_epochs       (ring_status[64:49])
  );

  // Configuration into the core
  localparam logic [59:0] CONFIG_RESET = {11'd256, 13'd48, 8'd8, 16'd4096, 11'd96, 1'b0};

  logic [59:0] core_config;
  logic        zero_mode;
  logic [10:0] clip_level;
  logic [15:0] epoch_length;
  logic [7:0]  output_gain;
  logic [12:0] burst_mean;
  logic [10:0] burst_count;

  config_sync #(.WIDTH(60), .RESET_VALUE(CONFIG_RESET)) u_config_sync (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n_sync),
    .ring_config       ({ring_burst_count, ring_burst_mean, ring_output_gain, ring_epoch_length, ring_clip_level, ring_zero_mode}),
    .ring_written      (ring_written),
    .ring_config_valid (ring_config_valid),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_config       (core_config)
  );

  assign {burst_count, burst_mean, output_gain, epoch_length, clip_level, zero_mode} = core_config;

  // Input stream
  logic         lanes_ready;
  logic         lane_valid;
  logic [7:0]   lane_beat;
  logic [127:0] lane_data;
  logic         lane_refresh;
  logic         lane_zero_mode;
  logic [10:0]  lane_clip_level;
  logic [7:0]   spectrum_gain;
  logic [12:0]  spectrum_burst_mean;
  logic [10:0]  spectrum_burst_count;
  logic         ready;
  logic         align_error;
  logic         epoch_start;

  stream_in u_stream_in (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tlast         (s_axis_tlast),
    .lanes_ready          (lanes_ready),
    .zero_mode            (zero_mode),
    .clip_level           (clip_level),
    .epoch_length         (epoch_length),
    .output_gain          (output_gain),
    .burst_mean           (burst_mean),
    .burst_count          (burst_count),
    .lane_valid           (lane_valid),
    .lane_beat            (lane_beat),
    .lane_data            (lane_data),
    .lane_refresh         (lane_refresh),
    .lane_zero_mode       (lane_zero_mode),
    .lane_clip_level      (lane_clip_level),
    .spectrum_gain        (spectrum_gain),
    .spectrum_burst_mean  (spectrum_burst_mean),
    .spectrum_burst_count (spectrum_burst_count),
    .ready                (ready),
    .align_error          (align_error),
    .epoch_start          (epoch_start)
  );

  // Lanes
  logic [3:0]       lane_out_ready;
  logic [3:0]       lane_out_valid;
  logic [3:0][11:0] lane_x;
  logic [3:0][11:0] lane_y;
  logic [3:0]       lane_x_flag;
  logic [3:0]       lane_y_flag;

  rfib_lane u_lane0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_valid),
    .in_beat        (lane_beat),
    .in_x           (lane_data[15:0]),
    .in_y           (lane_data[31:16]),
    .in_refresh     (lane_refresh),
    .cfg_clip_level (lane_clip_level),
    .cfg_zero_mode  (lane_zero_mode),
    .out_valid      (lane_out_valid[0]),
    .out_x          (lane_x[0]),
    .out_y          (lane_y[0]),
    .out_x_flag     (lane_x_flag[0]),
    .out_y_flag     (lane_y_flag[0]),
    .out_ready      (lane_out_ready[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rfib_lane u_lane1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_valid),
    .in_beat        (lane_beat),
    .in_x           (lane_data[47:32]),
    .in_y           (lane_data[63:48]),
    .in_refresh     (lane_refresh),
    .cfg_clip_level (lane_clip_level),
    .cfg_zero_mode  (lane_zero_mode),
    .out_valid      (lane_out_valid[1]),
    .out_x          (lane_x[1]),
    .out_y          (lane_y[1]),
    .out_x_flag     (lane_x_flag[1]),
    .out_y_flag     (lane_y_flag[1]),
    .out_ready      (lane_out_ready[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rfib_lane u_lane2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_valid),
    .in_beat        (lane_beat),
    .in_x           (lane_data[79:64]),
    .in_y           (lane_data[95:80]),
    .in_refresh     (lane_refresh),
    .cfg_clip_level (lane_clip_level),
    .cfg_zero_mode  (lane_zero_mode),
    .out_valid      (lane_out_valid[2]),
    .out_x          (lane_x[2]),
    .out_y          (lane_y[2]),
    .out_x_flag     (lane_x_flag[2]),
    .out_y_flag     (lane_y_flag[2]),
    .out_ready      (lane_out_ready[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rfib_lane u_lane3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (lane_valid),
    .in_beat        (lane_beat),
    .in_x           (lane_data[111:96]),
    .in_y           (lane_data[127:112]),
    .in_refresh     (lane_refresh),
    .cfg_clip_level (lane_clip_level),
    .cfg_zero_mode  (lane_zero_mode),
    .out_valid      (lane_out_valid[3]),
    .out_x          (lane_x[3]),
    .out_y          (lane_y[3]),
    .out_x_flag     (lane_x_flag[3]),
    .out_y_flag     (lane_y_flag[3]),
    .out_ready      (lane_out_ready[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  assign lanes_ready = &lane_out_ready;

  // The top's own chains are stitched after placement.
  assign scan_out[18:16] = 3'b000;

  // Beat index beside the lanes
  logic       result_valid;
  logic [7:0] result_beat;

  beat_delay #(.DEPTH(LANE_LATENCY)) u_beat_delay (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (lane_valid),
    .in_beat   (lane_beat),
    .out_valid (result_valid),
    .out_beat  (result_beat)
  );

  // Checks start once the reset has been seen on two edges. Every flop
  // powers up random, and the synchronized reset can read high on the first
  // two edges, before it has acted.
  logic [1:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  // The lanes keep their own valid, which must agree with the delayed one
  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen[1]) begin
      assert (lane_out_valid == {4{result_valid}});
    end
  end

  // Zero-DM
  logic               sum_valid;
  logic [7:0]         sum_beat;
  logic [3:0][12:0]   sum_value;
  logic [3:0]         sum_flag;
  logic               mean_valid;
  logic signed [13:0] mean;
  logic [10:0]        clip_count;
  logic               burst;

  zero_dm u_zero_dm (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lane_valid  (result_valid),
    .lane_beat   (result_beat),
    .lane_x      (lane_x),
    .lane_y      (lane_y),
    .lane_x_flag (lane_x_flag),
    .lane_y_flag (lane_y_flag),
    .sum_valid   (sum_valid),
    .sum_beat    (sum_beat),
    .sum_value   (sum_value),
    .sum_flag    (sum_flag),
    .mean_valid  (mean_valid),
    .mean        (mean),
    .clip_count  (clip_count)
  );

  burst_detect u_burst_detect (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mean_valid  (mean_valid),
    .mean        (mean),
    .clip_count  (clip_count),
    .burst_mean  (spectrum_burst_mean),
    .burst_count (spectrum_burst_count),
    .burst       (burst)
  );

  // Spectrum buffer word: per slot, the clip flag over the sign-extended sum
  logic [63:0] buffer_word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_word
    assign buffer_word[16*slot +: 16] = {sum_flag[slot], {2{sum_value[slot][12]}}, sum_value[slot]};
  end

  logic        read_valid;
  logic        read_last;
  logic [63:0] read_data;

  spectrum_buffer u_spectrum_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .write_valid (sum_valid),
    .write_beat  (sum_beat),
    .write_data  (buffer_word),
    .read_valid  (read_valid),
    .read_last   (read_last),
    .read_data   (read_data)
  );

  // Output stream
  logic out_valid;

  stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_data     (read_data),
    .mean_valid    (mean_valid),
    .mean          (mean),
    .spectrum_gain (spectrum_gain),
    .burst         (burst),
    .out_valid     (out_valid),
    .out_last      (m_axis_tlast),
    .out_data      (m_axis_tdata),
    .out_user      (m_axis_tuser)
  );

  assign m_axis_tvalid = out_valid;

  // Status back to the ring
  logic [15:0] spectra;
  logic [15:0] bursts;
  logic [15:0] align_errors;
  logic [15:0] epochs;

  core_status u_core_status (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .align_error   (align_error),
    .epoch_start   (epoch_start),
    .spectrum_sent (m_axis_tvalid && m_axis_tlast),
    .burst_sent    (m_axis_tuser[4]),
    .spectra       (spectra),
    .bursts        (bursts),
    .align_errors  (align_errors),
    .epochs        (epochs)
  );

  status_sync #(.WIDTH(65)) u_status_sync (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_status ({epochs, align_errors, bursts, spectra, ready}),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n_sync),
    .ring_status (ring_status)
  );

endmodule
