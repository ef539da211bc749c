// Zero-DM hold. Three buffer macros take spectra in turn, word m holding the
// four channel sums and clip flags of beat m. When beat 255 is written the
// buffer is read back from word 0 in 256 consecutive cycles while the next
// spectrum goes to the following buffer. A spectrum that never reaches beat
// 255 leaves the rotation where it was, so the next one overwrites it.
module spectrum_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [7:0]  write_beat,
  input  logic [63:0] write_data,

  output logic        read_valid,
  output logic        read_last,
  output logic [63:0] read_data
);

  logic       write_last;
  logic [1:0] write_select;
  logic [1:0] read_select;
  logic       read_active;
  logic [7:0] read_address;

  assign write_last = write_valid && (write_beat == 8'd255);

  // Rotation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 2'd0;
      read_select <= 2'd0;
    end else if (write_last) begin
      write_select <= (write_select == 2'd2) ? 2'd0 : write_select + 2'd1;
      read_select <= write_select;
    end
  end

  // Readout address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= 8'd0;
    end else if (write_last) begin
      read_active <= 1'b1;
      read_address <= 8'd0;
    end else if (read_active) begin
      read_active <= (read_address != 8'd255);
      read_address <= read_address + 8'd1;
    end
  end

  // Buffer macros
  logic [63:0] macro_data [3];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    logic        write_here;
    logic        read_here;
    logic [7:0]  address;
    logic [63:0] rdata;

    assign write_here = write_valid && (write_select == buffer);
    assign read_here = read_active && (read_select == buffer);
    assign address = (write_select == buffer) ? write_beat : read_address;

    sram_spectrum u_sram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (write_data),
      .rdata (rdata)
    );

    assign macro_data[buffer] = rdata;
  end

  // Read return
  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] fetch_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      fetch_last <= read_active && (read_address == 8'd255);
      read_valid <= fetch_valid;
      read_last <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_select <= read_select;
  end

  // The macro output is only defined after a read, so the return register is
  // clocked only in the cycle after one.
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fetch_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data[fetch_select];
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

  // A buffer is never written and read in one cycle
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[1]) begin
      assert (!(write_valid && read_active && (write_select == read_select)));
    end
  end

endmodule
