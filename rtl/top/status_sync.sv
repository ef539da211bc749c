// Status transfer from the core to the ring domain. The core loads its bank
// from the counters whenever no exchange is in progress, and the ring copies
// it into the read-only registers on the synchronized request.
module status_sync #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] core_status,

  input  logic             ring_clk,
  input  logic             ring_rst_n,
  output logic [WIDTH-1:0] ring_status
);

  // Core side
  logic             request;
  logic             core_acknowledge;
  logic             start;
  logic [WIDTH-1:0] bank;
  logic             ring_request;
  logic             acknowledge;
  logic             capture;

  assign start = !request && !core_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (core_acknowledge) begin
      request <= 1'b0;
    end
  end

  // The bank has no reset and the acknowledge synchronizer resets high, so
  // after a core reset the bank is not reloaded before the ring has been seen
  // with its acknowledge low.
  always_ff @(posedge clk) begin
    if (start) begin
      bank <= core_status;
    end
  end

  bit_sync #(.RESET_VALUE(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (core_acknowledge)
  );

  // Ring side
  bit_sync #(.RESET_VALUE(0)) u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (request),
    .q     (ring_request)
  );

  assign capture = ring_request && !acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
      ring_status <= '0;
    end else if (capture) begin
      acknowledge <= 1'b1;
      ring_status <= bank;
    end else if (!ring_request) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
