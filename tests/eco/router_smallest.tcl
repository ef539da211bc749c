# Smallest ECO for the router: one two-pin net of a routed lane loses its
# wire, and detailed_route runs on the whole block as the flow would run it.
# ROUTER_IN=6_final.odb ROUTER_OUT=folder openroad -threads 8 -no_init -exit tests/eco/router_smallest.tcl

read_db $::env(ROUTER_IN)
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M6 0.10
set_routing_layers -clock M4-M6
set_routing_layers -signal M2-M6
global_route -start_incremental

# The 5000th routed two-pin signal net
set count 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" || [$net getWire] == "NULL" } {
    continue
  }
  if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
    continue
  }
  incr count
  if { $count == 5000 } {
    break
  }
}
puts "net [$net getName]"
foreach iterm [$net getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $net
  }
}
odb::dbWire_destroy [$net getWire]
global_route -end_incremental

detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ROUTER_OUT)/drc.rpt
write_def $::env(ROUTER_OUT)/6_final.def
