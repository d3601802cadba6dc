# Pictures of a stage database with its global route: the placed cells and the global router's congestion heat map.
# The nets are routed as the flow's global route stage routes them (the platform's layers and the project's reserves),
# without its repairs.
#
# Environment:
#   LAYOUT_DEF   the stage's DEF (the tree stage's, as make writes it)
#   PICTURE_DIR  folder for placed.png and grt_congestion.png
foreach name {LAYOUT_DEF PICTURE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file readable $::env(LAYOUT_DEF)]} {
  puts "FAIL: no readable file '$::env(LAYOUT_DEF)'"
  exit 1
}
source [file dirname [info script]]/views.tcl
read_def $::env(LAYOUT_DEF)
set picture_dir [file normalize $::env(PICTURE_DIR)]
file mkdir $picture_dir

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
source [file dirname [info script]]/grt_layers.tcl
pin_access
global_route -congestion_iterations 30 -verbose -allow_congestion

set plain {{Nets/Power false} {Nets/Ground false} {Misc/Instances/Pins true}}
proc picture {file options} {
  set words {}
  foreach option $options {
    lappend words -display_option $option
  }
  file delete -force $file
  save_image -resolution 0.25 {*}$words $file
  if {![file exists $file] || [file size $file] == 0} {
    puts "FAIL: no picture written to $file"
    exit 1
  }
}
picture $picture_dir/placed.png $plain
picture $picture_dir/grt_congestion.png [concat $plain {{{Heat Maps/Routing Congestion} true}}]
puts "grt pictures: $picture_dir/placed.png $picture_dir/grt_congestion.png"
