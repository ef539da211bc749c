# Clock groups off, lanes and spectrum buffers off the clock net while the
# tree is built

source [file join [file dirname $::env(RFIB_CLOCK_GROUPS)] clock_groups.tcl]
rfib_unset_clock_groups

# The tree builder puts macros on a macro tree of their own. With the lanes
# there, that tree spread from the north mouth to the clock gates in the
# south band, reached the lanes at 500 ps and held the register tree back
# with a chain of 19 delay buffers (about 450 ps at SS). The lanes get their
# own branch at the crossing after the tree (clock_tree.tcl). The spectrum
# buffers would be clocked well ahead of the flops around them, which costs
# hold buffers on every macro input, so they go onto the register tree.
set ::rfib_held_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "fakeram_256x64" || $master == "rfib_lane" } {
    set pin [$inst findITerm clk]
    lappend ::rfib_held_clock_pins [list [$inst getName] $master [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 731 "Clock tree: [llength $::rfib_held_clock_pins] lane and buffer clock pins held off the clock net"
