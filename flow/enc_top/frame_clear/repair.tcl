# Frame-error clear ECO: setup and hold repair of the new logic

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl
source flow/enc_top/timing.tcl
source flow/enc_top/frame_clear/procs.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file eco_routed.odb]
source flow/common/rc.tcl
source [build_file change.tcl]
set eco_new_cells [read_lines [build_file new_cells.txt]]
time_extracted_wires
report_corner_slacks eco_routed

set new_names {}
foreach item $eco_new_cells {
  dict set new_names [[find_eco_inst [lindex $item 0]] getName] 1
}

# Register pins that the new logic reaches, the new registers' own included
set new_outputs {}
foreach name [dict keys $new_names] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend new_outputs [sta::db_to_sta_pin $iterm]
    }
  }
}
set eco_endpoints [get_fanout -from $new_outputs -endpoints_only -flat]
puts "eco repair: [llength $eco_endpoints] register pins behind the new logic"

set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
apply_routing_layers
global_route -start_incremental

set release_names {}
foreach inst [[block] getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set release_names [$inst getName] 1
  }
}

# Hold every release cell and net, so that the repairs size and buffer
# only the new logic and its nets. What was held already stays held.
set held_cells {}
foreach inst [[block] getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
set new_nets {}
foreach name [dict keys $new_names] {
  foreach iterm [[[block] findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      dict set new_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}
puts "eco repair: [llength $held_cells] cells and [llength $held_nets] nets held, [dict size $new_nets] new nets free"

# Mend slew, capacitance and long wires of the new nets, then setup. The
# margin is wider than the release's, because the copied decoder cones
# are not as tuned as the release's own (5.7 ps at SS with 5 ps of margin,
# 12.4 ps with 25).
repair_design
repair_timing -setup -setup_margin $eco_repair_setup_margin -skip_buffer_removal

# Release everything again before the hold cells go in at release pins
foreach name $held_cells {
  set inst [[block] findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# Count the repairs' own cells as new
foreach inst [[block] getInsts] {
  if {![dict exists $release_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
  }
}

# Delay each new-logic pin under the hold target, as the release's own
# hold ECO does, with a delay cell where setup pays for it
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
  dict set ::new_names $name 1
}

estimate_parasitics -global_routing
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster $eco_buffer_cell]
set inserted 0
foreach pin $eco_endpoints {
  set hold [get_property $pin slack_min]
  if {![string is double -strict $hold] || $hold >= $eco_hold_target} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup] || $setup > 1e6} {
    set setup 1e6
  }
  set room [expr {$setup - $eco_setup_margin}]
  set wanted [expr {int(ceil(($eco_hold_target - $hold) / 30.0))}]
  set master $delay_master
  if {$wanted * 150 > $room} {
    set wanted [expr {int(ceil(($eco_hold_target - $hold) / $eco_buffer_hold))}]
    set master $buffer_master
  }
  puts [format "eco repair: %s hold %.1f setup %.1f ps, %d x %s" [get_full_name $pin] $hold $setup $wanted [$master getName]]
  for {set index 0} {$index < $wanted} {incr index} {
    buffer_pin [sta::sta_to_db_pin $pin] $master eco_fc_hold_$inserted
    incr inserted
  }
}
puts "eco repair: $inserted hold cells"

# Legalize the new and changed cells alone, then route
set statuses {}
foreach inst [[block] getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [[block] findInst $name] setPlacementStatus $status
}
global_route -end_incremental
route_in_detail eco_repair_drc.rpt

time_extracted_wires
count_cells eco_repair
save_stage eco_repaired

# Report the result in the routed stage's terms
report_corner_slacks route

report_checks -path_delay max -scenes ss -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
