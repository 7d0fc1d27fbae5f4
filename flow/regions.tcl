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

# find the lane band between the port band, the B strip and the A and C pairs
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set macros_a [macros_of fakeram7_256x32]
set macros_b [macros_of fakeram7_64x256]
set macros_c [macros_of fakeregfile_128x64]
set band_x0 [expr {$core_x0 + $port_band_width}]
set band_x1 [expr {[edge_of $macros_b xMin min] - $pin_front_space}]
set band_y0 [expr {[edge_of $macros_c yMax max] + $macro_halo_y}]
set band_y1 [expr {[edge_of $macros_a yMin min] - $macro_halo_y}]

# size the lane regions
# Two columns flank the trunk. Where the band between the A and C pairs holds
# the lanes at the target density, each lane is a plain rectangle. Where it
# does not, the top and bottom lanes of each column also take the strip
# beside the A or C macro (their non-pin sides), and the column is shared out
# so that its lanes get equal areas.
set rows [expr {$lane_count / 2}]
set column_width [expr {($band_x1 - $band_x0 - $trunk_width) / 2}]
set column_height [expr {$band_y1 - $band_y0 - ($rows - 1) * $lane_gap}]
set needed [expr {$lane_area / $lane_density}]
set core_y1 [um [$core yMax]]
set columns [list \
  [list $band_x0 [expr {$band_x0 + $column_width}] $band_x0 [expr {[edge_of $macros_a xMin min] - $macro_halo_x}] \
    $band_x0 [expr {[edge_of $macros_c xMin min] - $macro_halo_x}]] \
  [list [expr {$band_x1 - $column_width}] $band_x1 [expr {[edge_of $macros_a xMax max] + $macro_halo_x}] $band_x1 \
    [expr {[edge_of $macros_c xMax max] + $macro_halo_x}] $band_x1]]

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
# column, so that its last lane ends beside the completion unit. Heights are
# shared out in whole rows, so that the fences lose no area to snapping.
set legs [expr {$needed * $rows > $column_width * $column_height}]
set base_y [snap_up $band_y0 $site_height]
set gap_rows [expr {round($lane_gap / $site_height)}]
set free_rows [expr {round(([snap_down $band_y1 $site_height] - $base_y) / $site_height) - ($rows - 1) * $gap_rows}]
foreach column $columns side {west east} {
  lassign $column x0 x1 top_x0 top_x1 bottom_x0 bottom_x1
  set top_leg [expr {$legs ? max(0.0, $top_x1 - $top_x0) * ($core_y1 - $band_y1) : 0.0}]
  set bottom_leg [expr {$legs ? max(0.0, $bottom_x1 - $bottom_x0) * ($band_y0 - $core_y0) : 0.0}]
  set share [expr {$legs ? ($column_width * $column_height + $top_leg + $bottom_leg) / $rows : $needed}]
  set heights {}
  for {set step 0} {$step < $rows} {incr step} {
    set leg [expr {$step == 0 ? $bottom_leg : ($step == $rows - 1 ? $top_leg : 0.0)}]
    lappend heights [expr {($share - $leg) / $column_width / $site_height}]
  }
  set heights [share_rows $heights [expr {$legs ? $free_rows : -1}]]
  set y0 [expr {$base_y + ($free_rows - [tcl::mathop::+ {*}$heights]) / 2 * $site_height}]
  for {set step 0} {$step < $rows} {incr step} {
    set lane [expr {$side eq "west" ? $step : $lane_count - 1 - $step}]
    set y1 [expr {$y0 + [lindex $heights $step] * $site_height}]
    set boxes [list [list $x0 $y0 $x1 $y1]]
    if {$bottom_leg > 0 && $step == 0} {
      lappend boxes [list $bottom_x0 $core_y0 $bottom_x1 $y0]
    }
    if {$top_leg > 0 && $step == $rows - 1} {
      lappend boxes [list $top_x0 $y1 $top_x1 $core_y1]
    }
    make_fence lane_$lane $boxes [dict get $lane_cells $lane]
    set y0 [expr {$y1 + $gap_rows * $site_height}]
  }
}

# fence the completion unit below the B strip, beside the last lane
set complete_x0 [expr {$band_x1 + $lane_gap}]
set complete_y1 [expr {[edge_of $macros_b yMin min] - $macro_halo_y}]
set complete_width [expr {$complete_area / $complete_density / ($complete_y1 - $core_y0)}]
make_fence complete [list [list $complete_x0 $core_y0 [expr {min($complete_x0 + $complete_width, $core_x1)}] $complete_y1]] \
  $complete_cells

# save
set out $::env(STAGE_OUTPUT)
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
report_regions $out/regions.rpt
