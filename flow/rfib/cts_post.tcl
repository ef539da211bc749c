# Top after the tree: spectrum buffers onto the register tree, then repair

source $::env(RFIB_FLOW)/common/repair.tcl
set block [ord::get_db_block]

# A clock net is on the ungated tree when only buffers lie between it and clk
proc rfib_on_root_tree { net } {
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "clk" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Leaf nets of the ungated tree, by the flops they reach
set leaves {}
set checked {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" || ![[$inst getMaster] isSequential] } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net == "NULL" } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $checked $name] } {
    dict set checked $name [rfib_on_root_tree $net]
  }
  if { [dict get $checked $name] } {
    lappend leaves [list {*}[$inst getLocation] $net]
  }
}

# Each spectrum buffer takes the leaf net of the nearest such flop
foreach entry $::rfib_buffer_clocks {
  lassign $entry name
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  utl::info FLW 732 [format "Clock tree: %s/clk on %s, %.1f um from its flop" \
    $name [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# Port budgets now count from the tree's mean arrival, so the SDC is read again
set ::clock_tree_built 1
source $::env(RFIB_TOP_SDC)
estimate_parasitics -placement

write_db $::env(RESULTS_DIR)/4_1_tree.odb

puts "Clock tree before repair"
report_clock_latency -include_internal_latency -clocks clk
report_clock_skew -include_internal_latency
report_worst_slack -max
report_worst_slack -min

# Repair, hold with the kit's hold cells only
repair_timing -setup -setup_margin $::env(RFIB_CTS_SETUP_MARGIN) -repair_tns 100 -verbose
rfib_repair_hold -hold_margin $::env(RFIB_CTS_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree after repair"
report_tns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
