# Pictures of a placed layout
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set picture_dir [file normalize $::env(PICTURE_DIR)]
file mkdir $picture_dir
# Microns per pixel: 0.25 by default (1,368 pixels across the die)
set ::picture_resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)] && $::env(PICTURE_RESOLUTION) ne ""} {
  set ::picture_resolution $::env(PICTURE_RESOLUTION)
}

# Placement: cells, SRAMs and ports, without the grid
set plain {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins true}}
proc picture {file options} {
  set words {}
  foreach option $options {
    lappend words -display_option $option
  }
  save_image -resolution $::picture_resolution {*}$words $file
}
picture $picture_dir/placed.png $plain

# Placement density
picture $picture_dir/density.png [concat $plain {{{Heat Maps/Placement Density} true}}]

# Estimated routing congestion
picture $picture_dir/congestion.png [concat $plain {{{Heat Maps/Estimated Congestion (RUDY)} true}}]
