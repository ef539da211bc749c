# Clock groups on the floorplan's netlist

# Applied here rather than in the flow SDC, after eliminate_dead_logic and
# repair_tie_fanout. Latencies set on the synthesized netlist stayed on the
# pins of deleted flops, which the tie cells then took over by name.
source [file join [file dirname $::env(RFIB_CLOCK_GROUPS)] clock_groups.tcl]
rfib_apply_clock_groups $::env(RFIB_CLOCK_GROUPS)
