// Core status counters
module core_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        align_error,
  input  logic        epoch_start,
  input  logic        spectrum_sent,
  input  logic        burst_sent,
  output logic [15:0] spectra,
  output logic [15:0] bursts,
  output logic [15:0] align_errors,
  output logic [15:0] epochs
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectra <= '0;
      bursts <= '0;
      align_errors <= '0;
      epochs <= '0;
    end else begin
      if (spectrum_sent) begin
        spectra <= spectra + 16'd1;
      end
      if (spectrum_sent && burst_sent) begin
        bursts <= bursts + 16'd1;
      end
      if (align_error && align_errors != 16'hffff) begin
        align_errors <= align_errors + 16'd1;
      end
      if (epoch_start) begin
        epochs <= epochs + 16'd1;
      end
    end
  end

endmodule
