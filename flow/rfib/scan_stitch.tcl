# Top scan chains: two on clk, one on ring_clk

source $::env(RFIB_FLOW)/common/scan.tcl
rfib_scan_stitch {{16 clk} {17 clk} {18 ring_clk}}
