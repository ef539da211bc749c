# Repair helpers shared by both levels

# Hold repair with the kit's hold cells only. The hold cells are on the
# don't-use list for every other step, since setup repair and slew repair
# would otherwise pick the smallest RVT buffer as the cheapest rebuffer that
# meets the estimate. Here they are freed and every other buffer is barred for
# the call, and afterwards the sets change places again.
#
# With -si_margin, the scan flops' SI pins are repaired to a margin of their
# own in a second pass. The first pass repairs every other endpoint with the
# SI hold checks taken out by a false path that covers hold only.
proc rfib_repair_hold { args } {
  set si_margin {}
  if { [set position [lsearch -exact $args -si_margin]] >= 0 } {
    set si_margin [lindex $args [expr { $position + 1 }]]
    set args [lreplace $args $position [expr { $position + 1 }]]
  }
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
  if { $si_margin == {} } {
    repair_timing -hold {*}$args
  } else {
    set si_pins [get_pins -quiet -hierarchical */SI]
    set_false_path -hold -to $si_pins
    repair_timing -hold {*}$args
    unset_path_exceptions -hold -to $si_pins
    set position [lsearch -exact $args -hold_margin]
    set args [lreplace $args $position [expr { $position + 1 }] -hold_margin $si_margin]
    repair_timing -hold {*}$args
  }
  unset_dont_use $barred
  set_dont_use $hold_cells
}
