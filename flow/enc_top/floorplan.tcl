# Top floorplan

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

# Read libraries and netlist
read_platform_lefs
read_lef $part_lef
read_platform_liberty SS
read_liberty $part_lib
read_verilog [build_file 1_synth.v]
link_design enc_top
puts "floorplan: netlist [build_file 1_synth.v], partition views $part_lef"

# Size the die from the partition
set part_master [[ord::get_db] findMaster enc_part]
set part_width [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]

# Widen each channel to the last track step within the limit
# The partitions' signal pins lie on their own M3 and M5 tracks, so each
# partition must stand a whole number of sites (0.432 um) from the next, or
# the router finds no way into them.
set track_step 0.432
set channel [expr {floor(($part_width + $channel_limit) / $track_step + 1e-6) * $track_step - $part_width}]
set die_width [expr {2 * $edge_column + 4 * $part_width + 3 * $channel}]
set die_height [expr {2 * $strip + 2 * $part_height + $spine}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}]]

# Make rows inside a margin of whole sites and rows
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
apply_routing_layers

# Put the partitions' pins on the top's tracks
# The first partition also stands a whole number of sites from the die's
# origin. The row moves east by the remainder and the die keeps its size.
set part_step [expr {$part_width + $channel}]
if {abs($part_step / $track_step - round($part_step / $track_step)) > 1e-6} {
  error "partition step $part_step um is off the $track_step um track grid"
}
set first_x [expr {ceil($edge_column / $track_step - 1e-6) * $track_step}]
puts [format "floorplan: partitions from x %.3f um, %.3f um apart" $first_x $part_step]

# Place the partitions
set south_y $strip
set north_y [expr {$strip + $part_height + $spine}]
set part_boxes {}
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_x + $column * $part_step}]
  set north [find_instance enc_part "^u_part$column\$"]
  set south [find_instance enc_part "^u_part[expr {$column + 4}]\$"]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [$south getName] -location [list $x $south_y] -orientation MX -exact
  foreach inst [list $north $south] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    dict set part_boxes [$inst getName] [list \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] \
      {*}[lrange [dict get $part_boxes [$inst getName]] 0 1] [$inst getOrient]]
  }
}

# Check the placement grid
set site [[lindex [[block] getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
dict for {name box} $part_boxes {
  lassign $box x y
  set sites [expr {($x - $core_margin) / $site_width}]
  set rows [expr {($y - $core_margin) / $row_height}]
  if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
    error "$name at $x $y is off the placement grid"
  }
}

# Keep cells out of the halos
dict for {name box} $part_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create [block] \
    [ord::microns_to_dbu [expr {$x0 - $macro_halo}]] [ord::microns_to_dbu [expr {$y0 - $macro_halo}]] \
    [ord::microns_to_dbu [expr {$x1 + $macro_halo}]] [ord::microns_to_dbu [expr {$y1 + $macro_halo}]]
}

# Keep cells out of the channels
# The channel under the clock and reset pins stays soft, so that the
# input buffers and the first tree buffers can still land there.
set hard_channels {}
foreach row {north south} first {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    lassign [dict get $part_boxes u_part[expr {$first + $column}]] - y0 x0 y1
    lassign [dict get $part_boxes u_part[expr {$first + $column + 1}]] x1
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    set blockage [odb::dbBlockage_create [block] {*}$box]
    if {$row eq "north" && $column == 1} {
      $blockage setSoft
    } else {
      lappend hard_channels $box
    }
  }
}

# Port names by pattern
proc ports_matching {args} {
  set names {}
  foreach bterm [[block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {$names eq {}} {
    error "no port matches $args"
  }
  return $names
}

# Pin the clock and reset over the centre channel
lassign [dict get $part_boxes u_part1] - - channel_west
lassign [dict get $part_boxes u_part2] channel_east
set centre_x [expr {($channel_west + $channel_east) / 2}]
place_pin -pin_name clk -layer $pin_vertical_layer -location [list [expr {$centre_x - 1.0}] $die_height] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_vertical_layer -location [list [expr {$centre_x + 1.0}] $die_height] -force_to_die_boundary

# Put each channel over its half of the partition
for {set part 0} {$part < 8} {incr part} {
  lassign [dict get $part_boxes u_part$part] x0 - x1
  set middle [expr {($x0 + $x1) / 2}]
  set edge [expr {$part < 4 ? "top" : "bottom"}]
  set west [expr {2 * $part}]
  set east [expr {2 * $part + 1}]
  set_io_pin_constraint -pin_names [ports_matching ch${west}_*] \
    -region $edge:[format %.3f-%.3f [expr {$x0 + 2.0}] [expr {$middle - 1.0}]]
  set_io_pin_constraint -pin_names [ports_matching ch${east}_*] \
    -region $edge:[format %.3f-%.3f [expr {$middle + 1.0}] [expr {$x1 - 2.0}]]
}

# Put the read-return bus across the spine's ends
set spine_bottom [expr {$strip + $part_height - 10.0}]
set spine_top [expr {$strip + $part_height + $spine + 10.0}]
set spine_band [format %.3f-%.3f $spine_bottom $spine_top]
set_io_pin_constraint -pin_names [ports_matching rr_in_*] -region left:$spine_band
set_io_pin_constraint -pin_names [ports_matching rr_out_*] -region right:$spine_band

# Give each ingest stream a band of the west edge, in0 at the top
set band [expr {($die_height - $core_margin - $spine_top) / 4}]
set stream_bands {}
for {set stream 0} {$stream < 4} {incr stream} {
  set top [expr {$die_height - $core_margin - $stream * $band}]
  dict set stream_bands $stream [list [expr {$top - $band}] $top]
  set bottom [expr {$core_margin + $stream * $band}]
  dict set stream_bands [expr {7 - $stream}] [list $bottom [expr {$bottom + $band}]]
}
dict for {stream range} $stream_bands {
  set_io_pin_constraint -pin_names [ports_matching in${stream}_*] -region left:[format %.3f-%.3f {*}$range]
}

# Put the test access port above the spine and scan below it
set_io_pin_constraint -pin_names [ports_matching tck tms tdi tdo trst_n] \
  -region right:[format %.3f-%.3f $spine_top [expr {$die_height - $core_margin}]]
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode] \
  -region right:[format %.3f-%.3f $core_margin $spine_bottom]

# Keep M6 and M7 for the grid at the edges
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance $core_margin

# Swap the flops for scan flops
# Swap before fencing, because the swap rebuilds each flop and a rebuilt
# flop leaves its group. The TAP stays off the chains, and its clear mask,
# the one tck register without trst_n, is kept out by name.
source flow/common/scan_swap.tcl
swap_scan_flops [[block] findNet scan_en] {u_tap.*}

# Fence a group of registers into a box
# The fence holds a slice at its edge, where the placer would otherwise
# spread it along the chain of stages. Buffers that repair adds stay
# outside, so each fence covers only part of its column.
proc fence_instances {name box patterns} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [[block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp -- $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name holds no instance"
  }
  puts [format "floorplan: fence %s holds %d cells in %.1f %.1f %.1f %.1f" $name $members {*}$box]
}

# Fence each stream's west slice and port reset beside its pins
set west_fence [list $core_margin [expr {$core_margin + $edge_fence_width}]]
for {set stream 0} {$stream < 8} {incr stream} {
  lassign [dict get $stream_bands $stream] y0 y1
  fence_instances west_slice_$stream [list [lindex $west_fence 0] $y0 [lindex $west_fence 1] $y1] [list \
    "^g_stream\\\[$stream\\\]\\.u_ingest\\.g_stage\\\[0\\\]\\." \
    "^g_stream_port_reset\\\[$stream\\\]\\."]
}

# Fence the three read-return stages
set die_right [expr {$die_width - $core_margin}]
fence_instances read_return_west [list $core_margin $spine_bottom [lindex $west_fence 1] $spine_top] \
  {{^u_read_return\.west_}}
set spine_low [expr {$strip + $part_height + $macro_halo}]
set spine_high [expr {$strip + $part_height + $spine - $macro_halo}]
fence_instances read_return_middle [list [expr {$centre_x - $middle_fence_width / 2}] $spine_low \
  [expr {$centre_x + $middle_fence_width / 2}] $spine_high] {{^u_read_return\.middle_}}
fence_instances read_return_east [list [expr {$die_right - $edge_fence_width}] $spine_bottom $die_right $spine_top] \
  {{^u_read_return\.out_}}

# Fence the spine stages at even steps toward the far column
# Left free, the placer bunches a stream's stages near the west edge and
# leaves the longest hop, with the header checks behind it, into the
# decoder. Stage i of every stream shares one fence, north streams in the
# north half of the spine.
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set start [expr {$core_margin + $edge_fence_width / 2}]
lassign [dict get $part_boxes u_part3] x0 - x1
set step [expr {(($x0 + $x1) / 2 - $start) / 4}]
for {set stage 1} {$stage <= 3} {incr stage} {
  set x [expr {$start + $stage * $step}]
  set west [expr {$x - $stage_fence_width / 2}]
  set east [expr {$x + $stage_fence_width / 2}]
  foreach half {north south} first {0 4} rows [list [list $spine_middle $spine_high] [list $spine_low $spine_middle]] {
    set patterns {}
    for {set stream [expr {$first + $stage}]} {$stream < $first + 4} {incr stream} {
      lappend patterns "^g_stream\\\[$stream\\\]\\.u_ingest\\.g_stage\\\[$stage\\\]\\."
    }
    fence_instances spine_stage_${stage}_$half [list $west [lindex $rows 0] $east [lindex $rows 1]] $patterns
  }
}

# Cut the rows and drop those in closed channels
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo
set dropped 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach channel $hard_channels {
    lassign $channel x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr dropped
      break
    }
  }
}
puts "floorplan: $dropped rows dropped in closed channels"

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

count_cells floorplan
save_stage floorplan
