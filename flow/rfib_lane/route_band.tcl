# Port band blockages for the detailed router

# The lane routes nothing in the outer 0.288 um of its west edge, pins
# included, so the top's wires reach the pins there without meeting the
# lane's own. The global router would count the band's M4 tracks as lost for
# the whole first column of its grid, where every port enters (93 overflows
# in run r7), so only the detailed router sees the blockages. final_pre.tcl
# takes them off before the abstract is written, since the abstract would
# otherwise show the band as blocked.
set block [ord::get_db_block]
set band [expr { round(0.288 * [$block getDbUnitsPerMicron]) }]
set die_height [[$block getDieArea] yMax]
foreach layer {M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] 0 0 $band $die_height
}
utl::info FLW 740 "Port band: routing blockages on M2 to M6 over the outer 0.288 um of the west edge"
