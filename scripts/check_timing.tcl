# Clock skew and flat timing

source flow/common/platform.tcl

# Environment value or a default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Session: scope enc_part (the partition alone) or flat (the top with every partition)
set scope [setting SCOPE flat]
set mode [setting MODE func]
set corner [setting CORNER SS]
set stage [setting STAGE final]

# Inputs of the routed design
set part_netlist [setting PART_NETLIST build/enc_part/$stage.v]
set top_netlist [setting TOP_NETLIST build/enc_top/$stage.v]
set part_spef [setting PART_SPEF build/enc_part/$stage.spef]
set top_spef [setting TOP_SPEF build/enc_top/$stage.spef]
set level [expr {$scope eq "flat" ? "enc_top" : "enc_part"}]
set sdc [setting SDC constraints/$level/$mode.sdc]

# Limits in ps
set skew_limit(partition) 60.0
set skew_limit(hierarchy) 120.0

set misses 0
puts "CHECK session $scope $mode $corner stage $stage"

# Stop on a missing input
proc require_file {path what} {
  if {![file exists $path]} {
    puts "CHECK error: missing $what $path"
    exit 1
  }
}

# Count a figure beyond its limit
proc judge {value limit sense} {
  set passed [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  if {!$passed} {
    incr ::misses
  }
  return [expr {$passed ? "ok" : "MISS"}]
}

# Spread of the clock arrival over a set of clock pins, late and early
proc report_spread {group pins limit} {
  if {[llength $pins] == 0} {
    puts "CHECK error: no clock pins in $group"
    exit 1
  }
  set latest_late -1e30
  set earliest_late 1e30
  set latest_early -1e30
  set earliest_early 1e30
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "CHECK error: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    if {$late > $latest_late} {
      set latest_late $late
      set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest_late} {
      set earliest_late $late
      set earliest_pin [get_full_name $pin]
    }
    set latest_early [expr {max($latest_early, $early)}]
    set earliest_early [expr {min($earliest_early, $early)}]
  }
  set late_spread [expr {$latest_late - $earliest_late}]
  set early_spread [expr {$latest_early - $earliest_early}]
  set skew [expr {max($late_spread, $early_spread)}]
  set verdict [judge $skew $limit max]
  puts [format "CHECK skew %s %s: %.1f ps (late %.1f, early %.1f) over %d clock pins, limit %.0f: %s" \
    $group $::corner $skew $late_spread $early_spread [llength $pins] $limit $verdict]
  puts "CHECK info earliest $earliest_pin [format %.1f $earliest_late] ps, latest $latest_pin [format %.1f $latest_late] ps"
}

# Read the libraries of the corner and the netlists
read_platform_lefs
read_platform_liberty $corner
if {$scope eq "flat"} {
  require_file $part_netlist "partition netlist"
  require_file $top_netlist "top netlist"
  read_verilog $part_netlist
  if {$top_netlist ne $part_netlist} {
    read_verilog $top_netlist
  }
  link_design -hier enc_top
  set partitions {}
  foreach cell [get_cells -filter "ref_name =~ enc_part*" *] {
    lappend partitions [get_full_name $cell]
  }
  if {[llength $partitions] == 0} {
    puts "CHECK error: no enc_part instance in enc_top"
    exit 1
  }
  puts "CHECK info partitions [lsort -dictionary $partitions]"
} else {
  require_file $part_netlist "partition netlist"
  read_verilog $part_netlist
  link_design enc_part
}

# Read the parasitics, each partition's file at its instance
# A SPEF of none times the wires as ideal, which only the self-test does.
if {$scope eq "flat"} {
  if {$top_spef ne "none"} {
    require_file $top_spef "top SPEF"
    read_spef $top_spef
  }
  if {$part_spef ne "none"} {
    require_file $part_spef "partition SPEF"
    foreach instance $partitions {
      read_spef -path $instance $part_spef
    }
  }
} elseif {$part_spef ne "none"} {
  require_file $part_spef "partition SPEF"
  read_spef $part_spef
}

# Constraints of the mode
# The top's SDC gives the SRAMs the common 5% derate, and the partition's
# gives them 10% for their typical-only views, so the flat session adds it.
require_file $sdc "SDC"
if {$stage eq "final"} {
  # Count port budgets from the built tree's mean register arrival, as the
  # layout flow and sign-off do, rather than from the ideal clock edge.
  set ::clock_tree_built 1
}
read_sdc $sdc
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
set_propagated_clock [all_clocks]

if {$stage ne "final"} {
  puts "CHECK note: stage $stage has no clock tree and estimated wires, so the skew is not the design's and only shows that the check runs"
}

# Skew at the register and SRAM clock pins of clk
if {$mode eq "func"} {
  set pins [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]]
  if {$scope eq "flat"} {
    report_spread hierarchy $pins $skew_limit(hierarchy)
    foreach instance $partitions {
      set inside {}
      foreach pin $pins {
        if {[string match "$instance/*" [get_full_name $pin]]} {
          lappend inside $pin
        }
      }
      report_spread $instance $inside $skew_limit(partition)
    }
  } else {
    report_spread enc_part $pins $skew_limit(partition)
  }
}

# Worst slack of the flat design, setup at SS and hold at both corners
# Before the clock tree exists the clocks are timed ideal, as at placement.
if {$scope eq "flat"} {
  if {$stage ne "final"} {
    unset_propagated_clock [all_clocks]
  }
  # Judge the paths between registers, which cross the partitions' edges
  # here with their real trees and wires. Port paths are judged by the top's
  # sign-off against the mean arrival of the top's own registers, while this
  # session's mean also counts every partition register, so they are only
  # reported.
  set registers [all_registers]
  set checks [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach check $checks {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -from $registers -to $registers -path_delay $check -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "CHECK error: no $name path between registers"
      exit 1
    }
    set slack [get_property [lindex $paths 0] slack]
    set verdict [judge $slack 0.0 min]
    puts [format "CHECK slack %s %s %s: %.1f ps between registers: %s" $mode $corner $name $slack $verdict]
    if {$verdict ne "ok"} {
      report_checks -from $registers -to $registers -path_delay $check -group_path_count 1 -digits 1
    }
    set port_slack [worst_slack -$check]
    puts [format "CHECK info %s %s %s: %.1f ps over every path, ports included, not judged here" $mode $corner $name $port_slack]
  }
}

puts "CHECK done $misses misses"
exit [expr {$misses > 0 ? 1 : 0}]
