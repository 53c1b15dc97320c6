# SRAM clock pins on the register tree

# Take every SRAM clock pin off its net before the tree is built, and
# return {instance net} pairs. Left on, the tree builder gives the SRAMs a
# tree of their own, clocked well apart from the registers.
proc detach_macro_clocks {pin_name} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no net on $pin_name"
    }
    lappend detached [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "detached [llength $detached] SRAM clock pins"
  return $detached
}

# Clock cells whose output drives register clock pins, reached from a net
# through buffers and inverters only, so not behind a clock gate
proc register_leaf_drivers {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set out [$inst findITerm Y]
      lappend leaves {*}[register_leaf_drivers [$out getNet]]
    } elseif {[regexp {^(SDF|DFF)} $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

# Give each SRAM a copy of the nearest register leaf driver, fed from the
# same net, so that its clock pin sits at the level of the registers. The
# copy stands at the pin, where its short output wire adds least.
proc attach_macro_clocks {detached} {
  foreach item $detached {
    lassign $item inst root
    set leaves [register_leaf_drivers $root]
    if {[llength $leaves] == 0} {
      error "no register leaf under [$root getName] for [$inst getName]"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    foreach input [$best getITerms] {
      if {[$input isInputSignal]} {
        break
      }
    }
    set name "[string map {. _} [$inst getName]]_clock_driver"
    set copy [odb::dbInst_create [block] [$best getMaster] $name]
    set net [odb::dbNet_create [block] "${name}_net"]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
    [$copy findITerm Y] connect $net
    $pin connect $net
    $copy setLocation $pin_x $pin_y
    $copy setPlacementStatus PLACED
    puts [format "  %s on %s (%s) beside %s, %.1f um away" [$inst getName] [[$input getNet] getName] \
      [[$best getMaster] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
  }
}
