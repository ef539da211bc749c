# Spare cells and every other standard cell of a routed level, for spare_reach_check.py

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(SPARE_OUT) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isEndCap] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
  set kind [expr { [regexp {^spare_\d+_} [$inst getName]] ? "spare" : "cell" }]
  puts $out [format "%s %s %s %.3f %.3f %s %s %d" $kind [$inst getName] [$master getName] $x $y \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [expr { [$master getWidth] * [$master getHeight] }]]
}
close $out
puts "units $units"
