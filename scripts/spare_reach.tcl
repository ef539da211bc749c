# Spare cells, every other standard cell and the obstacles of a routed level, for spare_reach_check.py

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set out [open $::env(SPARE_OUT) w]

proc um { value } {
  global units
  return [format %.3f [expr { $value / $units }]]
}

set die [$block getDieArea]
puts $out "die - [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage - [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if { [$master isBlock] } {
    puts $out "macro [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [$master isEndCap] } {
    continue
  }
  set kind [expr { [regexp {^spare_\d+_} [$inst getName]] ? "spare" : "cell" }]
  puts $out [format "%s %s %s %s %s %s %s %s %s %d" $kind [$inst getName] [$master getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [expr { [$master getWidth] * [$master getHeight] }]]
  if { $kind == "spare" } {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set net [$iterm getNet]
      puts $out "pin [$inst getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
        [expr { $net == "NULL" ? "-" : [$net getName] }]"
    }
  }
}
close $out
puts "units $units"
