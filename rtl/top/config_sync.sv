// Configuration transfer from the ring domain to the core. The ring loads a
// bank from its registers and raises request, the core copies the bank on the
// synchronized request and answers with acknowledge, and the bank stays
// unchanged until the four-phase exchange is over. A transfer starts after a
// register write, and also whenever the core reports that it has no valid
// copy, which covers a reset of either domain alone.
module config_sync #(
  parameter int               WIDTH = 60,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic [WIDTH-1:0] ring_config,
  input  logic             ring_written,
  output logic             ring_config_valid,

  input  logic             clk,
  input  logic             rst_n,
  output logic [WIDTH-1:0] core_config
);

  // Ring side
  logic             request;
  logic             pending;
  logic             start;
  logic             ring_acknowledge;
  logic [WIDTH-1:0] bank;

  assign start = (pending || !ring_config_valid) && !request && !ring_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= ring_written || (pending && !start);
      if (start) begin
        request <= 1'b1;
      end else if (ring_acknowledge) begin
        request <= 1'b0;
      end
    end
  end

  // The bank has no reset, so that a ring reset cannot change it under a
  // capture that the core has already started.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      bank <= ring_config;
    end
  end

  // Core side
  logic core_request;
  logic acknowledge;
  logic capture;
  logic config_valid;

  bit_sync #(.RESET_VALUE(0)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (core_request)
  );

  assign capture = core_request && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      config_valid <= 1'b0;
      core_config <= RESET_VALUE;
    end else begin
      if (capture) begin
        acknowledge <= 1'b1;
        config_valid <= 1'b1;
        core_config <= bank;
      end else if (!core_request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Back to the ring. The acknowledge synchronizer resets high, so that after
  // a ring reset no transfer starts before the core's acknowledge is seen low.
  bit_sync #(.RESET_VALUE(1)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (ring_acknowledge)
  );

  bit_sync #(.RESET_VALUE(0)) u_valid_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_valid),
    .q     (ring_config_valid)
  );

endmodule
