# Slow and fast corners

set_thread_count $thread_count

# read both corners
# The macros have a typical view only, which both corners share.
define_corners {*}[dict keys $timing_corners]
dict for {corner tag} $timing_corners {
  foreach vt $cell_vts {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

set_dont_use $dont_use_cells
