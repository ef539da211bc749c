# Boxes of the die, macros, cells, fences and pins, for layout_picture.py

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set out [open $::env(LAYOUT_BOXES) w]

proc put_box { out kind name box } {
  puts $out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $out die - [$block getDieArea]
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    put_box $out fence [$region getName] $boundary
  }
}
foreach inst [$block getInsts] {
  set kind [expr { [[$inst getMaster] isBlock] ? "macro" : "cell" }]
  put_box $out $kind [$inst getName] [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      put_box $out pin [$bterm getName] $box
    }
  }
}
close $out
