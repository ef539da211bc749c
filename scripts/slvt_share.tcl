# SLVT share of one level's cells
# SLVT_ODB=DATABASE openroad -no_init -exit scripts/slvt_share.tcl

set limit_pct 25.0

if { ![info exists ::env(SLVT_ODB)] || ![file readable $::env(SLVT_ODB)] } {
  puts "FAIL slvt_share: no readable database in SLVT_ODB"
  exit 1
}
read_db $::env(SLVT_ODB)
set block [ord::get_db_block]

# Count logic cells by flavor. Macros, hardened lanes and the physical-only
# cells (taps, fillers, decaps) are left out, since counting fillers would
# dilute the share.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
set counts [dict create R 0 L 0 SL 0]
set unknown {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  if { [lsearch -exact $physical_types [$master getType]] >= 0 } {
    continue
  }
  set name [$master getName]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] } {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
  incr cells
}

if { [llength $unknown] > 0 } {
  puts "FAIL slvt_share: [llength $unknown] cells of no known flavor, first [lindex $unknown 0]"
  exit 1
}
if { $cells == 0 } {
  puts "FAIL slvt_share: no logic cells in [$block getName]"
  exit 1
}

set share [expr { 100.0 * [dict get $counts SL] / $cells }]
puts [format "%s: %d cells, RVT %d, LVT %d, SLVT %d" [$block getName] $cells \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
if { $share > $limit_pct } {
  puts [format "FAIL slvt_share: %s %.1f%% SLVT, limit %.0f%%" [$block getName] $share $limit_pct]
  exit 1
}
puts [format "PASS slvt_share: %s %.1f%% SLVT, limit %.0f%%" [$block getName] $share $limit_pct]
