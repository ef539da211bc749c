# Pre-route parasitic estimates of a global-routed database, written as SPEF

foreach name {GRT_DB RC_TABLE LIBERTY OUT_DIR} {
  if { ![info exists ::env($name)] } {
    puts "ERROR: $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(GRT_DB)

# kit table first, so that vias and anything the fit left out keep its values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/kit_grt.spef

source $::env(RC_TABLE)
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/fit_grt.spef
estimate_parasitics -placement -spef_file $::env(OUT_DIR)/fit_place.spef
