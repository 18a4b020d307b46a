# One corner alone, for the sessions that must not mix corners.
proc read_corner_views {corner} {
  set suffix [dict get $::view_corner_suffix $corner]
  foreach vt $::vt_flavors {
    foreach lib [lsort [glob $::lib_dir/asap7sc7p5t_*_${vt}_${suffix}_nldm_2\[12\]????.lib*]] {
      read_liberty $lib
    }
  }
  foreach lib $::macro_libs {
    read_liberty $lib
  }
}
