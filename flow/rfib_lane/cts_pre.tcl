# Lane before the clock tree: clock groups off, memories off the clock net

source [file join [file dirname $::env(RFIB_CLOCK_GROUPS)] clock_groups.tcl]
rfib_unset_clock_groups

# The tree builder would put the twelve memories on a macro tree of their own
# and clock them well ahead of the flops that read them. We take their clock
# pins off now and hang each one on the nearest register leaf after the tree.
set block [ord::get_db_block]
set ::lane_memory_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" && \
         [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::lane_memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Lane clock: [llength $::lane_memory_clock_pins] memory clock pins held back from the tree"
