# Hold cells and don't-use cells in a placed or routed block

# Cell lists of the kit set-up, first column of each line
proc rfib_kit_list { name } {
  set file [open [file join [file dirname [info script]] .. flow kit $name]]
  set cells {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    lappend cells [lindex $line 0]
  }
  close $file
  return $cells
}

set rfib_hold_cells [rfib_kit_list hold_cells.txt]
set rfib_dont_use_cells [rfib_kit_list dont_use.txt]

# The flow places some don't-use masters itself. The scan swap turns each
# DFFHQNx1 to x3 into the SDFH of the same drive, the clock_gate wrapper
# instantiates ICGx1_ASAP7_75t_R, and the filler cells (CORE_SPACER) match
# the fractional-drive patterns. Any other SDF or ICG master, such as SDFHx4,
# comes from sizing and counts.
proc rfib_placed_on_purpose { master } {
  return [expr { [regexp {^SDFHx[123]_ASAP7_75t_[LRS]$} [$master getName]] || \
                 [$master getName] == "ICGx1_ASAP7_75t_R" || [$master getType] == "CORE_SPACER" }]
}

# Returns the hold cells that hold repair (which names them hold*) did not
# place and the don't-use cells, as two lists of "instance (master)".
proc rfib_kit_cell_faults { block } {
  global rfib_hold_cells rfib_dont_use_cells
  set hold_misused {}
  set dont_use_placed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set leaf [lindex [split [$inst getName] /] end]
    if { [lsearch -exact $rfib_hold_cells $master_name] >= 0 } {
      if { ![string match hold* $leaf] } {
        lappend hold_misused "[$inst getName] ($master_name)"
      }
      continue
    }
    if { [rfib_placed_on_purpose $master] } {
      continue
    }
    foreach pattern $rfib_dont_use_cells {
      if { [string match $pattern $master_name] } {
        lappend dont_use_placed "[$inst getName] ($master_name)"
        break
      }
    }
  }
  return [list $hold_misused $dont_use_placed]
}
