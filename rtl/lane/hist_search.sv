// Refresh engine of one lane channel, X then Y
//
// The four words of a histogram are loaded one bin a cycle into a rotating array
// of cumulative counts, which the median and distance searches then sweep in laps
// of SEARCH_BINS bins a step. The rebinning lap takes the old bins from the front
// of the array while the Y histogram enters at the back, so Y is ready to search
// when X is done. Counts go back through the maintenance write slot, and the
// state word is written when the divider has the new scale.

module hist_search #(
  parameter int SEARCH_BINS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   frame_phase,
  input  logic         start,
  input  logic [7:0]   start_channel,
  input  logic [63:0]  start_state_x,
  input  logic [63:0]  start_state_y,
  output logic         busy,
  output logic         maint_read,
  output logic [2:0]   maint_bank,
  output logic [7:0]   maint_addr,
  input  logic [127:0] maint_rdata,
  output logic         maint_write,
  output logic [127:0] maint_wdata,
  output logic         state_write,
  output logic         state_pol,
  output logic [7:0]   state_channel,
  output logic [63:0]  state_wdata
);

  localparam int STEPS = 32 / SEARCH_BINS;
  localparam int LANE_BITS = (SEARCH_BINS == 4) ? 2 : (SEARCH_BINS == 8) ? 3 : 4;
  localparam logic [63:0] RESET_WORD = {8'd0, 4'd5, 16'd32768, 16'd0, 4'd11, 16'd0};

  initial begin
    search_bins_supported: assert (SEARCH_BINS == 4 || SEARCH_BINS == 8 || SEARCH_BINS == 16);
  end

  typedef enum logic [3:0] {
    IDLE,
    FETCH,
    LOAD,
    MEDIAN,
    MEDIAN_DONE,
    ALIGN,
    DISTANCE,
    DISTANCE_DONE,
    WINDOW,
    REBIN_WAIT,
    REBIN,
    FINISH
  } state_t;

  state_t      state;
  logic [4:0]  lap_count;
  logic        pol;
  logic [7:0]  channel;
  logic [15:0] origin [2];
  logic [3:0]  width [2];
  logic [1:0]  nonempty;
  logic [1:0]  lost;
  logic [4:0]  median_bin;
  logic [20:0] total;
  logic [4:0]  coarse_count;
  logic [4:0]  fine_count;
  logic        window_start;
  logic        drain_pending;
  logic        drain_pol;
  logic        read_inflight;
  logic        first_issued;
  logic        second_issued;
  logic        second_done;
  logic        fetched;
  logic        writeback_active;
  logic        writeback_pol;
  logic [1:0]  writeback_word;
  logic [3:0]  writeback_select;
  logic        lap_begin;
  logic        lap_end;

  // Submodule connections
  logic              rotate_one;
  logic              rotate_group;
  logic              insert;
  logic              insert_first;
  logic [15:0]       insert_count;
  logic [20:0]       insert_sum;
  logic [31:0][20:0] cum;
  logic              setup_median;
  logic              setup_distance;
  logic              search_step;
  logic              search_pending;
  logic              found;
  logic [4:0]        result;
  logic              window_done;
  logic              window_lost;
  logic [15:0]       median;
  logic [15:0]       new_origin;
  logic [3:0]        new_width;
  logic signed [17:0] position_centre;
  logic              divider_active;
  logic              divider_done;
  logic [15:0]       quotient;
  logic              lap_step;
  logic              lap_first;
  logic              lap_last;
  logic              drained;

  assign busy = (state != IDLE);

  // Lap control
  logic [4:0] coarse_target;
  logic [4:0] fine_target;
  logic       align_coarse;
  logic       align_fine;

  assign coarse_target = result >> LANE_BITS;
  assign fine_target = result & 5'(SEARCH_BINS - 1);
  assign align_coarse = (state == ALIGN) && (coarse_count != coarse_target);
  assign align_fine = (state == ALIGN) && !align_coarse && (fine_count != fine_target);

  assign lap_step = (state == REBIN);
  assign lap_first = lap_step && lap_begin;
  assign lap_last = lap_step && lap_end;
  assign search_step = (state == MEDIAN) || (state == DISTANCE);
  assign rotate_group = search_step || align_coarse;
  assign rotate_one = (state == LOAD) || (state == REBIN) || align_fine;
  assign insert = (state == LOAD) || ((state == REBIN) && !pol);
  assign insert_first = lap_begin;
  assign setup_median = ((state == LOAD) || ((state == REBIN) && !pol)) && lap_end;
  assign setup_distance = (state == ALIGN) && !align_coarse && !align_fine;

  logic out_busy;
  logic rebin_ready;

  assign out_busy = drain_pending || writeback_active;
  assign rebin_ready = pol ? !out_busy : second_done;

  // Flags for the first and last cycle of a load or rebinning lap. Laps start
  // at phase 1 because each bin count is selected a cycle ahead, and a word
  // captured at phase 3 must be in place when its first bin is selected.
  logic lap_begin_next;

  assign lap_begin_next = (frame_phase == 2'd0) && (((state == FETCH) && fetched) || ((state == REBIN_WAIT) && rebin_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lap_begin <= 1'b0;
      lap_end <= 1'b0;
    end else begin
      lap_begin <= lap_begin_next;
      lap_end <= ((state == LOAD) || (state == REBIN)) && (lap_count == 5'd30);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      lap_count <= '0;
      pol <= 1'b0;
      window_start <= 1'b0;
      drain_pending <= 1'b0;
    end else begin
      window_start <= (state == DISTANCE_DONE) && !search_pending;
      if (drained) begin
        drain_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= FETCH;
            pol <= 1'b0;
          end
        end
        FETCH: begin
          lap_count <= '0;
          if (lap_begin_next) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          lap_count <= lap_count + 1'b1;
          if (lap_end) begin
            state <= MEDIAN;
          end
        end
        MEDIAN: begin
          lap_count <= lap_count + 1'b1;
          if (lap_count == 5'(STEPS - 1)) begin
            state <= MEDIAN_DONE;
          end
        end
        MEDIAN_DONE: begin
          if (!search_pending) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          lap_count <= '0;
          if (setup_distance) begin
            state <= DISTANCE;
          end
        end
        DISTANCE: begin
          lap_count <= lap_count + 1'b1;
          if (lap_count == 5'(STEPS - 1)) begin
            state <= DISTANCE_DONE;
          end
        end
        DISTANCE_DONE: begin
          if (!search_pending) begin
            state <= WINDOW;
          end
        end
        WINDOW: begin
          if (window_done) begin
            state <= REBIN_WAIT;
          end
        end
        REBIN_WAIT: begin
          lap_count <= '0;
          if (lap_begin_next) begin
            state <= REBIN;
          end
        end
        REBIN: begin
          lap_count <= lap_count + 1'b1;
          if (lap_end) begin
            drain_pending <= 1'b1;
            drain_pol <= pol;
            if (!pol) begin
              pol <= 1'b1;
              state <= MEDIAN;
            end else begin
              state <= FINISH;
            end
          end
        end
        FINISH: begin
          if (!out_busy && !divider_active && !divider_done && !state_write) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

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
    if (rst_n && reset_seen[1] && (state == ALIGN || state == WINDOW)) begin
      search_found: assert (found);
    end
  end

  // Channel and old windows
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      channel <= start_channel;
      origin[0] <= start_state_x[15:0];
      width[0] <= start_state_x[19:16];
      origin[1] <= start_state_y[15:0];
      width[1] <= start_state_y[19:16];
    end
  end

  // Per-polarization results
  always_ff @(posedge clk) begin
    if (setup_median) begin
      total <= insert_sum;
    end
    if (state == MEDIAN_DONE) begin
      nonempty[pol] <= (total != 21'd0);
    end
    if (setup_distance) begin
      median_bin <= result;
    end
    if (window_done) begin
      lost[pol] <= window_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MEDIAN_DONE) begin
      coarse_count <= '0;
      fine_count <= '0;
    end else if (align_coarse) begin
      coarse_count <= coarse_count + 1'b1;
    end else if (align_fine) begin
      fine_count <= fine_count + 1'b1;
    end
  end

  // Maintenance reads. Word 0 of X is read as soon as the refresh starts, word 0
  // of Y during the X search, and the other words inside the load laps.
  logic         read_next;
  logic         read_pol;
  logic [1:0]   read_word;
  logic [7:0]   read_channel;
  logic         lap_read;
  logic         early_read;
  logic         second_read;
  logic         searching;
  logic         loading;
  logic [127:0] load_word;
  logic         load_clk;

  assign loading = (state == LOAD) || ((state == REBIN) && !pol);
  assign lap_read = loading && (lap_count[2:0] == 3'd3) && (lap_count[4:3] != 2'd3);
  assign early_read = ((state == IDLE) && start) || ((state == FETCH) && !first_issued);
  assign searching = (state != IDLE) && (state != FETCH) && (state != LOAD) && (state != REBIN) && (state != FINISH);
  assign second_read = !pol && !second_issued && searching;
  assign read_next = (frame_phase == 2'd0) && (early_read || lap_read || second_read);
  assign read_pol = second_read || ((state == REBIN) && !pol);
  assign read_word = lap_read ? 2'(lap_count[4:3] + 2'd1) : 2'd0;
  assign read_channel = (state == IDLE) ? start_channel : channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_inflight <= 1'b0;
      first_issued <= 1'b0;
      second_issued <= 1'b0;
      second_done <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (frame_phase == 2'd1) begin
        read_inflight <= maint_read;
      end else if (frame_phase == 2'd3) begin
        read_inflight <= 1'b0;
      end
      if (state == IDLE) begin
        first_issued <= 1'b0;
        second_issued <= 1'b0;
        second_done <= 1'b0;
        fetched <= 1'b0;
      end
      if (frame_phase == 2'd3 && second_issued) begin
        second_done <= 1'b1;
      end
      if (frame_phase == 2'd3 && read_inflight && state == FETCH) begin
        fetched <= 1'b1;
      end
      if (read_next && early_read) begin
        first_issued <= 1'b1;
      end
      if (read_next && second_read) begin
        second_issued <= 1'b1;
      end
    end
  end

  // Read data is captured with no logic in front, because the return bus from
  // the eight banks is already a long path
  clock_gate u_load_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((frame_phase == 2'd3) && read_inflight),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_word <= maint_rdata;
  end

  // The count for the next lap cycle is selected a cycle ahead, by a one-hot
  // select that points at bin 0 in the cycle before a lap
  logic [7:0]  load_select;
  logic [15:0] selected_count;

  always_ff @(posedge clk) begin
    if (frame_phase == 2'd3 && state != LOAD && state != REBIN) begin
      load_select <= 8'b0000_0001;
    end else begin
      load_select <= {load_select[6:0], load_select[7]};
    end
  end

  always_comb begin
    selected_count = '0;
    for (int k = 0; k < 8; k++) begin
      selected_count = selected_count | (load_word[16 * k +: 16] & {16{load_select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    insert_count <= selected_count;
  end

  // Maintenance writes, one word a frame once the rebinning lap has drained
  logic       write_next;

  assign write_next = (frame_phase == 2'd2) && writeback_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_active <= 1'b0;
      writeback_word <= '0;
    end else if (drained) begin
      writeback_active <= nonempty[drain_pol];
      writeback_pol <= drain_pol;
      writeback_word <= '0;
      writeback_select <= 4'b0001;
    end else if (maint_write) begin
      writeback_word <= writeback_word + 1'b1;
      writeback_select <= {writeback_select[2:0], 1'b0};
      if (writeback_word == 2'd3) begin
        writeback_active <= 1'b0;
      end
    end
  end

  // Shared request registers, read address set in phase 0, write address in phase 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_read <= 1'b0;
      maint_write <= 1'b0;
      maint_bank <= '0;
      maint_addr <= '0;
    end else begin
      maint_read <= read_next;
      maint_write <= write_next;
      if (read_next) begin
        maint_bank <= {read_pol, read_channel[1:0]};
        maint_addr <= {read_channel[7:2], read_word};
      end else if (write_next) begin
        maint_bank <= {writeback_pol, channel[1:0]};
        maint_addr <= {channel[7:2], writeback_word};
      end
    end
  end

  // State word
  logic divider_pol;

  always_ff @(posedge clk) begin
    if (window_start) begin
      divider_pol <= pol;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write <= 1'b0;
      state_pol <= 1'b0;
      state_channel <= '0;
    end else begin
      state_write <= divider_done && nonempty[divider_pol];
      if (divider_done) begin
        state_pol <= divider_pol;
        state_channel <= channel;
      end
    end
  end

  assign state_wdata = lost[state_pol] ? RESET_WORD : {8'd0, width[state_pol], quotient, median, new_width, new_origin};

  search_cum_array #(
    .SEARCH_BINS (SEARCH_BINS)
  ) u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rotate_one   (rotate_one),
    .rotate_group (rotate_group),
    .insert       (insert),
    .insert_first (insert_first),
    .insert_count (insert_count),
    .insert_sum   (insert_sum),
    .cum          (cum)
  );

  search_compare #(
    .SEARCH_BINS (SEARCH_BINS)
  ) u_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .setup_median   (setup_median),
    .setup_distance (setup_distance),
    .centre         (result),
    .step           (search_step),
    .pending        (search_pending),
    .cum            (cum),
    .total          (total),
    .found          (found),
    .result         (result)
  );

  search_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (window_start),
    .origin          (origin[pol]),
    .width           (width[pol]),
    .median_bin      (median_bin),
    .distance        (result),
    .done            (window_done),
    .lost            (window_lost),
    .median          (median),
    .new_origin      (new_origin),
    .new_width       (new_width),
    .position_centre (position_centre)
  );

  search_divider u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (window_start),
    .distance (result),
    .active   (divider_active),
    .done     (divider_done),
    .quotient (quotient)
  );

  // Write data comes straight from the count registers, which hold still
  // during write-back
  search_rebin u_rebin (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lap_step        (lap_step),
    .lap_first       (lap_first),
    .lap_last        (lap_last),
    .scatter         (nonempty[pol] && !lost[pol]),
    .centre          (median_bin),
    .width           (width[pol]),
    .new_width       (new_width),
    .position_centre (position_centre),
    .cum_front       (cum[0]),
    .cum_back        (cum[31]),
    .word_select     (writeback_select),
    .word            (maint_wdata),
    .drained         (drained)
  );

endmodule
