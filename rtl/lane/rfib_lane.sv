// One lane partition: every fourth channel of the band. Each beat reads the
// channel's state, bins X and Y into their histogram banks and normalizes both
// samples. A refresh of the channel, when the top asks for one, starts once the
// beat's own increments are written.

module rfib_lane #(
  parameter int SEARCH_BINS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_beat,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  input  logic        in_refresh,
  input  logic [10:0] cfg_clip_level,
  input  logic        cfg_zero_mode,
  output logic        out_valid,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic        out_x_flag,
  output logic        out_y_flag,
  output logic        out_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int LATENCY = 7;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Frame counter and sweep
  logic [1:0] frame_phase;
  logic       sweep;
  logic [6:0] sweep_frame;

  lane_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_phase (frame_phase),
    .sweep       (sweep),
    .sweep_frame (sweep_frame),
    .ready       (out_ready)
  );

  // Valid and refresh marks of each beat, one bit a cycle
  logic [LATENCY:1] valid_pipe;
  logic [11:1]      refresh_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      refresh_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-1:1], in_valid & out_ready};
      refresh_pipe <= {refresh_pipe[10:1], in_valid & in_refresh & out_ready};
    end
  end

  assign out_valid = valid_pipe[LATENCY];

  // Input register
  logic [7:0]  beat_1;
  logic [15:0] x_1;
  logic [15:0] y_1;
  logic [10:0] clip_1;
  logic        zero_1;

  always_ff @(posedge clk) begin
    beat_1 <= in_beat;
    x_1 <= in_x;
    y_1 <= in_y;
    clip_1 <= cfg_clip_level;
    zero_1 <= cfg_zero_mode;
  end

  // State read
  logic [63:0] state_x;
  logic [63:0] state_y;
  logic        state_write;
  logic        state_pol;
  logic [7:0]  state_channel;
  logic [63:0] state_wdata;

  state_store u_state (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (valid_pipe[1]),
    .read_channel  (beat_1),
    .state_x       (state_x),
    .state_y       (state_y),
    .sweep         (sweep),
    .sweep_addr    ({sweep_frame[4:0], frame_phase}),
    .write         (state_write),
    .write_pol     (state_pol),
    .write_channel (state_channel),
    .write_data    (state_wdata)
  );

  logic [7:0]  beat_2;
  logic [15:0] x_2;
  logic [15:0] y_2;
  logic [10:0] clip_2;
  logic        zero_2;
  logic [7:0]  beat_3;
  logic [15:0] x_3;
  logic [15:0] y_3;
  logic [10:0] clip_3;
  logic        zero_3;
  logic [7:0]  beat_4;

  always_ff @(posedge clk) begin
    beat_2 <= beat_1;
    x_2 <= x_1;
    y_2 <= y_1;
    clip_2 <= clip_1;
    zero_2 <= zero_1;
    beat_3 <= beat_2;
    x_3 <= x_2;
    y_3 <= y_2;
    clip_3 <= clip_2;
    zero_3 <= zero_2;
    beat_4 <= beat_3;
  end

  // Bin index
  logic [1:0] word_x;
  logic [7:0] select_x;
  logic [1:0] word_y;
  logic [7:0] select_y;

  binner u_binner_x (
    .clk        (clk),
    .sample     (x_3),
    .origin     (state_x[15:0]),
    .width      (state_x[19:16]),
    .bin_word   (word_x),
    .bin_select (select_x)
  );

  binner u_binner_y (
    .clk        (clk),
    .sample     (y_3),
    .origin     (state_y[15:0]),
    .width      (state_y[19:16]),
    .bin_word   (word_y),
    .bin_select (select_y)
  );

  // Normalized samples, straight from the output registers
  logic signed [11:0] level_x;
  logic signed [11:0] level_y;
  logic               over_x;
  logic               over_y;

  normalizer u_normalizer_x (
    .clk        (clk),
    .sample     (x_3),
    .median     (state_x[35:20]),
    .scale      (state_x[51:36]),
    .exponent   (state_x[55:52]),
    .clip_level (clip_3),
    .zero_mode  (zero_3),
    .other_over (over_y),
    .over       (over_x),
    .level      (level_x),
    .flag       (out_x_flag)
  );

  normalizer u_normalizer_y (
    .clk        (clk),
    .sample     (y_3),
    .median     (state_y[35:20]),
    .scale      (state_y[51:36]),
    .exponent   (state_y[55:52]),
    .clip_level (clip_3),
    .zero_mode  (zero_3),
    .other_over (over_x),
    .over       (over_y),
    .level      (level_y),
    .flag       (out_y_flag)
  );

  assign out_x = level_x;
  assign out_y = level_y;

  // Increment request, one bank of each polarization
  logic [3:0] request_bank;
  logic [5:0] request_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_bank <= 4'd0;
    end else begin
      request_bank <= valid_pipe[4] ? 4'd1 << beat_4[1:0] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    request_row <= beat_4[7:2];
  end

  // Refresh engine
  logic         search_busy;
  logic         search_maint_read;
  logic [2:0]   search_maint_bank;
  logic [7:0]   search_maint_addr;
  logic [127:0] search_maint_rdata;
  logic         search_maint_write;
  logic [127:0] search_maint_wdata;

  // Start the refresh once the beat's increments are written. The request is
  // visible at t+5 and waits at most three cycles for its read slot, and the
  // write ends two cycles after the read, so a start at t+11 is always late
  // enough.
  logic        refresh_start;
  logic [7:0]  start_channel;
  logic [63:0] start_state_x;
  logic [63:0] start_state_y;

  assign refresh_start = refresh_pipe[11];

  always_ff @(posedge clk) begin
    if (refresh_pipe[3]) begin
      start_channel <= beat_3;
      start_state_x <= state_x;
      start_state_y <= state_y;
    end
  end

  hist_search #(
    .SEARCH_BINS (SEARCH_BINS)
  ) u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .frame_phase   (frame_phase),
    .start         (refresh_start),
    .start_channel (start_channel),
    .start_state_x (start_state_x),
    .start_state_y (start_state_y),
    .busy          (search_busy),
    .maint_read    (search_maint_read),
    .maint_bank    (search_maint_bank),
    .maint_addr    (search_maint_addr),
    .maint_rdata   (search_maint_rdata),
    .maint_write   (search_maint_write),
    .maint_wdata   (search_maint_wdata),
    .state_write   (state_write),
    .state_pol     (state_pol),
    .state_channel (state_channel),
    .state_wdata   (state_wdata)
  );

  // Checks start once the reset has been seen on two edges. Every flop
  // powers up random, and the synchronized reset can read high on the first
  // two edges, before it has acted.
  logic [1:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      refresh_while_busy: assert (!(refresh_start && search_busy));
    end
  end

  // Maintenance requests. The sweep writes the odd word of its frame in every
  // bank at once.
  logic [7:0]   maint_read;
  logic [7:0]   maint_write;
  logic [7:0]   maint_addr;
  logic [127:0] maint_wdata;

  for (genvar bank = 0; bank < 8; bank++) begin : g_maint
    assign maint_read[bank] = search_maint_read & (search_maint_bank == 3'(bank));
    assign maint_write[bank] = sweep | (search_maint_write & (search_maint_bank == 3'(bank)));
  end

  assign maint_addr = sweep ? {sweep_frame, 1'b1} : search_maint_addr;
  assign maint_wdata = sweep ? 128'd0 : search_maint_wdata;

  // Histogram banks, X in 0 to 3 and Y in 4 to 7
  logic [127:0] return_word [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam bit POL_Y = bank >= 4;

    hist_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .frame_phase (frame_phase),
      .sweep       (sweep),
      .sweep_frame (sweep_frame),
      .inc_valid   (request_bank[bank % 4]),
      .inc_addr    ({request_row, POL_Y ? word_y : word_x}),
      .inc_select  (POL_Y ? select_y : select_x),
      .maint_read  (maint_read[bank]),
      .maint_write (maint_write[bank]),
      .maint_addr  (maint_addr),
      .maint_wdata (maint_wdata),
      .return_word (return_word[bank])
    );
  end

  // Read return. Only the bank that was read drives its word, from its read
  // register in phase 3.
  always_comb begin
    search_maint_rdata = '0;
    for (int bank = 0; bank < 8; bank++) begin
      search_maint_rdata = search_maint_rdata | return_word[bank];
    end
  end

endmodule
