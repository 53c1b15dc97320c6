# Clock arrival report of the top

# Clock tree path of the partition from its Liberty view, as a list of
# {slew delay} points for the early (min) and late (max) path, rise only
proc partition_tree_paths {lib_file} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set paths {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*.\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "no ${kind}_clock_tree_path in $lib_file"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*.[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "no table $template in $lib_file"
    }
    dict set paths $kind [list [split $index ,] [split $values ,]]
  }
  return $paths
}

proc table_value {table slew} {
  lassign $table slews delays
  set count [llength $slews]
  for {set i 1} {$i < $count - 1} {incr i} {
    if {$slew < [lindex $slews $i]} {
      break
    }
  }
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $delays [expr {$i - 1}]]
  set y1 [lindex $delays $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Rising arrival at a clock pin in one scene, early and late, and the
# clock edge that makes it (a falling-edge register rises on v)
proc pin_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  if {![regexp {\((\S+) ([\^v])\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> clock edge early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock $edge $early $late]
}

# Registers that launch to or capture from ports of clk
proc port_register_names {} {
  set names {}
  set inputs [get_ports {in*_valid in*_data* in*_last ch*_ready rr_in_*}]
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set names [string map {\\ {}} [get_full_name $cell]] 1
  }
  set outputs [get_ports {in*_ready ch*_valid ch*_data* ch*_last rr_out_*}]
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    dict set names [string map {\\ {}} [get_full_name $cell]] 1
  }
  return $names
}

# Spread of clk over the top registers, the port registers and the
# partitions' registers, and spread of tck, at each corner, in ps
proc report_top_clock {stage} {
  set port_names [port_register_names]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set paths [partition_tree_paths $::part_views/enc_part_$corner.lib]
    set registers {}
    set register_arrivals {}
    set ports {}
    set tap {}
    foreach inst [[block] getInsts] {
      if {![regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
        continue
      }
      set name [$inst getName]
      lassign [pin_arrival $corner [get_pins $name/CLK]] clock edge early late
      set middle [expr {($early + $late) / 2.0}]
      if {$clock eq "tck"} {
        if {$edge eq "^"} {
          lappend tap $middle
        }
        continue
      }
      lappend registers $middle
      lappend register_arrivals [list $early $late]
      if {[dict exists $port_names [string map {\\ {}} $name]]} {
        lappend ports $middle
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set port_low [tcl::mathfunc::min {*}$ports]
    set port_high [tcl::mathfunc::max {*}$ports]
    puts [format "clock %s %s: top registers %.1f to %.1f, mean %.1f ps" $stage $corner \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean]
    puts [format "clock %s %s: %d port registers %.1f to %.1f, at most %.1f ps from the mean" $stage $corner \
      [llength $ports] $port_low $port_high [expr {max($mean - $port_low, $port_high - $mean)}]]

    # Partition registers lie one tree path behind the partition's pin.
    # The view gives the earliest register by the early path and the latest
    # by the late path, so the other ends are scaled by the derates.
    set late_values [lmap item $register_arrivals {lindex $item 1}]
    set early_values [lmap item $register_arrivals {lindex $item 0}]
    foreach inst [find_instances enc_part {^u_part[0-7]$}] {
      set pin [get_pins [$inst getName]/clk]
      lassign [pin_arrival $corner $pin] clock edge early late
      set slew [get_property $pin slew_max_rise]
      set first [table_value [dict get $paths min] $slew]
      set last [table_value [dict get $paths max] $slew]
      lappend early_values [expr {$early + $first}] [expr {$early + $last * 0.95 / 1.05}]
      lappend late_values [expr {$late + $first * 1.05 / 0.95}] [expr {$late + $last}]
      puts [format "  %s: pin %.1f to %.1f, registers %.1f to %.1f ps" [$inst getName] $early $late \
        [expr {$early + $first}] [expr {$late + $last}]]
    }
    set late_spread [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}]
    set early_spread [expr {[tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values]}]
    puts [format "clock %s %s: across the hierarchy, late %.1f ps, early %.1f ps, skew %.1f ps" $stage $corner \
      $late_spread $early_spread [expr {max($late_spread, $early_spread)}]]
    if {[llength $tap] > 0} {
      puts [format "clock %s %s: tck registers %.1f to %.1f ps" $stage $corner \
        [tcl::mathfunc::min {*}$tap] [tcl::mathfunc::max {*}$tap]]
    }
  }
}
