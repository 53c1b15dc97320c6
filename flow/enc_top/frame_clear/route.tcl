# Frame-error clear ECO: incremental routing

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
read_db [build_file eco_placed.odb]
source flow/common/rc.tcl
source [build_file change.tcl]
set eco_new_cells [read_lines [build_file new_cells.txt]]

# Nets to route again: the new cells' nets and every release net whose pins
# changed (old cones' inputs, clock leaves and scan hops)
set dirty [read_lines [build_file touched_nets_placed.txt]]
foreach item $eco_new_cells {
  foreach iterm [[find_eco_inst [lindex $item 0]] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend dirty [$net getName]
    }
  }
}
set dirty [lsort -unique $dirty]
puts "eco route: [llength $dirty] nets to route again"

apply_routing_layers
global_route -start_incremental

# Take each net's old wires away and mark it for the global router by
# joining one of its pins again. A net that the sweep removed after it was
# noted needs nothing.
set gone 0
foreach name $dirty {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    incr gone
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco route: $gone noted nets were removed since"
global_route -end_incremental -congestion_report_file [build_file eco_congestion.rpt]

route_in_detail eco_route_drc.rpt
read_constraints
time_extracted_wires
report_corner_slacks eco_route
count_cells eco_route
write_lines [build_file routed_nets.txt] $dirty
save_stage eco_routed

report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1
