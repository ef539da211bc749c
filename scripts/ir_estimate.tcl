# Static IR estimate of a lane grid, used to choose the grid before a run
# env: IR_ODB, IR_PDN (grid to rebuild, optional), IR_SOURCES or IR_FEED,
#      IR_POWER (instance power TSV), IR_SCALE, IR_VOLTS, IR_OUT
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# No Liberty is read: the solver then takes only the given instance powers.
# Sheet resistance from the platform's RC table: ohm per um at the minimum
# width times that width, and via resistance per cut (kohm in the table).
set f [open $::env(PLATFORM_DIR)/setRC.tcl]
while { [gets $f line] >= 0 } {
  if { [regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer r] } {
    set l [$tech findLayer $layer]
    $l setResistance [expr { $r * 1000.0 * [$l getWidth] / double($dbu) }]
  } elseif { [regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer r] } {
    [$tech findLayer $layer] setResistance [expr { $r * 1000.0 }]
  }
}
close $f

if { [info exists ::env(IR_PDN)] && $::env(IR_PDN) != "" } {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
  }
  source $::env(IR_PDN)
  pdngen
}

# Pins become plain wires, and the feed points become the only pins
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
  }
}

# Feed points: a file of NET LAYER X Y lines (IR_SOURCES), or the crossings
# of each rail's M7 straps with horizontal straps above at Y0 + k * PITCH
# (IR_FEED = {NET Y0 PITCH ...}).
set sources {}
if { [info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) != "" } {
  set f [open $::env(IR_SOURCES)]
  while { [gets $f line] >= 0 } {
    if { [string trim $line] == "" } continue
    lappend sources $line
  }
  close $f
} else {
  set die [$block getDieArea]
  foreach {name y0 pitch} $::env(IR_FEED) {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [[$sbox getTechLayer] getName] != "M7" } continue
        if { [$sbox getDY] < [$sbox getDX] } continue
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu }]
        for { set y $y0 } { $y * $dbu < [$die yMax] } { set y [expr { $y + $pitch }] } {
          if { $y * $dbu > [$sbox yMin] && $y * $dbu < [$sbox yMax] } {
            lappend sources [list $name M7 $x $y]
          }
        }
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach bterm [$net getBTerms] { foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin } }
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm == "" } { set bterm [odb::dbBTerm_create $net ${name}_feed] }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  set count 0
  foreach s $sources {
    lassign $s sn layer x y
    if { $sn != $name } continue
    set h [expr { int(0.272 * $dbu) }]
    set xi [expr { int($x * $dbu) }]
    set yi [expr { int($y * $dbu) }]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$xi-$h}] [expr {$yi-$h}] [expr {$xi+$h}] [expr {$yi+$h}]
    incr count
  }
  puts "IR estimate: $count feed points on $name"
  if { $count == 0 } { error "IR estimate: no feed point on $name" }
}

# IR_SCALE scales the powers, say to a total from another corner or workload
set scale [expr { [info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.0 }]
set f [open $::env(IR_POWER)]
gets $f
set n 0
while { [gets $f line] >= 0 } {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set inst [$block findInst $name]
  if { $inst == "NULL" } { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if { $inst == "NULL" } continue
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { [lindex $fields end] * $scale }]
  incr n
}
close $f
puts "IR estimate: power for $n instances"
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr { $name == "VDD" ? $::env(IR_VOLTS) : 0 }]
  analyze_power_grid -net $name -voltage_file $::env(IR_OUT)/$name.voltage.csv
}
