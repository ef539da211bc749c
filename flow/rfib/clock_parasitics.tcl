# Clock nets at global route, estimated with layer capacitances of their own

# The level's RC table is fitted to all nets, and signal nets outnumber clock
# nets about fifty to one. On c4's top the estimate gave the clock nets 33% more
# capacitance than extraction (59% more on the root nets, which carry the
# tree's double-spacing rule), with the same length and layers. Every sink was
# then clocked 8 to 59 ps late at FF, and the spread made hold repair buffer
# paths whose capture clock only looked late. The values are the level's table
# scaled by c4's extracted capacitance over its estimate, per layer and class,
# in fF/um. Resistance stays as the table gives it.
set ::rfib_clock_capacitance {
  ndr     {M2 0.095 M3 0.097 M4 0.100 M5 0.114 M6 0.058 M7 0.087}
  default {M2 0.131 M3 0.137 M4 0.105 M5 0.164 M6 0.093 M7 0.140}
}

# Clock nets: from every register and macro clock pin back through the
# tree's buffers, inverters and clock gates to the root. The nets that the
# tree hook adds to the lanes and the spectrum buffers carry no CLOCK type.
proc rfib_clock_nets { } {
  set block [ord::get_db_block]
  set pending {}
  foreach pin [all_registers -clock [all_clocks] -clock_pins] {
    lappend pending [[sta::sta_to_db_pin $pin] getNet]
  }
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] == "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $pin != {} && [get_property $pin is_clock] } {
        lappend pending [$iterm getNet]
      }
    }
  }

  set seen [dict create]
  while { $pending != {} } {
    set pending [lassign $pending net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      lappend pending [[$inst findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      lappend pending [[$inst findITerm CLK] getNet]
    }
  }

  set classes [dict create ndr {} default {}]
  dict for {name net} $seen {
    set class [expr { [$net getNonDefaultRule] != "NULL" ? "ndr" : "default" }]
    dict lappend classes $class [string map {\\ {}} $name]
  }
  return $classes
}

proc rfib_set_capacitance { table } {
  foreach {layer capacitance} $table {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set resistance [est::layer_resistance $tech_layer [lindex [sta::scenes] 0]]
    set resistance [sta::resistance_sta_ui [expr { $resistance * [sta::distance_ui_sta 1.0] }]]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
}

# With several corners the estimator writes one SPEF a corner and adds the
# corner's name to the file name
proc rfib_estimate_spef { stem } {
  estimate_parasitics -global_routing -spef_file $stem.spef
  set files [dict create]
  set corners [sta::scenes]
  if { [llength $corners] == 1 } {
    dict set files $corners $stem.spef
  } else {
    foreach corner $corners {
      dict set files $corner ${stem}_$corner.spef
    }
  }
  return $files
}

proc rfib_spef_name { line } {
  return [string map {\\ {}} [lindex [split $line] 1]]
}

# Blocks of the named nets in one SPEF
proc rfib_spef_blocks { file names } {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set blocks [dict create]
  set input [open $file r]
  set name {}
  while { [gets $input line] >= 0 } {
    if { [string match {[*]D_NET *} $line] } {
      set name [rfib_spef_name $line]
      if { ![dict exists $wanted $name] } {
        set name {}
      }
    }
    if { $name != {} } {
      dict append blocks $name "$line\n"
    }
    if { [string match {[*]END*} $line] } {
      set name {}
    }
  }
  close $input
  return $blocks
}

# Copy a SPEF with the given blocks in place of the nets' own, and return how
# many were replaced
proc rfib_merge_spef { source target blocks } {
  set input [open $source r]
  set output [open $target w]
  set replaced 0
  set skip 0
  while { [gets $input line] >= 0 } {
    if { [string match {[*]D_NET *} $line] } {
      set name [rfib_spef_name $line]
      if { [dict exists $blocks $name] } {
        puts -nonewline $output [dict get $blocks $name]
        incr replaced
        set skip 1
      }
    }
    if { !$skip } {
      puts $output $line
    }
    if { [string match {[*]END*} $line] } {
      set skip 0
    }
  }
  close $input
  close $output
  return $replaced
}

# Call after estimate_parasitics -global_routing and before repair. The whole
# design is estimated with the level's table and again with each clock class's
# table, and the clock nets' blocks of the second are read back over the
# first. The level's table is then restored, because repair estimates every
# net that it changes with the table that is set. A later
# estimate_parasitics undoes this, so call it again after one.
proc rfib_clock_parasitics { work_dir } {
  set classes [rfib_clock_nets]
  set count [llength [concat {*}[dict values $classes]]]
  if { $count == 0 } {
    error "rfib_clock_parasitics: no clock net found, so the tree is missing"
  }

  set signal_files [rfib_estimate_spef $work_dir/grt_signal]
  set blocks [dict create]
  dict for {class names} $classes {
    rfib_set_capacitance [dict get $::rfib_clock_capacitance $class]
    dict for {corner file} [rfib_estimate_spef $work_dir/grt_$class] {
      if { ![dict exists $blocks $corner] } {
        dict set blocks $corner {}
      }
      dict set blocks $corner [dict merge [dict get $blocks $corner] [rfib_spef_blocks $file $names]]
      file delete $file
    }
  }
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing

  # Merged estimate by corner
  dict for {corner file} $signal_files {
    set merged $work_dir/grt_clock_$corner.spef
    set replaced [rfib_merge_spef $file $merged [dict get $blocks $corner]]
    file delete $file
    if { $replaced != $count } {
      error "rfib_clock_parasitics: $replaced of $count clock nets replaced in $merged"
    }
    if { [llength [sta::scenes]] == 1 } {
      read_spef $merged
    } else {
      read_spef -corner $corner $merged
    }
  }
  puts "Clock nets estimated with their own capacitance: [llength [dict get $classes ndr]] with a non-default rule, [llength [dict get $classes default]] without"
}
