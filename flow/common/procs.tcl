# Small procs shared by the stages

proc build_file {name} {
  return [file join $::build_dir $name]
}

proc block {} {
  return [ord::get_db_block]
}

proc apply_routing_layers {} {
  set top $::routing_top_layer($::level)
  set_routing_layers -signal $::routing_bottom_layer-$top -clock $::clock_bottom_layer-$top
  puts "routing layers: signal $::routing_bottom_layer-$top, clock $::clock_bottom_layer-$top"
}

# Instances of a master whose name matches a pattern
proc find_instances {master_name name_pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp -- $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Exactly one instance, or stop the stage
proc find_instance {master_name name_pattern} {
  set found [find_instances $master_name $name_pattern]
  if {[llength $found] != 1} {
    error "expected one $master_name matching $name_pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc count_cells {stage} {
  set standard 0
  set macros 0
  set flops 0
  set scan 0
  set taps 0
  set area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr standard
    set area [expr {$area + $size}]
    if {[string match SDF* $name]} {
      incr scan
    } elseif {[regexp {^(DFF|ASYNC)} $name]} {
      incr flops
    }
  }
  puts [format "cells %s: standard %d (%.1f um2), scan flops %d, plain flops %d, macros %d (%.1f um2), taps %d" \
    $stage $standard $area $scan $flops $macros $macro_area $taps]
  return [list $standard $area $macro_area]
}

proc save_stage {name} {
  write_db [build_file $name.odb]
  write_def [build_file $name.def]
  puts "saved [build_file $name.odb] and [build_file $name.def]"
}

# The level's func-mode SDC, or a scratch one in the build folder
proc func_sdc {} {
  set found [glob -nocomplain constraints/$::level/*func*.sdc]
  if {[llength $found] > 1} {
    error "several func SDC files: $found"
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  set scratch [build_file func.sdc]
  if {![file exists $scratch]} {
    error "no func SDC under constraints/$::level and no $scratch"
  }
  puts "WARNING: no func SDC under constraints/$::level, timing with $scratch"
  return $scratch
}

# Setup and hold of each corner loaded, in ps
proc report_corner_slacks {stage} {
  foreach scene [sta::scenes] {
    set values {}
    foreach kind {max min} {
      lappend values [expr {[sta::worst_slack_scene $scene $kind] * 1e12}]
      lappend values [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]
    }
    puts [format "slack %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $stage [$scene name] {*}$values]
  }
}

# Spread of the clock arrival over register and SRAM clock pins at each
# corner, midway between early and late as sign-off takes it, in ps
proc report_clock_spread {stage} {
  set pins {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  foreach scene [sta::scenes] {
    set registers {}
    set macros {}
    foreach pin $pins {
      with_output_to_variable text {report_arrival -scene [$scene name] -digits 2 $pin}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
      }
      set middle [expr {($early + $late) / 2.0}]
      if {[string match */clk [get_full_name $pin]]} {
        lappend macros [list [get_full_name $pin] $middle]
      } else {
        lappend registers $middle
      }
    }
    set all [concat $registers [lmap item $macros {lindex $item 1}]]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "clock %s %s: registers %.1f to %.1f (mean %.1f), with SRAMs %.1f to %.1f, spread %.1f ps" \
      $stage [$scene name] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach item $macros {
      puts [format "  %-24s %.1f ps" {*}$item]
    }
  }
}

# Keep the buffer on each signal port, so that later repairs hang their
# cells behind it rather than take its place
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "port buffers kept: $kept"
}

# Count the signal ports that meet a cell other than a buffer
proc report_unbuffered_ports {} {
  set bare {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [$bterm getName]
        break
      }
    }
  }
  puts "ports without a buffer: [llength $bare] [lrange $bare 0 9]"
  return $bare
}
