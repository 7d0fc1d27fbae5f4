# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

# read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# draw cells, macros and fences without the wires
puts "layout_picture: writing $::env(PICTURE_PNG)"
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
