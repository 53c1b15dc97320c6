# Top picture

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_lefs
read_lef $part_lef
read_def [build_file $::env(STAGE).def]

# Hide the supply grid, which covers the die on M8 and M9
# Display controls go with save_image, since this build ignores
# gui::set_display_controls without a window.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V7 Layers/V8} {
  lappend options -display_option [list $control false]
}

# Shade the cell density of a placement, since single cells vanish at this
# scale; a routed stage shows its signal wires instead
if {$::env(STAGE) eq "placed"} {
  gui::set_heatmap Placement rebuild
  lappend options -display_option {{Heat Maps/Placement Density} true}
}

set image $::env(IMAGE)
file mkdir [file dirname $image]
save_image -area [ord::get_die_area] -width 1000 {*}$options $image
puts "picture: $image"
exit
