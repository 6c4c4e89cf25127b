# timing views of one corner: every Vt of the kit's cells, then the SRAMs; with -corner NAME, into that corner
proc read_corner_libraries {corner args} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
      read_liberty {*}$args [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
  }
  read_liberty {*}$args $lib_dir/fakeram7_256x34.lib
  read_liberty {*}$args $lib_dir/fakeram7_256x32.lib
}

proc read_layout_lefs {} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
}

proc read_all_corners {} {
  define_corners slow fast
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
      foreach family {INVBUF SIMPLE AO OA SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x34.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x32.lib
  }
}
