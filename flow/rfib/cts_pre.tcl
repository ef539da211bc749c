# Spectrum buffers off the clock net while the tree is built

# The tree builder puts every macro on one macro tree with the lanes and
# clocks the buffers well ahead of the flops around them, which costs hold
# buffers on every macro input. We take their clock pins off here, and
# cts_post.tcl hangs them on the register tree.
set ::rfib_buffer_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set pin [$inst findITerm clk]
    lappend ::rfib_buffer_clocks [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::info FLW 731 "Clock tree: [llength $::rfib_buffer_clocks] spectrum buffers held off the clock net"
