// Channel state words in four macros, one per polarization and channel parity

module state_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic [7:0]  read_channel,
  output logic [63:0] state_x,
  output logic [63:0] state_y,
  input  logic        sweep,
  input  logic [6:0]  sweep_addr,
  input  logic        write,
  input  logic        write_pol,
  input  logic [7:0]  write_channel,
  input  logic [63:0] write_data
);

  // Reset word: O = 0, w = 11, med = 0, R = 32768, e = 5
  localparam logic [63:0] RESET_WORD = {8'd0, 4'd5, 16'd32768, 16'd0, 4'd11, 16'd0};

  // Read port, both polarizations of one channel
  logic read_odd;

  always_ff @(posedge clk) begin
    read_odd <= read_channel[0];
  end

  // Write port, the refresh engine or the sweep
  logic [6:0]  waddr;
  logic [63:0] wdata;

  assign waddr = sweep ? sweep_addr : write_channel[7:1];
  assign wdata = sweep ? RESET_WORD : write_data;

  logic [63:0] rdata [4];
  logic [3:0]  macro_read;
  logic [3:0]  macro_write;

  // Checks start once the reset has been seen on two edges. Every flop
  // powers up random, and the synchronized reset can read high on the first
  // two edges, before it has acted.
  logic [1:0] reset_seen = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic POL = 1'(m / 2);
    localparam logic ODD = 1'(m % 2);

    assign macro_read[m] = read & (read_channel[0] == ODD);
    assign macro_write[m] = sweep | (write & write_pol == POL & write_channel[0] == ODD);

    sram_state u_sram (
      .clk   (clk),
      .read  (macro_read[m]),
      .raddr (read_channel[7:1]),
      .rdata (rdata[m]),
      .write (macro_write[m]),
      .waddr (waddr),
      .wdata (wdata)
    );

    always @(posedge clk) begin
      if (rst_n && reset_seen[1]) begin
        read_write_apart: assert (!(macro_read[m] && macro_write[m] && read_channel[7:1] == waddr));
      end
    end
  end

  // State register, so that the parity select and the macro output delay
  // are not in front of the binner and normalizer subtractions
  always_ff @(posedge clk) begin
    state_x <= read_odd ? rdata[1] : rdata[0];
    state_y <= read_odd ? rdata[3] : rdata[2];
  end

endmodule
