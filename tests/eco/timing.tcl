# Setup or hold of a routed lane at one corner, on its extracted parasitics
# TIMING_RESULTS=results/asap7/rfib_lane/base TIMING_CORNER=SS|FF [TIMING_TO="PIN ..."] \
#   openroad -no_init -exit tests/eco/timing.tcl

set corner [expr { [info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS" }]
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
read_db $::env(TIMING_RESULTS)/6_final.odb
read_spef $::env(TIMING_RESULTS)/6_final.spef

# Functional mode as signed off, whose SDC sets the 5% OCV
set ::clock_tree_built 1
set sdc [expr { [info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "[file dirname [info script]]/../../constraints/rfib_lane_func.sdc" }]
read_sdc $sdc

puts "corner $corner, sdc [file tail $sdc]"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
if { [info exists ::env(TIMING_TO)] } {
  foreach pin [regexp -inline -all {\S+} $::env(TIMING_TO)] {
    report_checks -path_delay max -to [get_pins $pin] -fields {fanout capacitance slew} -digits 2
  }
}
report_checks -path_delay max -group_path_count 8 -format end -digits 2
report_checks -path_delay min -group_path_count 8 -format end -digits 2
