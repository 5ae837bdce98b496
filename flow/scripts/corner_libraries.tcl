# ----------------------------------------------------------------
# corner_libraries.tcl
# Liberty files of one corner, cells and SRAMs
# ----------------------------------------------------------------

# The SRAMs have a typical view only, which every corner reads. The
# constraints derate it instead.
set ::flb_corner_letters {slow SS typical TT fast FF}
set corner_letter [dict get $::flb_corner_letters $::env(FLB_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Some groups ship in two releases, and the platform's lists take these
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_letter}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(FLB_EXTRA_LIBS)]} {
  foreach lib $::env(FLB_EXTRA_LIBS) {
    read_liberty $lib
  }
}
