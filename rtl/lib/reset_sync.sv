// Reset synchronizer: asynchronous assertion, two-flop release
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta <= 1'b1;
      stable <= meta;
    end
  end

  // Scan mode hands the port reset straight through so that the tester controls it.
  assign rst_n_sync = scan_mode ? rst_n_async : stable;

endmodule
