# Top picture

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_lefs
read_lef $part_lef
read_def [build_file $::env(STAGE).def]

# Show the cells and partitions without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Shade the cell density, since single cells vanish at this scale
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

set image $::env(IMAGE)
file mkdir [file dirname $image]
set die [ord::get_die_area]
save_image -area $die -width 1000 $image
puts "picture: $image"
exit
