# Top routing

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl
source flow/enc_top/timing.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file cts.odb]
source flow/common/rc.tcl

read_constraints

# Let the repairs size scan flops, as in the tree stage
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

apply_routing_layers
count_cells cts

# Route globally; overflow stops the stage
global_route -verbose -congestion_report_file [build_file route_congestion.rpt]
estimate_parasitics -global_routing
report_corner_slacks global_route

# Leave setup to the repair on extracted wires
# The global routes' estimate read setup at -76 ps where the routed wires of
# the same netlist read -13 ps. A repair on it resized 15,500 cells, 7,800 of
# them to another threshold, and added 4,000 SLVT cells.

# Route in detail
route_in_detail route_first_drc.rpt
time_extracted_wires
report_corner_slacks first_route
report_top_clock first_route

# Free the HB delay cells for hold repair alone, as in the tree stage
set hold_delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}

# Repair setup and hold on extracted wires and route the changes
# A skid register's data pin shares its mux with the output register,
# whose setup at SS leaves no room for delay on the port's net. Hold is
# first repaired within the setup slack, then the ends that still miss are
# repaired even where that breaks setup, and setup is repaired last by
# sizing and threshold swaps with every hold buffer kept. The last setup
# repairs also cover the hold buffers on rr_in_valid's stem, which cost
# every west read-return register setup.
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -hold -max_buffer_percent $hold_buffer_percent -allow_setup_violations
set_dont_use $hold_delay_cells
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal
repair_timing -setup -setup_margin $route_setup_margin -skip_buffer_removal

# Take out the hold cells that the repair left with room
# The hold repair pads most ends that it touches well past the margin, and
# after it 2,122 of 3,536 hold cells sat on ends with 30 ps or more of
# hold. A hold cell that alone loads its input net is taken out where
# every end behind it keeps the margin and 5 ps more, at FF after losing
# the cell's own delay and at SS after losing 2.5 times that. The
# smallest cells go first, so that the fewest cells carry what stays.

# Read the hold slack of each end at SS
set ss_hold {}
with_output_to_variable text {
  report_checks -path_delay min -scenes ss -format end -group_path_count 100000 -endpoint_path_count 1 -slack_max 100
}
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
    dict set ss_hold [string map {\\ {}} $pin] $slack
  }
}

# List the hold cells alone on their input net, with their FF delay
set hold_floor [expr {$route_hold_margin + 5}]
set candidates {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || ![regexp {^(HB|BUFx2_|BUFx4_)} [[$inst getMaster] getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set in_pins [expr {[llength [$in_net getITerms]] + [llength [$in_net getBTerms]]}]
  if {$in_pins != 2 || [llength [$out_net getITerms]] > 5 || [llength [$out_net getBTerms]] > 0} {
    continue
  }
  set delay 0.0
  foreach edge {rise fall} {
    set step [expr {[get_property [get_pins $name/Y] arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
    set delay [expr {max($delay, $step)}]
  }
  lappend candidates [list $name $delay [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]]
}

# Pick the cells that every end behind them can spare
set spare {}
set removals {}
foreach candidate [lsort -real -index 1 $candidates] {
  lassign $candidate name delay ends
  set fits [expr {[llength $ends] > 0}]
  foreach end $ends {
    set key [string map {\\ {}} [get_full_name $end]]
    if {![dict exists $spare $key]} {
      set ss_slack [expr {[dict exists $ss_hold $key] ? [dict get $ss_hold $key] : 100.0}]
      dict set spare $key [list [get_property $end slack_min] $ss_slack]
    }
    lassign [dict get $spare $key] slack ss_slack
    if {![string is double -strict $slack] || $slack - $delay < $hold_floor || $ss_slack - 2.5 * $delay < $hold_floor} {
      set fits 0
      break
    }
  }
  if {!$fits} {
    continue
  }
  foreach end $ends {
    set key [string map {\\ {}} [get_full_name $end]]
    lassign [dict get $spare $key] slack ss_slack
    dict set spare $key [list [expr {$slack - $delay}] [expr {$ss_slack - 2.5 * $delay}]]
  }
  lappend removals [get_cells $name]
}
puts "hold cells: [llength $candidates] alone on their input net, [llength $removals] taken out"

# Call remove_buffers only with names, because without any it strips
# every buffer of the design.
if {[llength $removals] > 0} {
  remove_buffers $removals
}
report_corner_slacks hold_cells_out
detailed_placement
global_route -end_incremental
count_cells route
route_in_detail route_drc.rpt
save_stage route

# Time on extracted wires
time_extracted_wires
report_corner_slacks route
report_top_clock route
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
