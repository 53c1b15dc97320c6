# Top clock tree

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/clock_report.tcl

read_platform_corners {SS FF}
read_liberty -corner ss $part_views/enc_part_ss.lib
read_liberty -corner ff $part_views/enc_part_ff.lib
read_db [build_file placed.odb]
read_sdc $sdc_file
source flow/common/rc.tcl
set_dont_use $dont_use_cells
apply_routing_layers
count_cells placed

# Nets of the scan_en buffer tree below a net
proc scan_enable_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend nets {*}[scan_enable_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

# Move far SE pins onto the nearest scan_en branch
# Setup repair rebuffers scan_en without regard to place, and mode func
# holds it by case analysis, so the estimate gives its wires no load and no
# repair sees a pin 230 um from its driver (460 ps of slew once routed).
# The tree holds buffers only, so every branch carries the same value.
set branches {}
foreach net [scan_enable_nets [[block] findNet scan_en]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend branches [list $net $x $y]
    }
  }
}
set moved 0
foreach branch $branches {
  lassign $branch net driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "SE"} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= [ord::microns_to_dbu $scan_enable_reach]} {
      continue
    }
    set nearest $net
    foreach other $branches {
      lassign $other other_net other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $distance} {
        set nearest $other_net
        set distance $other_distance
      }
    }
    if {$nearest ne $net} {
      $iterm disconnect
      $iterm connect $nearest
      incr moved
    }
  }
}
puts "scan_en: $moved SE pins moved to a nearer branch of [llength $branches]"

# Mend slew and load where setup repair left them at placement
# Done before the tree, so that the clock nets are still ideal.
repair_design -case_ports

# Build the trees of clk and tck
clock_tree_synthesis -max_skew $clock_max_skew -max_slew $clock_max_slew
count_cells clock_tree

# Read the constraints again, so that port budgets count from the mean
# register arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_corner_slacks clock_tree
report_top_clock clock_tree

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin
count_cells repair_setup
repair_timing -hold -hold_margin $hold_margin
count_cells repair_hold

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
count_cells cts

# Report at SS and FF
report_corner_slacks cts
report_clock_skew -scenes ss -digits 1
report_clock_skew -scenes ff -digits 1
report_top_clock cts
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage cts
