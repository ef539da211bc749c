// Reset synchronizer: two plain flops, asserted and released on a clock edge
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic meta;
  logic stable;

  // No asynchronous clear. The port reset is sampled like any other level, so
  // the synchronized reset is timed to every flop of the domain and all of
  // them enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    meta <= rst_n_async;
    stable <= meta;
  end

  // Scan mode hands the port reset straight through so that the tester controls it.
  assign rst_n_sync = scan_mode ? rst_n_async : stable;

endmodule
