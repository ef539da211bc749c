# Clock groups before the tree: each group's clock pins get the latency that
# the previous routed run measured, against the clock's mean register arrival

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

proc rfib_apply_clock_groups { table } {
  source $table
  foreach entry $clock_group_table {
    lassign $entry clock kind instance latency
    set_clock_latency $latency [rfib_clock_group_pins $clock $kind $instance]
  }
}

# Once the tree is built, every group's latency goes. Branch pins are found
# from the gate's output net, so this runs before the tree buffers it.
proc rfib_unset_clock_groups { table } {
  source $table
  set pins {}
  foreach entry $clock_group_table {
    lassign $entry clock kind instance latency
    if { $kind == "branch" } {
      continue
    }
    lappend pins {*}[rfib_clock_group_pins $clock $kind $instance]
  }
  unset_clock_latency $pins
  unset_clock_latency [all_registers -clock_pins]
}
