# Every load of a net, through the buffers and inverters that repair put on
# it, with masters and places: where an ECO must cut a signal
# FANOUT_ODB=6_final.odb FANOUT_NETS="u_normalizer_x/_0723_" openroad -no_init -exit scripts/eco_fanout.tcl

read_db $::env(FANOUT_ODB)
set block [ord::get_db_block]

proc place { inst } {
  lassign [$inst getLocation] x y
  format "(%.1f, %.1f)" [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]
}

proc loads { net indent } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    puts "$indent[$inst getName]/[[$iterm getMTerm] getName] $master [place $inst]"
    if { [string match BUF* $master] || [string match INV* $master] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          puts "$indent  -> [[$output getNet] getName]"
          loads [$output getNet] "$indent    "
        }
      }
    }
  }
}

foreach name $::env(FANOUT_NETS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    puts "FAIL eco_fanout: no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      puts "$name driven by [$driver getName] [[$driver getMaster] getName] [place $driver]"
    }
  }
  loads $net "  "
}
