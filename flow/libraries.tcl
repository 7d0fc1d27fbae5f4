# Timing libraries

set_thread_count $thread_count

# read the slow corner
foreach vt $cell_vts {
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# keep repairs to the cells that synthesis may use, and every flop a scan flop
set_dont_use $dont_use_cells
