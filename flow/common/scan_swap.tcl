# Scan flop swap

# Replace each DFFHQNx<n> by SDFHx<n> (and DFFLQNx<n> by SDFLx<n>) of the
# same Vt. The masters differ in their pins, so each flop is rebuilt under
# its own name and location rather than swapped in place. SE goes to the
# scan enable net. SI takes the flop's own QN until the chains are
# stitched, so no tie cells are placed only to be removed again.
# Flops whose names match an entry of keep_out stay as they are.
proc swap_scan_flops {scan_enable_net {keep_out {}}} {
  set db [ord::get_db]
  set swapped 0
  set skipped {}
  set kept 0
  foreach inst [[block] getInsts] {
    set old_master [$inst getMaster]
    set old_name [$old_master getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $old_name -> edge drive vt]} {
      if {[regexp {^(DFF|ASYNC_DFF)} $old_name]} {
        lappend skipped "[$inst getName] ($old_name)"
      }
      continue
    }
    set keep 0
    foreach pattern $keep_out {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      incr kept
      continue
    }

    # Pick the scan twin; SDFH comes in x1 to x4.
    set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$new_master eq "NULL"} {
      error "no scan twin for $old_name"
    }

    # Note the connections and place, then rebuild the flop.
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "flop $name has no net on $pin"
      }
      dict set nets $pin $net
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create [block] $new_master $name]
    foreach pin {CLK D QN} {
      [$inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$inst findITerm SI] connect [dict get $nets QN]
    [$inst findITerm SE] connect $scan_enable_net
    if {$status ne "NONE"} {
      $inst setLocation {*}$location
      $inst setOrient $orient
      $inst setPlacementStatus $status
    }
    $inst setDoNotTouch $dont_touch
    incr swapped
  }

  puts "scan swap: $swapped flops swapped, $kept kept out of the chains, [llength $skipped] left without a scan twin"
  foreach item $skipped {
    puts "  not swapped: $item"
  }
  return $swapped
}
