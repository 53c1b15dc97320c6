# Top drop estimate

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_liberty SS
read_liberty $part_lib
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "pdn"}]
read_db [build_file $stage.odb]
read_sdc $sdc_file
source flow/common/rc.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Place the top cells for the estimate if the stage has not
set unplaced 0
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "ir: $unplaced cells unplaced, placing and buffering them for the estimate"
  global_placement -density $place_density -skip_io
  estimate_parasitics -placement
  repair_design
  detailed_placement
}

# Load the top cells at virus activity
# Every payload and read-return bit toggles each cycle in the virus
# workload, so the inputs switch at 1.0 and the logic follows.
set_power_activity -input -activity 1.0
set_power_activity -input_ports [get_ports {rst_n trst_n scan_en test_mode tck tms tdi scan_in*}] -activity 0.0
report_power

# Add the clock tree to the top cells
# The tree is not built yet, so the computed figure lacks its buffers and
# wires. The gap to the planned top power is shared out over the
# registers, where the tree's leaves will sit.
set cell_power {}
set computed 0.0
set registers 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {$master eq "enc_part"} {
    continue
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_corner]] 3]
  set register [regexp {^(SDF|DFF|ASYNC)} $master]
  lappend cell_power [get_full_name $inst] $power $register
  set computed [expr {$computed + $power}]
  incr registers $register
}
set tree_share [expr {max(0.0, $top_power - $computed) / $registers}]
puts [format "ir: top cells %.1f mW computed, %.1f mW of clock tree over %d registers" \
  [expr {$computed * 1e3}] [expr {$tree_share * $registers * 1e3}] $registers]
foreach {name power register} $cell_power {
  set_pdnsim_inst_power -inst $name -power [expr {$power + $register * $tree_share}]
}

# Load each partition with its own estimate
foreach inst [find_instances enc_part {^u_part[0-7]$}] {
  set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
}

# Solve each rail from its bumps
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc [build_file bumps_$net.vsrc] \
    -voltage_file [build_file ir_$stage\_$net.csv] -enable_em
}
