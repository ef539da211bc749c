# Scan flops for the top, leaving the synchronizers out of the chains

source $::env(RFIB_FLOW)/common/scan.tcl
rfib_scan_swap {u_core_reset/* u_ring_reset/* */u_request_sync/* */u_acknowledge_sync/* */u_valid_sync/*}
