# Top hold ECO and threshold recovery

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl
source flow/enc_top/timing.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file route.odb]
source flow/common/rc.tcl
time_extracted_wires
report_corner_slacks routed

# Register data pins under the hold target, with their worst setup slack,
# in the constraints' unit (ps)
proc hold_misses {target} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {![string is double -strict $hold] || $hold >= $target} {
      continue
    }
    # A pin with no setup check (a scan input in func) reads infinite slack.
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup > 1e6} {
      set setup 1e6
    }
    lappend misses [list $pin $hold $setup]
  }
  return $misses
}

# Put a buffer in front of one register pin, on the register's site
proc buffer_pin {iterm master name} {
  set register [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create [block] $master $name]
  set new_net [odb::dbNet_create [block] ${name}_net]
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Delay each missing data pin alone
# A skid register's data pin shares its mux with the output register,
# whose setup at SS leaves no room for delay on the shared net, so the
# repair stops short there. A buffer at the data pin delays no other
# path. A pin gets only the buffers that its own setup slack pays for.
# The edits are made in one round, before the routing layers are set and
# the incremental global route starts: with either in place, every edit
# was estimated and routed again at once, and a hundred of them took over
# 30 GB. The legalizer then moves the new buffers off their registers,
# which routes their nets again.
# Most pins left are scan inputs, which have no setup check in mode func,
# and they get HB4xp67 delay cells. An HB4xp67 adds about 30 ps of hold at
# FF but up to 125 ps at SS behind a slow edge, so a data pin gets one
# only where its setup slack pays that. Other pins keep the SLVT buffer,
# which gives the most hold for each ps of setup.
set delay_cell HB4xp67_ASAP7_75t_R
set delay_cell_hold 30
set delay_cell_setup 150

set buffer_master [[ord::get_db] findMaster $eco_buffer_cell]
set delay_master [[ord::get_db] findMaster $delay_cell]
set misses [hold_misses $eco_hold_target]
set edits {}
set short 0
foreach miss $misses {
  lassign $miss pin hold setup
  set room [expr {$setup - $eco_setup_margin}]
  set wanted [expr {int(ceil(($eco_hold_target - $hold) / double($delay_cell_hold)))}]
  if {$wanted * $delay_cell_setup <= $room} {
    lappend edits [list [sta::sta_to_db_pin $pin] $delay_master $wanted]
    continue
  }
  set wanted [expr {int(ceil(($eco_hold_target - $hold) / $eco_buffer_hold))}]
  set allowed [expr {int(floor($room / $eco_buffer_setup))}]
  set count [expr {max(0, min($wanted, $allowed))}]
  if {$count < $wanted} {
    incr short
    puts [format "eco: %s hold %.1f setup %.1f ps, room for %d of %d buffers" [get_full_name $pin] $hold $setup $count $wanted]
  }
  lappend edits [list [sta::sta_to_db_pin $pin] $buffer_master $count]
}
set inserted 0
set delays 0
foreach edit $edits {
  lassign $edit iterm master count
  for {set index 0} {$index < $count} {incr index} {
    buffer_pin $iterm $master eco_hold_$inserted
    incr inserted
    if {$master eq $delay_master} {
      incr delays
    }
  }
}
puts "eco: [llength $misses] data pins under $eco_hold_target ps of hold, $inserted cells ($delays $delay_cell), $short pins short of setup room"

# Legalize and route the new buffers
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
apply_routing_layers
global_connect
if {$inserted > 0} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  route_in_detail eco_drc.rpt
  time_extracted_wires
}

# Swap SLVT data cells to RVT or LVT where setup allows
# The twins share the SLVT cell's size and pins, so the routed wires stay.
# Cells with the most setup slack go first, each to the slowest twin that
# keeps the routing stage's setup margin at SS. A slower data cell only
# adds hold, and the clock trees keep their SLVT buffers. With a margin of
# 15 ps sign-off read the read-return hops 12 ps worse than this flow.
proc setup_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# List the SLVT data cells that have the margin
set slvt_cells {}
foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
  dict set slvt_cells [sta::sta_to_db_inst $cell] $cell
}
set candidates {}
foreach inst [[block] getInsts] {
  if {![dict exists $slvt_cells $inst]} {
    continue
  }
  regexp {^(\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $base] || [$inst isDoNotTouch]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set cell [dict get $slvt_cells $inst]
  set slack [setup_slack $cell]
  if {$slack >= $route_setup_margin} {
    lappend candidates [list $inst $cell $base $slack]
  }
}

# Swap each, the roomiest first, and take back what breaks the margin
set swapped {R 0 L 0}
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate inst cell base
  set original [$inst getMaster]
  if {[setup_slack $cell] < $route_setup_margin} {
    continue
  }
  set kept 0
  foreach vt {R L} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    if {[setup_slack $cell] >= $route_setup_margin} {
      dict incr swapped $vt
      set kept 1
      break
    }
  }
  if {!$kept} {
    $inst swapMaster $original
  }
}
puts "vt recovery: [llength $candidates] SLVT data cells with $route_setup_margin ps of setup, [dict get $swapped R] to RVT, [dict get $swapped L] to LVT"
report_corner_slacks vt_recovery

count_cells eco
save_stage eco

# Count the router's violations of the layout that is saved
set drc_report [expr {[file exists [build_file eco_drc.rpt]] ? "eco_drc.rpt" : "route_drc.rpt"}]
set channel [open [build_file $drc_report]]
puts "router violations: [regexp -all -line -nocase {^\s*violation type} [read $channel]]"
close $channel

# Report the ECO's result in the routed stage's terms
report_corner_slacks route
report_top_clock eco
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
