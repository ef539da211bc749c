// Two hist_bank copies, the true one and the mutated one, on shared inputs

module mutant15_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         inc_valid,
  input  logic [7:0]   inc_addr,
  input  logic [7:0]   inc_select,
  input  logic         maint_read,
  input  logic         maint_write,
  input  logic [7:0]   maint_addr,
  input  logic [127:0] maint_wdata,
  input  logic [127:0] sram_rdata
);

  // Frame and sweep as the lane makes them
  logic [1:0] frame_phase;
  logic       sweep;
  logic [6:0] sweep_frame;

  lane_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_phase (frame_phase),
    .sweep       (sweep),
    .sweep_frame (sweep_frame),
    .ready       ()
  );

  // True bank
  logic         true_ce;
  logic         true_we;
  logic [7:0]   true_addr;
  logic [127:0] true_wdata;
  logic [127:0] true_return;

  hist_bank u_true (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_phase (frame_phase),
    .sweep       (sweep),
    .sweep_frame (sweep_frame),
    .inc_valid   (inc_valid),
    .inc_addr    (inc_addr),
    .inc_select  (inc_select),
    .maint_read  (maint_read),
    .maint_write (maint_write),
    .maint_addr  (maint_addr),
    .maint_wdata (maint_wdata),
    .return_word (true_return),
    .sram_ce     (true_ce),
    .sram_we     (true_we),
    .sram_addr   (true_addr),
    .sram_wdata  (true_wdata),
    .sram_rdata  (sram_rdata)
  );

  // Mutated bank
  logic         mutated_ce;
  logic         mutated_we;
  logic [7:0]   mutated_addr;
  logic [127:0] mutated_wdata;
  logic [127:0] mutated_return;

  hist_bank_mutated u_mutated (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_phase (frame_phase),
    .sweep       (sweep),
    .sweep_frame (sweep_frame),
    .inc_valid   (inc_valid),
    .inc_addr    (inc_addr),
    .inc_select  (inc_select),
    .maint_read  (maint_read),
    .maint_write (maint_write),
    .maint_addr  (maint_addr),
    .maint_wdata (maint_wdata),
    .return_word (mutated_return),
    .sram_ce     (mutated_ce),
    .sram_we     (mutated_we),
    .sram_addr   (mutated_addr),
    .sram_wdata  (mutated_wdata),
    .sram_rdata  (sram_rdata)
  );

  // Start-up
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  // Each copy starts from its own unknown state. The first cycle is in reset,
  // and the comparison starts after the second edge, by which the registers
  // without reset (read_word, active_addr, active_select) have loaded from
  // shared inputs. Reset is free after the first cycle.
  always_comb begin
    if (cycle == 2'd0) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (cycle == 2'd2) begin
      same_ce: assert (mutated_ce == true_ce);
      same_we: assert (mutated_we == true_we);
      same_addr: assert (mutated_addr == true_addr);
      same_wdata: assert (mutated_wdata == true_wdata);
      same_return: assert (mutated_return == true_return);
    end
  end

endmodule
