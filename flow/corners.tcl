# ---------------------------------------------------------------
# corners.tcl  Libraries of the slow and fast corners, both loaded
# ---------------------------------------------------------------

# Sets libraries(SS) and libraries(FF) and reads both. The memories have
# one typical view, which serves both corners under the constraints'
# derate; the top adds the partition's slow and fast views.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach corner {SS FF} {
  set libraries($corner) {}
  foreach vt {LVT RVT} {
    lappend libraries($corner) \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libraries($corner) $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    lappend libraries($corner) $lib_dir/$macro.lib
  }
}
if {$::env(LEVEL) eq "l2c"} {
  lappend libraries(SS) $::env(BANK_LIB)
  lappend libraries(FF) $::env(BANK_FAST_LIB)
}
foreach file [lsort -unique [concat $libraries(SS) $libraries(FF)]] {
  read_liberty $file
}
