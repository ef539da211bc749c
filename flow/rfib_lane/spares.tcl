# Lane spare cells: the logic block west of the banks, the strip under them
# and the state memories' east side

source $::env(RFIB_FLOW)/common/spares.tcl

set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]
set core_x1 [expr { [$core xMin] / $units }]
set core_y1 [expr { [$core yMin] / $units }]
set core_x2 [expr { [$core xMax] / $units }]
set core_y2 [expr { [$core yMax] / $units }]

set bank_x1 $core_x2
set bank_y1 $core_y2
set state_x1 $core_x2
set state_x2 $core_x1
set state_y2 $core_y1
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set bank_x1 [expr { min($bank_x1, [$box xMin] / $units) }]
      set bank_y1 [expr { min($bank_y1, [$box yMin] / $units) }]
    }
    fakeregfile_128x64 {
      set state_x1 [expr { min($state_x1, [$box xMin] / $units) }]
      set state_x2 [expr { max($state_x2, [$box xMax] / $units) }]
      set state_y2 [expr { max($state_y2, [$box yMax] / $units) }]
    }
  }
}

# Clusters stay 5 um off the die edge, clear of the port pins, and 4 um off
# the memories, which is their row halo.
set band 5.0
set halo 4.0
set strip 24.0
rfib_spares_insert [list \
  [list [expr { $core_x1 + $band }] [expr { $state_y2 + $halo }] [expr { $bank_x1 - $halo }] [expr { $core_y2 - $band }]] \
  [list [expr { $core_x1 + $band }] [expr { $core_y1 + $band }] [expr { $state_x1 - $halo }] [expr { $state_y2 + $halo }]] \
  [list $bank_x1 [expr { $bank_y1 - $strip }] [expr { $core_x2 - $band }] [expr { $bank_y1 - $halo }]] \
  [list [expr { $state_x2 + $halo }] [expr { $core_y1 + $band }] [expr { $state_x2 + $halo + $strip / 2 }] [expr { $bank_y1 - $strip }]]] \
  $::env(SPARE_PITCH)
