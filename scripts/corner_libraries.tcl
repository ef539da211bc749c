# Liberty files of one corner: the kit's cells in all three flavors, in the
# releases that the platform reads, and the memories' typical views
proc rfib_corner_libraries { corner } {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set libraries {}
  foreach flavor {RVT LVT SLVT} {
    dict for {group release} $releases {
      lappend libraries $library_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release
    }
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeram_256x64} {
    lappend libraries $library_dir/$memory.lib
  }
  return $libraries
}
