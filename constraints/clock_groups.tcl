# Clock groups from the end of the floorplan to the tree: each group's clock
# pins get the latency that the previous routed run measured, against the
# clock's mean register arrival

proc rfib_clock_group_pins { clock kind instance } {
  switch $kind {
    free {
      set pins {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if { [string match "*DFF*" $master] || [string match "SDF*" $master] || [string match "DLL*" $master] } {
          lappend pins $pin
        }
      }
    }
    gate {
      set pins [get_pins $instance/CLK]
    }
    branch {
      set pins [get_pins -of_objects [get_nets -of_objects [get_pins $instance/GCLK]] -filter "direction == input"]
    }
    macro {
      set pins [get_pins -of_objects [get_cells $instance] -filter "is_clock == 1"]
    }
    lane {
      set pins [get_pins $instance/clk]
    }
  }
  if { [llength $pins] == 0 } {
    error "clock group $kind $instance has no clock pin"
  }
  return $pins
}

# Every clock gate and memory of the netlist must have an entry. A new one
# would otherwise keep zero latency without a word, and its enable and memory
# paths would be judged up to 160 ps off before the tree.
proc rfib_check_clock_group_table { table_entries } {
  set listed {}
  foreach entry $table_entries {
    lassign $entry clock kind instance latency
    if { $kind == "gate" || $kind == "macro" } {
      lappend listed $instance
    }
  }
  set missing {}
  foreach cell [get_cells -hierarchical *] {
    if { [string match ICG* [get_property $cell ref_name]] || [get_property $cell is_memory] } {
      set name [get_full_name $cell]
      if { [lsearch -exact $listed $name] < 0 } {
        lappend missing $name
      }
    }
  }
  if { [llength $missing] > 0 } {
    error "clock groups: [llength $missing] clock gates or memories have no entry in the table: [join $missing {, }]"
  }
}

# A lane's entry holds only while the lane's view times its outputs from its
# own clock tree (max_clock_tree_path). An abstract of the placed lane has no
# such arc and times them from an ideal clock, so the lane pins keep zero.
proc rfib_lane_view_has_tree { } {
  if { ![info exists ::env(RFIB_LANE_LIB)] || ![file readable $::env(RFIB_LANE_LIB)] } {
    return 0
  }
  set view [open $::env(RFIB_LANE_LIB)]
  set text [read $view]
  close $view
  return [regexp {timing_type\s*:\s*"?max_clock_tree_path} $text]
}

proc rfib_apply_clock_groups { table } {
  source $table
  rfib_check_clock_group_table $clock_group_table
  set lane_tree [rfib_lane_view_has_tree]
  foreach entry $clock_group_table {
    lassign $entry clock kind instance latency
    if { $kind == "lane" && !$lane_tree } {
      puts "Clock groups: $instance keeps zero latency, the lane view has no max_clock_tree_path arc"
      continue
    }
    set_clock_latency $latency [rfib_clock_group_pins $clock $kind $instance]
  }
}

# Before the tree is built, every latency on a pin goes, so that the tree
# builder and everything after it time the tree itself. That takes in the
# branch pins and any pin that took over a latency when the netlist changed.
proc rfib_unset_clock_groups { } {
  unset_clock_latency [get_pins -hierarchical *]
}
