# Partition picture

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl

set stage placed
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
read_platform_lefs
read_def [build_file $stage.def]

# Write the picture headless; with -gui this build fails to save it.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [build_file $stage.png]
puts "wrote [build_file $stage.png]"
