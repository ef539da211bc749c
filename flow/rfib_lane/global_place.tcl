# Lane after global placement: release the bank fences, then stitch the scan chains

# The fences only guide global placement. The global placer leaves other
# cells inside them, and the legalizer, which must move those and every new
# repair buffer out, was still running after nine minutes. So they go before
# resizing.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  puts "Lane regions: released [$region getName]"
  odb::dbRegion_destroy $region
}

source $::env(RFIB_FLOW)/common/scan.tcl
rfib_scan_stitch {{0 clk} {1 clk} {2 clk} {3 clk}}
