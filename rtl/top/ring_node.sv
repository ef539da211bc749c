// Register ring node. Bytes pass through four registers, so every frame
// leaves four ring_clk cycles after it came in. When byte 3 of a frame is at
// the input, byte 0 is about to leave and bytes 1 and 2 are inside, which is
// the one cycle in which the frame is decoded, a write is done, the acknowledge
// bit is set and the two data bytes of a read are replaced.
module ring_node #(
  parameter logic [3:0] NODE_ID = 4'd1
) (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        zero_mode,
  output logic [10:0] clip_level,
  output logic [15:0] epoch_length,
  output logic [7:0]  output_gain,
  output logic [12:0] burst_mean,
  output logic [10:0] burst_count,
  output logic        config_written,

  input  logic        status_ready,
  input  logic        config_valid,
  input  logic [15:0] status_spectra,
  input  logic [15:0] status_bursts,
  input  logic [15:0] status_align_errors,
  input  logic [15:0] status_epochs
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_CLIP_LEVEL   = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_LENGTH = 8'h03;
  localparam logic [7:0] ADDR_OUTPUT_GAIN  = 8'h04;
  localparam logic [7:0] ADDR_BURST_MEAN   = 8'h05;
  localparam logic [7:0] ADDR_BURST_COUNT  = 8'h06;
  localparam logic [7:0] ADDR_STATUS       = 8'h10;
  localparam logic [7:0] ADDR_SPECTRA      = 8'h11;
  localparam logic [7:0] ADDR_BURSTS       = 8'h12;
  localparam logic [7:0] ADDR_ALIGN_ERRORS = 8'h13;
  localparam logic [7:0] ADDR_EPOCHS       = 8'h14;

  // Byte position in the frame
  logic [1:0] position;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  // Pass-through stages, input side first
  logic [3:0]      stage_valid;
  logic [3:0][7:0] stage_data;

  // Frame decode, with byte 0 in stage 2 and the address in stage 1
  logic        frame_complete;
  logic        address_known;
  logic        hit;
  logic        write_hit;
  logic        read_hit;
  logic [7:0]  address;
  logic [15:0] write_value;
  logic [15:0] read_value;

  assign address = stage_data[1];
  assign write_value = {stage_data[0], ring_in_data};
  assign frame_complete = ring_in_valid && (position == 2'd3);

  always_comb begin
    address_known = 1'b1;
    read_value = 16'h0000;
    case (address)
      ADDR_ID: read_value = 16'h5246;
      ADDR_CONTROL: read_value = {15'd0, zero_mode};
      ADDR_CLIP_LEVEL: read_value = {5'd0, clip_level};
      ADDR_EPOCH_LENGTH: read_value = epoch_length;
      ADDR_OUTPUT_GAIN: read_value = {8'd0, output_gain};
      ADDR_BURST_MEAN: read_value = {3'd0, burst_mean};
      ADDR_BURST_COUNT: read_value = {5'd0, burst_count};
      ADDR_STATUS: read_value = {14'd0, config_valid, status_ready};
      ADDR_SPECTRA: read_value = status_spectra;
      ADDR_BURSTS: read_value = status_bursts;
      ADDR_ALIGN_ERRORS: read_value = status_align_errors;
      ADDR_EPOCHS: read_value = status_epochs;
      default: address_known = 1'b0;
    endcase
  end

  assign hit = frame_complete && (stage_data[2][3:0] == NODE_ID) && !stage_data[2][6] && address_known;
  assign write_hit = hit && stage_data[2][7];
  assign read_hit = hit && !stage_data[2][7];

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_data <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], ring_in_valid};
      stage_data[3] <= hit ? (stage_data[2] | 8'h40) : stage_data[2];
      stage_data[2] <= stage_data[1];
      stage_data[1] <= read_hit ? read_value[15:8] : stage_data[0];
      stage_data[0] <= read_hit ? read_value[7:0] : ring_in_data;
    end
  end

  assign ring_out_valid = stage_valid[3];
  assign ring_out_data = stage_data[3];

  // Register file
  logic register_clk;

  clock_gate u_register_gate (
    .clk         (ring_clk),
    .rst_n       (rst_n),
    .enable      (write_hit),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (!rst_n) begin
      zero_mode <= 1'b0;
      clip_level <= 11'd96;
      epoch_length <= 16'd4096;
      output_gain <= 8'd8;
      burst_mean <= 13'd48;
      burst_count <= 11'd256;
    end else begin
      case (address)
        ADDR_CONTROL: zero_mode <= write_value[0];
        ADDR_CLIP_LEVEL: clip_level <= write_value[10:0];
        ADDR_EPOCH_LENGTH: epoch_length <= (write_value < 16'd512) ? 16'd512 : write_value;
        ADDR_OUTPUT_GAIN: output_gain <= write_value[7:0];
        ADDR_BURST_MEAN: burst_mean <= write_value[12:0];
        ADDR_BURST_COUNT: burst_count <= write_value[10:0];
        default: ;
      endcase
    end
  end

  assign config_written = write_hit;

endmodule
