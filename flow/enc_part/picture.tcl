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
set width 1600
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set picture [build_file $stage.png]
if {[info exists ::env(PICTURE_FILE)]} {
  set picture $::env(PICTURE_FILE)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "wrote $picture"
