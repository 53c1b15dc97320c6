# Top picture

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_lefs
read_lef $part_lef
read_def [build_file $::env(STAGE).def]

# Show cells and macros over the upper grid only
gui::set_display_controls "Layers/*" visible false
foreach layer {M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Blockages/*" visible true

set image $::env(IMAGE)
file mkdir [file dirname $image]
set die [ord::get_die_area]
save_image -area $die -width 1000 $image
puts "picture: $image"
exit
