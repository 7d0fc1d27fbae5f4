# Lane regions

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/helpers.tcl
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set site_height [um [$site getHeight]]

# sort the cells into lanes and the completion unit
set lane_cells [dict create]
set complete_cells {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $lane_instance_regexp $name -> prefix index]} {
    dict lappend lane_cells $index $inst
  } elseif {[regexp $complete_instance_regexp $name]} {
    lappend complete_cells $inst
  }
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  if {![dict exists $lane_cells $lane]} {
    error "no cells found for lane $lane"
  }
}
if {[dict size $lane_cells] != $lane_count || $complete_cells eq ""} {
  error "expected $lane_count lanes and a completion unit, found [dict size $lane_cells] lanes and [llength $complete_cells] completion cells"
}

# measure the lanes
set lane_area 0.0
dict for {lane cells} $lane_cells {
  set area [cells_area $cells]
  puts [format "Lane %d: %d cells, %.1f um2" $lane [llength $cells] $area]
  set lane_area [expr {max($lane_area, $area)}]
}
set complete_area [cells_area $complete_cells]
puts [format "Completion unit: %d cells, %.1f um2" [llength $complete_cells] $complete_area]

# find the lane band between the port band and the B front
# The lane band spans the core's height. The C pair stands at its south end
# on the trunk, A1 takes its north-east corner, and the completion unit takes
# the strip beside C0 that lies below the B pair.
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macros_a [macros_of fakeram7_256x32]
set macros_b [macros_of fakeram7_64x256]
set macros_c [macros_of fakeregfile_128x64]
set band_x0 [expr {$core_x0 + $port_band_width}]
set band_x1 [expr {[edge_of $macros_b xMin min] - $pin_front_space}]
set c_top [expr {[edge_of $macros_c yMax max] + $macro_halo_y}]
set c_west [expr {[edge_of $macros_c xMin min] - $macro_halo_x}]
set c_east [expr {[edge_of $macros_c xMax max] + $macro_halo_x}]
set trunk_x [expr {([edge_of $macros_c xMin min] + [edge_of $macros_c xMax max]) / 2}]
set a_west [expr {[edge_of $macros_a xMin min] - $macro_halo_x}]
set a_bottom [expr {[edge_of $macros_a yMin min] - $macro_halo_y}]
set complete_y1 [expr {[edge_of $macros_b yMin min] - $macro_halo_y}]

# describe each column in gather order
# A column is a body of full width from the C pair's top, a bottom leg beside
# the C pair and a top leg beside A1, where either leg may be empty.
set columns [list \
  [dict create side west x0 $band_x0 x1 [expr {$trunk_x - $trunk_width / 2}] y1 $core_y1 \
    bottom [list $band_x0 $core_y0 $c_west $c_top] top {}] \
  [dict create side east x0 [expr {$trunk_x + $trunk_width / 2}] x1 $band_x1 \
    y1 [expr {$a_west < $band_x1 ? $a_bottom : $core_y1}] \
    bottom [list $c_east $complete_y1 $band_x1 $c_top] \
    top [expr {$a_west < $band_x1 ? [list [expr {$trunk_x + $trunk_width / 2}] [snap_down $a_bottom $site_height] $a_west $core_y1] : {}}]]]

# measure a box, snapped to whole sites and rows
proc box_area {box} {
  global site_width site_height
  if {$box eq ""} {
    return 0.0
  }
  lassign $box x0 y0 x1 y1
  set width [expr {[snap_down $x1 $site_width] - [snap_up $x0 $site_width]}]
  set height [expr {[snap_down $y1 $site_height] - [snap_up $y0 $site_height]}]
  expr {max(0.0, $width) * max(0.0, $height)}
}

# make a fence from a list of boxes
# Its edges are pulled in to whole sites and rows.
proc make_fence {name boxes cells} {
  global site_width site_height
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu [snap_up $x0 $site_width]] [dbu [snap_up $y0 $site_height]] \
      [dbu [snap_down $x1 $site_width]] [dbu [snap_down $y1 $site_height]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

# fence the lanes in gather order
# The chain climbs the west column from lane 0 and comes down the east
# column, so that its last lane ends beside the completion unit. Each column
# is shared out in whole rows so that its lanes get equal areas, the bottom
# lane with its leg beside the C pair and the top lane with its leg beside A1.
set rows [expr {$lane_count / 2}]
set needed [expr {$lane_area / $lane_density}]
set gap_rows [expr {round($lane_gap / $site_height)}]
set base_y [snap_up $c_top $site_height]
foreach column $columns {
  dict with column {
    set width [expr {[snap_down $x1 $site_width] - [snap_up $x0 $site_width]}]
    set free_rows [expr {round(([snap_down $y1 $site_height] - $base_y) / $site_height) - ($rows - 1) * $gap_rows}]
    set bottom_leg [box_area $bottom]
    set top_leg [box_area $top]
    set share [expr {($width * $free_rows * $site_height + $bottom_leg + $top_leg) / $rows}]
    if {$share < $needed} {
      puts [format "Warning: %s column gives each lane %.1f um2, under the %.1f um2 that %.0f%% asks" \
        $side $share $needed [expr {100 * $lane_density}]]
    }
    set heights {}
    for {set step 0} {$step < $rows} {incr step} {
      set leg [expr {$step == 0 ? $bottom_leg : ($step == $rows - 1 ? $top_leg : 0.0)}]
      lappend heights [expr {($share - $leg) / $width / $site_height}]
    }
    set heights [share_rows $heights $free_rows]
    set y0 $base_y
    for {set step 0} {$step < $rows} {incr step} {
      set lane [expr {$side eq "west" ? $step : $lane_count - 1 - $step}]
      set y_top [expr {$y0 + [lindex $heights $step] * $site_height}]
      set boxes [list [list $x0 $y0 $x1 $y_top]]
      if {$step == 0 && $bottom ne ""} {
        lappend boxes $bottom
      }
      if {$step == $rows - 1 && $top ne ""} {
        lappend boxes $top
      }
      make_fence lane_$lane $boxes [dict get $lane_cells $lane]
      set y0 [expr {$y_top + $gap_rows * $site_height}]
    }
  }
}

# fence the completion unit below the B pair, beside the last lane
# It reaches from the C pair to a strip at the east edge that the ring_out
# registers keep by their pins.
set complete_box [list $c_east $core_y0 [expr {$core_x1 - $ring_strip_width}] $complete_y1]
make_fence complete [list $complete_box] $complete_cells
if {[box_area $complete_box] < $complete_area / $complete_density} {
  puts [format "Warning: the completion fence of %.1f um2 holds its cells above %.0f%%" \
    [box_area $complete_box] [expr {100 * $complete_density}]]
}

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
report_regions $out/regions.rpt
