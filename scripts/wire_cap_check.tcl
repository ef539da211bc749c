# Pre-route parasitic estimates of a global-routed database, written as SPEF

foreach name {GRT_DB RC_FILE LIBERTY OUT_DIR} {
  if { ![info exists ::env($name)] } {
    puts "ERROR: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(GRT_DB)

# Optional global route again with other layer adjustments, on the lane flow's
# settings. Overflow stops it, as it stops the flow.
if { [info exists ::env(GRT_ADJUST)] } {
  read_sdc $::env(GRT_SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  set_routing_layers -signal $::env(GRT_LAYERS)
  set_routing_layers -clock $::env(GRT_CLOCK_LAYERS)
  foreach {layer value} $::env(GRT_ADJUST) {
    set_global_routing_layer_adjustment $layer $value
  }
  pin_access
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10 -verbose \
    -congestion_report_file $::env(OUT_DIR)/congestion.rpt
}

# kit table alone, for comparison
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/kit_grt.spef

# the flow's own estimates
source $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/flow_grt.spef
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/flow_place.spef
