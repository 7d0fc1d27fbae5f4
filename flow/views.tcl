# Entiat-TMU hand-off views

source [file join [file dirname [info script]] settings.tcl]
set corner_tag $::env(VIEW_CORNER)
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set out $::env(STAGE_OUTPUT)
file mkdir $out

# time the routed block at one corner
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# write the views that this session was asked for
# A timing view comes from a session of its own corner, because with several
# corners loaded the fast view takes the slow clock-to-output. Its
# constraints are a copy without set_driving_cell, since the model would
# count the port driver into every arc. The constraints are written with
# their reference pins resolved, so the copy needs no helper script.
foreach view $::env(VIEW_OUTPUTS) {
  switch $view {
    lib {
      write_timing_model -library_name ${design}_$corner_tag $out/${design}_$corner_tag.lib
    }
    lef {
      write_abstract_lef -bloat_occupied_layers $out/$design.lef
    }
    sdc {
      write_sdc $out/${design}_[file rootname [file tail $::env(VIEW_SDC)]].sdc
    }
    default {
      error "unknown view $view"
    }
  }
}
