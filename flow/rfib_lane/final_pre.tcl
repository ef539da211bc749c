# Port band blockages off before 6_final.odb and the abstract

set block [ord::get_db_block]
set band [expr { round(0.288 * [$block getDbUnitsPerMicron]) }]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] == 0 && [$box xMax] == $band } {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if { $removed != 5 } {
  error "Port band: $removed blockages found, 5 expected"
}
utl::info FLW 741 "Port band: $removed routing blockages removed"
