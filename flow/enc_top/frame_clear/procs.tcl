# Frame-error clear ECO procs

# The ECO works on release 1.0's layout and writes its own folder
if {[info exists ::env(RELEASE_BUILD)]} {
  set release_dir $::env(RELEASE_BUILD)
} else {
  set release_dir build/enc_top
}

# Buffer that takes a release net's new loads
set eco_split_buffer BUFx4_ASAP7_75t_R
set eco_split_distance 40.0

# Setup margin of the new logic's repair
set eco_repair_setup_margin 25

# Names from the netlist carry bus brackets, which the database escapes
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_eco_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc write_lines {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Remove the gates that drove only a net that has lost its last load. Nets
# that keep other loads are noted, because their wires must be routed again.
proc sweep_unloaded_net {net} {
  set removed 0
  set pending [list [$net getName]]
  while {[llength $pending]} {
    set net [[block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[net_loads $net] > 0} {
      lappend ::eco_touched_nets [$net getName]
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if {[is_register $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && ![$iterm isOutputSignal] && [$input_net getSigType] eq "SIGNAL"} {
          lappend inputs [$input_net getName]
        }
      }
      lappend ::eco_removed_cells [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
      lappend pending {*}$inputs
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $removed
}

# Centre of a pin, or of its instance where the pin has no shape
proc iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Place new cells at the mean of the pins that they join, in rounds, so
# that a chain of new cells spreads evenly between the old cells at its
# ends. Clock, supply and wide nets are left out.
proc spread_new_cells {insts rounds} {
  set fixed {}
  set links {}
  set new {}
  foreach inst $insts {
    dict set new [$inst getName] 1
  }
  foreach inst $insts {
    set name [$inst getName]
    set points {}
    set partners {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} {
        continue
      }
      # A release net that feeds several new cells is a broadcast, such as
      # a region's reset, and says nothing about where each cell belongs.
      set new_loads 0
      set old_driver 0
      foreach other [$net getITerms] {
        if {[dict exists $new [[$other getInst] getName]]} {
          if {![$other isOutputSignal]} {
            incr new_loads
          }
        } elseif {[$other isOutputSignal]} {
          set old_driver 1
        }
      }
      if {$old_driver && $new_loads > 1} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new $other_name]} {
          lappend partners $other_name
        } else {
          lappend points [iterm_point $other]
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
    }
    dict set fixed $name $points
    dict set links $name $partners
  }

  # Start every cell at its fixed pins, or at the mean of all fixed pins
  set all {}
  dict for {name points} $fixed {
    lappend all {*}$points
  }
  if {![llength $all]} {
    error "new cells join no placed pin"
  }
  set centre [mean_point $all]
  set place {}
  dict for {name points} $fixed {
    dict set place $name [expr {[llength $points] ? [mean_point $points] : $centre}]
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set next {}
    dict for {name points} $fixed {
      set all $points
      foreach partner [dict get $links $name] {
        lappend all [dict get $place $partner]
      }
      dict set next $name [expr {[llength $all] ? [mean_point $all] : [dict get $place $name]}]
    }
    set place $next
  }
  # Put each new register on the new gate that drives its data pin, so
  # that the long hops run from flop to flop with no gate in the way
  foreach inst $insts {
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$data getNet] getITerms] {
      set driver [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [dict exists $new $driver]} {
        dict set place [$inst getName] [dict get $place $driver]
      }
    }
  }

  foreach inst $insts {
    lassign [dict get $place [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
  }
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Nearest instance to a point among a list of {inst x y}
proc nearest_of {candidates x y} {
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate inst cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs that a net reaches, through buffers and delay cells
proc scan_successors {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found [list out $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Follow one top-level chain from its scan input port to its output port
proc trace_scan_chain {chain} {
  set in_term [[block] findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  set flops {}
  while {1} {
    set next [scan_successors $net]
    set flop_steps [lsearch -all -inline -index 0 $next flop]
    set out_steps [lsearch -all -inline -index 0 $next out]
    if {[llength $flop_steps] + [llength $out_steps] != 1} {
      error "chain $chain forks or breaks after [llength $flops] flops ([llength $flop_steps] scan inputs, [llength $out_steps] outputs)"
    }
    if {[llength $out_steps]} {
      set buffer [[lindex $out_steps 0 1] getName]
      if {$buffer ne "scan_out_buffer_$chain"} {
        error "chain $chain ends on $buffer"
      }
      return $flops
    }
    set inst [lindex $flop_steps 0 1]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      error "chain $chain does not end"
    }
    set net [[$inst findITerm QN] getNet]
  }
}
