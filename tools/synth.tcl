# Synthesis of one level

lassign $argv level out_dir threads
set rtl_files [lrange $argv 3 end]
if {$level ni {enc_part enc_top}} {
  error "level must be enc_part or enc_top, not '$level'"
}
file mkdir $out_dir
set_thread_count $threads

# Read the file list of the design description
proc design_files {level} {
  set channel [open designs/$level.json]
  set text [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> body]} {
    error "designs/$level.json has no files list"
  }
  set files [regexp -all -inline {"[^"]+"} $body]
  return [lmap quoted $files { string trim $quoted {"} }]
}

if {![llength $rtl_files]} {
  set rtl_files [design_files $level]
}
if {![llength $rtl_files]} {
  error "no RTL files for $level"
}
puts "synth: $level from [llength $rtl_files] files, $threads threads"

# Read the SS libraries, LVT first so that the flops are LVT
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach sram {fakeram_256x64 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $lib_dir/$sram.lib
}

# Keep the fractional drives out, and keep only flops that have a scan twin,
# because the layout flow swaps every flop for a scan flop.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Read the RTL; the top takes the hardened partition as a black box
if {$level eq "enc_top"} {
  read_rtl -top enc_top -blackbox enc_part {*}$rtl_files
} else {
  read_rtl -top $level {*}$rtl_files
}

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers

# Where runs from power-up show an x at an output that the RTL knows, build
# that choice as gates, so that a four-state netlist simulation after reset
# agrees with the RTL. At the top this costs about 6% more cells.
set_design_rules -same_polarity -needed_arms

read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Port budgets count from the mean register arrival of the built tree. Clocks
# with no latency time the ports that way here too; else the estimated tree
# delay is charged to every port path.
set_clock_latency 0 [all_clocks]

# Keep the inner stages and a reference, which guide the equivalence check
synthesize -effort high -stages $out_dir/stages
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
puts "synth: writing $out_dir/1_synth.v"
write_netlist $out_dir/1_synth.v

# Reports
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt

# Count cells, flops and threshold flavours
set count [dict create cells 0 flops 0 clock_gates 0 macros 0 lvt 0 rvt 0 slvt 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [string match fakeram* $master] || $master eq "enc_part"} {
    dict incr count macros
    continue
  }
  dict incr count cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF|ASYNC)} $master]} {
    dict incr count flops
  }
  if {[string match ICG* $master]} {
    dict incr count clock_gates
  }
  switch -glob -- $master {
    *_ASAP7_75t_L { dict incr count lvt }
    *_ASAP7_75t_R { dict incr count rvt }
    *_ASAP7_75t_SL { dict incr count slvt }
  }
}
set summary [open $out_dir/synth_counts.txt w]
puts $summary "level $level"
dict for {name value} $count {
  puts $summary "$name $value"
}
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $summary
puts "synth: [dict get $count cells] cells, [dict get $count flops] flops, worst slack [format %.1f [worst_slack -max]] ps"
