# Repair helpers shared by both levels

# Hold repair with the kit's hold cells only. Every other buffer is barred for
# the call and freed again afterwards, so setup repair keeps the full set.
proc rfib_repair_hold { args } {
  set barred {}
  foreach lib_cell [get_lib_cells {*/BUF* */HB*}] {
    set name [get_name $lib_cell]
    if { [lsearch -exact $::env(KIT_HOLD_CELLS) $name] >= 0 } {
      continue
    }
    set free 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set free 0
      }
    }
    if { $free } {
      lappend barred $lib_cell
    }
  }
  set_dont_use $barred
  repair_timing -hold {*}$args
  unset_dont_use $barred
}
