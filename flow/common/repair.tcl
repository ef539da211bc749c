# Repair helpers shared by both levels

# Hold repair with the kit's hold cells only. The hold cells are on the
# don't-use list for every other step, since setup repair and slew repair
# would otherwise pick the smallest RVT buffer as the cheapest rebuffer that
# meets the estimate. Here they are freed and every other buffer is barred for
# the call, and afterwards the sets change places again.
proc rfib_repair_hold { args } {
  set hold_cells [get_lib_cells $::env(KIT_HOLD_CELLS)]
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
  unset_dont_use $hold_cells
  set_dont_use $barred
  repair_timing -hold {*}$args
  unset_dont_use $barred
  set_dont_use $hold_cells
}
