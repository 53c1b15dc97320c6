# Power by kind: the sign-off's power repeated

# Environment value or a default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop on a missing input
proc require_file {path what} {
  if {![file exists $path]} {
    puts "POWER error: missing $what $path"
    exit 1
  }
}

set design [setting DESIGN enc_part]
set netlist [setting NETLIST build/enc_part/final.v]
set spef [setting SPEF ""]
set ports_sdc [setting PORTS_SDC ""]
set activity_file [setting ACTIVITY ""]
set liberty_files [setting LIBERTY ""]
set out [setting OUT build/checks/power_breakdown/$design]
puts "POWER session $design"

# Read the sign-off's Liberty, the routed netlist and the sign-off's parasitics
if {[llength $liberty_files] == 0} {
  puts "POWER error: no Liberty files given"
  exit 1
}
foreach file $liberty_files {
  require_file $file "Liberty"
  read_liberty $file
}
require_file $netlist "netlist"
read_verilog $netlist
link_design $design
require_file $spef "SPEF"
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
require_file $ports_sdc "port loads"
source $ports_sdc
file mkdir $out

# Load the activity table, up to the lines that apply it
# Those lines call a command that this timer does not have, so the table is
# applied below with set_power_activity, whose density is in the
# command units (transitions a ns).
require_file $activity_file "activity table"
set channel [open $activity_file]
set rows 0
while {[gets $channel line] >= 0} {
  if {[string match "foreach *" $line]} {
    break
  }
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
      || ![string is double -strict $rate] || ![string is double -strict $duty]} {
    puts "POWER error: unparsed activity line [string range $line 0 119]"
    exit 1
  }
  set ::activity([subst -nocommands -novariables $name]) [list $rate $duty]
  incr rows
}
close $channel
if {$rows == 0} {
  puts "POWER error: no activity in $activity_file"
  exit 1
}
puts "POWER info $rows activity rows"

# Apply the table to every pin and input port
proc apply_activity {} {
  set applied 0
  set missing 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::activity($name)]} {
      lassign $::activity($name) rate duty
      set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
      incr applied
    } else {
      incr missing
    }
  }
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists ::activity($name)]} {
      lassign $::activity($name) rate duty
      set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
  }
  return [list $applied $missing]
}
lassign [apply_activity] applied missing
puts "POWER info $applied pins annotated, $missing without a row"

# Write every leaf instance's power and pins
set scene [sta::cmd_scene]
set registers {}
set power_file [open $out/instances.tsv w]
set pin_file [open $out/pins.tsv w]
puts $power_file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $pin_file "instance\tpin\tdirection\tnet"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  set total [expr {$total + [lindex $power 3]}]
  puts $power_file [join [list $name $cell {*}$power] \t]
  set clocked 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? "" : [string map {\\ {}} [get_full_name $net]]}]
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "CLK"} {
      set clocked 1
    }
    puts $pin_file [join [list $name $pin_name [get_property $pin direction] $net_name] \t]
  }
  if {$clocked && [string match *_ASAP7_75t_* $cell]} {
    lappend registers $inst
  }
}
foreach port [get_ports -quiet *] {
  set net [get_nets -quiet -of_objects $port]
  set net_name [expr {$net eq "" ? "" : [string map {\\ {}} [get_full_name $net]]}]
  puts $pin_file [join [list "" [string map {\\ {}} [get_full_name $port]] [get_property $port direction] $net_name] \t]
}
close $power_file
close $pin_file
puts [format "POWER total %.6f mW over [llength [sta::network_leaf_instances]] instances" [expr {$total * 1e3}]]

# Write the pin and wire capacitance of every net
set min_max max
set net_file [open $out/nets.tsv w]
puts $net_file "net\tpin_f\twire_f"
set wire_total 0.0
foreach net [get_nets -hierarchical *] {
  set wire [sta::Net_wire_capacitance $net $scene $min_max]
  set wire_total [expr {$wire_total + $wire}]
  puts $net_file [join [list [string map {\\ {}} [get_full_name $net]] \
    [sta::Net_pin_capacitance $net $scene $min_max] $wire] \t]
}
close $net_file
puts [format "POWER wire %.6f pF" [expr {$wire_total * 1e12}]]

# Repeat the registers' power with every pin but the clock at rest
# The duty stays, so that the clock pin's state-dependent tables weigh
# exactly as in the full run.
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::activity($name)]} {
      set_power_activity -pins $pin -density 0.0 -duty [lindex $::activity($name) 1]
    }
  }
}
set register_file [open $out/register_clock.tsv w]
puts $register_file "instance\tcell\tinternal_w"
set clock_total 0.0
foreach inst $registers {
  set internal [lindex [sta::instance_power $inst $scene] 0]
  set clock_total [expr {$clock_total + $internal}]
  puts $register_file [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] $internal] \t]
}
close $register_file
puts [format "POWER clock pins %.6f mW over [llength $registers] registers" [expr {$clock_total * 1e3}]]
puts "POWER done"
