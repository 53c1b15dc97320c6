# Partition floorplan

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl
source flow/common/scan_swap.tcl
source flow/enc_part/settings.tcl

# Read the design
read_platform_lefs
read_platform_liberty SS
read_verilog [build_file 1_synth.v]
link_design enc_part
set_dont_use $dont_use_cells
count_cells synthesized

# Swap the flops first, so that the core is sized for the scan flops
swap_scan_flops [[block] findNet scan_en]
lassign [count_cells scan] cell_count cell_area macro_area

# Size the core at 62% of cells and macros, width twice the height, but
# wide enough for the macro row along the north edge.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size fakeram7_64x256] gap_width gap_height
lassign [master_size fakeram_256x64] payload_width

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set row_length [expr {4 * $gap_width + 2 * $payload_width + 2 * $tree_channel_min + $output_channel_min + 2 * $back_gap}]
set width [expr {max(sqrt($aspect_ratio * $core_area), $row_length)}]
set sites [expr {int(ceil($width / $site_width))}]
set width [expr {$sites * $site_width}]
set rows [expr {int(ceil($core_area / $width / $row_height))}]
set height [expr {$rows * $row_height}]
puts [format "core %.2f x %.2f um (%d sites, %d rows), target area %.0f um2" $width $height $sites $rows $core_area]
if {$height < $gap_height + 30.0} {
  error "core height $height leaves no room under the gap SRAMs"
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $width}]
set core_uy [expr {$core_ly + $height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name -die_area "0 0 $die_ux $die_uy" -core_area "$core_lx $core_ly $core_ux $core_uy"
source $platform_dir/openRoad/make_tracks.tcl

# Find the SRAMs by master and instance name
set gap_srams {}
foreach index {0 1 2 3} {
  lappend gap_srams [find_instance fakeram7_64x256 "u_gap$index\\M"]
}
set payload_even [find_instance fakeram_256x64 {u_payload_even}]
set payload_odd [find_instance fakeram_256x64 {u_payload_odd}]
set column_table [find_instance fakeram7_128x64 {u_column_table}]
set macro_count [llength [find_instances fakeram7_64x256 .]]
incr macro_count [llength [find_instances fakeram_256x64 .]]
incr macro_count [llength [find_instances fakeram7_128x64 .]]
if {$macro_count != 7} {
  error "expected 7 SRAMs, found $macro_count"
}

# Share the spare width among the two tree channels and the output channel
set spare [expr {$width - $row_length}]
set tree_channel [expr {$tree_channel_min + $spare / 3.0}]
set output_channel [expr {$output_channel_min + $spare / 3.0}]
puts [format "north row: tree channels %.2f um, output channel %.2f um" $tree_channel $output_channel]

# Macros are snapped to the M4 track pitch, which keeps their pins on
# track, so round down to stay inside the core.
set macro_pitch_y 0.048

# Place the north row from west to east. The pins are on the left edge in
# R0, so MY turns them east; each pair faces across its tree channel.
proc place_north {inst x orientation} {
  set top [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {floor(($::core_uy - $top) / $::macro_pitch_y) * $::macro_pitch_y}]
  place_macro -macro_name [$inst getName] -location "$x $y" -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set x $core_lx
set x [place_north [lindex $gap_srams 0] $x MY]
set x [place_north [lindex $gap_srams 1] [expr {$x + $tree_channel}] R0]
set x [place_north $payload_even [expr {$x + $back_gap}] MY]
set output_lx $x
set x [place_north $payload_odd [expr {$x + $output_channel}] R0]
set output_ux [expr {$x - $payload_width}]
set x [place_north [lindex $gap_srams 2] [expr {$x + $back_gap}] MY]
set x [place_north [lindex $gap_srams 3] [expr {$x + $tree_channel}] R0]

# Place the column table at the inner edge beside the middle, pins west
set middle [expr {($core_lx + $core_ux) / 2.0}]
set column_lx [expr {$middle + 4.0}]
place_macro -macro_name [$column_table getName] -location "$column_lx $core_ly" -orientation R0
$column_table setPlacementStatus FIRM
set column_ux [expr {$column_lx + [ord::dbu_to_microns [[$column_table getMaster] getWidth]]}]

foreach inst [concat $gap_srams [list $payload_even $payload_odd $column_table]] {
  lassign [$inst getLocation] lx ly
  puts [format "  %-28s %-16s %-3s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]]
}

# Cut rows around the macros and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block channels too narrow for logic
set macros [concat $gap_srams [list $payload_even $payload_odd $column_table]]
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
lappend boxes [list [expr {$core_lx - 1.0}] $core_ly $core_lx $core_uy]
lappend boxes [list $core_ux $core_ly [expr {$core_ux + 1.0}] $core_uy]
set blocked 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  for {set j 0} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $i] alx aly aux auy
    lassign [lindex $boxes $j] blx bly bux buy
    set gap [expr {$blx - $aux}]
    set low [expr {max($aly, $bly)}]
    set high [expr {min($auy, $buy)}]
    if {$gap > 0.0 && $gap < $narrow_channel && $high > $low} {
      create_blockage -region "$aux $low $blx $high"
      puts [format "  blocked channel %.2f um wide at x %.2f" $gap $aux]
      incr blocked
    }
  }
}
puts "placement blockages: $blocked"

# Place the pins by interface, inner edge south, outer edge north
apply_routing_layers
set vertical $pin_vertical_layers($level)
set south_in "bottom:[expr {$middle - 55.0}]-[expr {$middle - 3.0}]"
set south_cfg "bottom:5.0-[expr {$middle - 55.0}]"
set south_test "bottom:[expr {$column_ux + 2.0}]-[expr {$die_ux - 5.0}]"
set north_out "top:[expr {$output_lx + 1.0}]-[expr {$output_ux - 1.0}]"
set_io_pin_constraint -pin_names [get_ports {in_*}] -region $south_in
set_io_pin_constraint -pin_names [get_ports {cfg_*}] -region $south_cfg
set_io_pin_constraint -pin_names [get_ports {bist_* gap_stress status_* scan_* test_mode}] -region $south_test
set_io_pin_constraint -pin_names [get_ports {out_*}] -region $north_out
place_pin -pin_name clk -layer M5 -location "[expr {$middle - 1.0}] 0" -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location "[expr {$middle - 2.0}] 0" -force_to_die_boundary
place_pins -hor_layers $pin_horizontal_layers($level) -ver_layers $vertical -corner_avoidance 2.0

count_cells floorplan
save_stage floorplan
