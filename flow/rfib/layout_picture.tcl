# Rectangles of a level for layout_picture.py, logic cells tagged by module
# openroad -no_init -exit layout_picture.tcl, with TOP_ODB and RECTS set, and
# USED_SPARES naming the spares that an ECO uses, if any

read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set out [open $::env(RECTS) w]

proc put { out kind name box } {
  puts $out "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put $out die - [$block getDieArea]
set used [expr { [info exists ::env(USED_SPARES)] ? $::env(USED_SPARES) : {} }]

# Fillers, decaps, taps and end caps cover every free site of a routed level
# and would hide the logic, so they are left out.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if { [$master isBlock] } {
    put $out macro $name [$inst getBBox]
    continue
  }
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isEndCap] } {
    continue
  }

  # cells of an RTL module carry its instance name, the flow's own cells a prefix
  if { [lsearch -exact $used $name] >= 0 } {
    put $out cell spare_used [$inst getBBox]
  } elseif { [regexp {^(u_[a-z_]+)/} $name -> module] } {
    put $out cell $module [$inst getBBox]
  } elseif { [string match {g_bank*} $name] } {
    put $out cell g_bank [$inst getBBox]
  } elseif { [regexp {^[a-z]+} $name prefix] } {
    put $out cell $prefix [$inst getBBox]
  } else {
    put $out cell other [$inst getBBox]
  }
}

foreach blockage [$block getBlockages] {
  put $out blockage - [$blockage getBBox]
}

foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach pin [$bterm getBPins] {
    put $out pin [$bterm getName] [$pin getBBox]
  }
}
close $out
