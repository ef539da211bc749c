# Worst slack at each endpoint of an ECO's cone, setup at SS or hold at FF,
# with the sign-off SDC and extracted parasitics
# TIMING_CORNER=SS|FF TIMING_ODB=6_final.odb TIMING_SPEF=SS.spef \
#   TIMING_ENDPOINTS="u_normalizer_x/level*/D u_normalizer_x/flag*/D" openroad -no_init -exit scripts/eco_endpoints.tcl

set corner $::env(TIMING_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {LVT RVT} {
    foreach library [glob -directory $library_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $library_dir/fakeram_256x128.lib
read_liberty $library_dir/fakeregfile_128x64.lib
read_db $::env(TIMING_ODB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/rfib_lane_func.sdc

set side [expr { $corner == "FF" ? "min" : "max" }]
report_worst_slack -$side -digits 1
foreach pattern $::env(TIMING_ENDPOINTS) {
  foreach pin [get_pins $pattern] {
    set path [find_timing_paths -to $pin -path_delay $side]
    puts [format "%s %s %.1f" $side [get_full_name $pin] [get_property $path slack]]
  }
}
