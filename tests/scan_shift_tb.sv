// Scan shift through every chain of an rfib or rfib_lane netlist
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LANE
  localparam int CHAINS = 4;
`else
  localparam int CHAINS = 19;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int  MAX_CYCLES = 16384;
  localparam int  REPORT_LIMIT = 5;

  // Ports. Both clocks shift at 100 MHz in phase, and every functional
  // input is held idle.
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef LANE
  rfib_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_beat        (8'd0),
    .in_x           (16'd0),
    .in_y           (16'd0),
    .in_refresh     (1'b0),
    .cfg_clip_level (11'd0),
    .cfg_zero_mode  (1'b0),
    .out_valid      (),
    .out_x          (),
    .out_y          (),
    .out_x_flag     (),
    .out_y_flag     (),
    .out_ready      (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  rfib dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tvalid  (1'b0),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .m_axis_tvalid  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // Chain lengths in flops, from the plusargs length0 to lengthN
  int length [CHAINS];
  int longest = 0;
  int missing = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("no length for chain %0d", chain);
        value = 0;
        missing++;
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
  end

  // Shift a random pattern into every chain at once. The pattern bit that
  // enters at cycle t leaves after exactly `length` rising edges, inverted
  // once per flop, because SDFH has only QN and each QN feeds the next SI.
  bit history [CHAINS][MAX_CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int extra;
  int cycles;

  initial begin
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    #1;
    cycles = longest + extra;
    if (missing > 0 || longest == 0 || cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL chain lengths missing or out of range (longest %0d)", longest);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - length[chain]] ^ length[chain][0])) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       history[chain][cycle - length[chain]] ^ length[chain][0]);
            end
          end
        end
        history[chain][cycle] = $urandom;
        scan_in[chain] = history[chain][cycle];
      end
    end

    report();
  end

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               compared[chain], wrong[chain]);
      if (wrong[chain] > 0 || compared[chain] == 0) failed++;
    end
    if (failed > 0) begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN_SHIFT PASS %0d chains", CHAINS);
    end
    $finish;
  endtask

endmodule
