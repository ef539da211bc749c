# Copy of a routed top with one signal wire drawn across the south keep-out
# KEEPOUT_IN=6_final.odb KEEPOUT_OUT=COPY.odb openroad -no_init -exit tests/keepout_wire.tcl

read_db $::env(KEEPOUT_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep-out, 40 um square centred on the south edge
set die [$block getDieArea]
set half [expr { 20 * $dbu }]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
set y [expr { [$die yMin] + $half }]

# An output stream net, already routed
set victim NULL
foreach net [$block getNets] {
  if { [string match m_axis_tdata* [$net getName]] && [$net getWire] != "NULL" } {
    set victim $net
    break
  }
}
if { $victim == "NULL" } {
  puts "FAIL no routed m_axis_tdata net in $::env(KEEPOUT_IN)"
  exit 1
}

# M4 is horizontal. The wire reaches 5 um past each side of the keep-out.
set layer [[ord::get_db_tech] findLayer M4]
set reach [expr { $half + 5 * $dbu }]
set encoder [odb::dbWireEncoder]
$encoder append [$victim getWire]
$encoder newPath $layer ROUTED
$encoder addPoint [expr { $centre_x - $reach }] $y
$encoder addPoint [expr { $centre_x + $reach }] $y
$encoder end

puts [format "drew net %s on M4 at y %.3f um, x %.3f to %.3f um" [$victim getName] \
  [expr { double($y) / $dbu }] [expr { double($centre_x - $reach) / $dbu }] [expr { double($centre_x + $reach) / $dbu }]]
write_db $::env(KEEPOUT_OUT)
