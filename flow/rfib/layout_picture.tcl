# Rectangles of a placed top for layout_picture.py: die, macros, cells, blockages, pins
# openroad -no_init -exit layout_picture.tcl, with TOP_ODB and RECTS set

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(RECTS) w]
proc put { out kind box } {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    put $out macro [$inst getBBox]
  } elseif { [$master getType] == "CORE_WELLTAP" || [$master isEndCap] } {
    put $out tap [$inst getBBox]
  } else {
    put $out cell [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  put $out blockage [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    put $out pin [$pin getBBox]
  }
}
close $out
