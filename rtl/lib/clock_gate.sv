// Integrated clock gate for ASAP7

module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate, because the registers behind it reset synchronously
  // and would otherwise never see a clock edge while their domain is in reset.
  logic gate_enable;
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
