# Scan chain stitching by location

# Order the scan flops in a serpentine over horizontal bands, cut the order
# into equal chains and join QN to the next SI. SDFH has only QN, so every
# chain inverts at each flop, and the shift test must expect that.
proc stitch_scan_chains {chain_count scan_in_prefix scan_out_prefix buffer_master {band 5.0} {first_chain 0}} {
  set db [ord::get_db]
  set band_dbu [ord::microns_to_dbu $band]

  # Collect placed scan flops with their band and x
  set keyed {}
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan flop [$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_serpentine $keyed] {
    lappend ordered [lindex $item 2]
  }
  set total [llength $ordered]
  if {$total < $chain_count} {
    error "only $total scan flops for $chain_count chains"
  }

  set buffer [$db findMaster $buffer_master]
  set start 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set stop [expr {($index + 1) * $total / $chain_count}]
    set flops [lrange $ordered $start [expr {$stop - 1}]]
    set start $stop

    # End no chain on a synchronizer's first stage, which the crossing
    # check would then see driving a port.
    if {[regexp {sync|meta} [[lindex $flops end] getName]]} {
      set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    }

    # Join the scan input port to the first flop
    set in_term [[block] findBTerm "$scan_in_prefix\[$chain\]"]
    if {$in_term eq "NULL"} {
      error "no port $scan_in_prefix\[$chain\]"
    }
    set previous [$in_term getNet]
    foreach inst $flops {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    # Free the scan output port from its constant driver
    set out_term [[block] findBTerm "$scan_out_prefix\[$chain\]"]
    if {$out_term eq "NULL"} {
      error "no port $scan_out_prefix\[$chain\]"
    }
    set out_net [$out_term getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        remove_unloaded $driver
      }
    }

    # Drive the port from the last flop through a buffer
    set last [lindex $flops end]
    set name "scan_out_buffer_$chain"
    set inst [odb::dbInst_create [block] $buffer $name]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $out_net
    $inst setLocation {*}[$last getLocation]
    $inst setPlacementStatus PLACED
    puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [$last getName]"
  }
  return $total
}

proc compare_serpentine {a b} {
  set row_a [lindex $a 0]
  set row_b [lindex $b 0]
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  set key_a [lindex $a 1]
  set key_b [lindex $b 1]
  return [expr {$key_a < $key_b ? -1 : ($key_a > $key_b ? 1 : 0)}]
}

# Remove a cell that drives nothing, then any driver left without loads
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  puts "  removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
  }
}
