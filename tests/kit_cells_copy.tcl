# Copy of a top with a repair buffer on a hold cell and a NOR2 on a don't-use size
# KIT_CELLS_IN=DATABASE KIT_CELLS_OUT=COPY.odb openroad -no_init -exit tests/kit_cells_copy.tcl

read_db $::env(KIT_CELLS_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Placed at the core's lower left corner. The check reads masters and names only.
set core [$block getCoreArea]
foreach {name master} {wire_copy BUFx2_ASAP7_75t_R sized_copy NOR2x1p5_ASAP7_75t_L} {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
  puts "added $name ($master)"
}
write_db $::env(KIT_CELLS_OUT)
