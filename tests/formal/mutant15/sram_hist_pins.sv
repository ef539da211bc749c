// Histogram macro wrapper as an empty box, so that its pins become ports of the bank

(* blackbox *)
module sram_hist (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
endmodule
