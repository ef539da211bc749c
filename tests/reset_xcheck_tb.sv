// Four-state reset check of rfib: no control output unknown after reset
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam int  REPORT_LIMIT = 10;

  // A reset has acted once its synchronizer has passed it on (at once, since
  // it asserts asynchronously) and a clock gate's latch has opened for it,
  // with one cycle to spare. Outputs are checked from then on, through the
  // release and beyond.
  localparam int  ACT_CYCLES = 4;

  `include "rfib_dut.svh"

  // Clocks, started either at power-up or with the resets. Note that an
  // unknown gate enable makes an unknown edge, which Icarus takes as an edge,
  // so this bench cannot see a clock gate that misses its reset.
  logic clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Resets, each held low for exactly its minimum time. Both stay high
  // through the power-up interval so that every flop starts unknown and only
  // the reset itself can clear it.
  int      core_cycles;
  int      early_clocks;
  real     power_up_ns;
  real     ring_start_ns;
  realtime core_acted = 1.0e9;
  realtime ring_acted = 1.0e9;

  initial begin
    if (!$value$plusargs("cycles=%d", core_cycles)) core_cycles = 4000;
    if (!$value$plusargs("power_up_ns=%f", power_up_ns)) power_up_ns = 47.0;
    if (!$value$plusargs("ring_start_ns=%f", ring_start_ns)) ring_start_ns = 0.0;
    if (!$value$plusargs("early_clocks=%d", early_clocks)) early_clocks = 1;

    clocks_on = early_clocks != 0;
    #(power_up_ns);
    clocks_on = 1'b1;
    fork
      begin
        rst_n = 1'b0;
        core_acted = $realtime + ACT_CYCLES * CORE_PERIOD_NS;
        #(CORE_RESET_NS);
        rst_n = 1'b1;
      end
      begin
        #(ring_start_ns);
        ring_rst_n = 1'b0;
        ring_acted = $realtime + ACT_CYCLES * RING_PERIOD_NS;
        #(RING_RESET_NS);
        ring_rst_n = 1'b1;
      end
    join

    #(core_cycles * CORE_PERIOD_NS);
    report();
  end

  // Checks, sampled half a period after each rising edge
  int core_checked = 0;
  int ring_checked = 0;
  int core_unknown = 0;
  int ring_unknown = 0;

  // Icarus 13 can misjudge $isunknown of a concatenation, so each port is
  // tested alone.
  always @(negedge clk) begin
    if ($realtime > core_acted) begin
      core_checked++;
      if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(m_axis_tuser)) begin
        core_unknown++;
        if (core_unknown <= REPORT_LIMIT) begin
          $display("unknown at %0.1f ns: m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                   $realtime, m_axis_tvalid, m_axis_tlast, m_axis_tuser);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > ring_acted) begin
      ring_checked++;
      if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
        ring_unknown++;
        if (ring_unknown <= REPORT_LIMIT) begin
          $display("unknown at %0.1f ns: ring_out_valid %b ring_out_data %b",
                   $realtime, ring_out_valid, ring_out_data);
        end
      end
    end
  end

  // Verdict
  task automatic report();
    $display("core cycles checked %0d, unknown %0d", core_checked, core_unknown);
    $display("ring cycles checked %0d, unknown %0d", ring_checked, ring_unknown);
    if (core_checked == 0 || ring_checked == 0) begin
      $display("RESET_XCHECK FAIL nothing checked");
    end else if (core_unknown + ring_unknown > 0) begin
      $display("RESET_XCHECK FAIL %0d unknown cycles", core_unknown + ring_unknown);
    end else begin
      $display("RESET_XCHECK PASS 0 unknown cycles");
    end
    $finish;
  endtask

endmodule
