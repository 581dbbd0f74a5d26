# ---------------------------------------------------------------
# libraries.tcl  Timing views of one corner and cell choices
# ---------------------------------------------------------------

set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

# ===============================================================
# Standard cells
# ===============================================================

# SS 0.63 V 100 C unless CORNER names TT or FF. Only the partition's
# timing views are written at the other two.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  error "libraries: unknown corner $corner"
}

foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}

# ===============================================================
# Memories (typical-only views)
# ===============================================================

foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Hardened partition, at the top only
if {[info exists ::env(BANK_LIB)]} {
  read_liberty $::env(BANK_LIB)
}

# ===============================================================
# Cells kept from repair
# ===============================================================

# The half-height and fractional-drive cells crowd pin access, and scan
# flops and clock gates come only from the netlist.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
