# Frame-error clear ECO: placement, clocks and scan of the new cells

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/frame_clear/procs.tcl

read_platform_liberty SS
read_liberty $part_lib
read_db [build_file eco_netlist.odb]
source [build_file change.tcl]
set eco_new_cells [read_lines [build_file new_cells.txt]]

# Legalize the new cells alone. Every release cell is locked for the
# detailed placer and gets its own status back afterwards.
set new_names {}
foreach item $eco_new_cells {
  dict set new_names [[find_eco_inst [lindex $item 0]] getName] 1
}
set statuses {}
foreach inst [[block] getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [[block] findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved 0
foreach item $eco_new_cells {
  set inst [find_eco_inst [lindex $item 0]]
  lassign [inst_centre $inst] x y
  puts [format "eco place: %-48s %-26s %8.2f %8.2f" [lindex $item 0] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Hang each new flop on the nearest leaf of its clock's tree that clocks
# top-level flops. Leaves that clock the partitions or their SRAMs run
# early by design, to match the partitions' own insertion delay, and would
# put the new flops that much ahead of their neighbours.
array set clock_leaves {}
foreach net [[block] getNets] {
  if {![regexp {^clknet_leaf_\d+_(clk|tck)$} [$net getName] -> clock]} {
    continue
  }
  set driver ""
  set macro_loads 0
  set flop_loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master isBlock]} {
      incr macro_loads
    } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
      incr flop_loads
    }
  }
  if {$driver ne "" && $macro_loads == 0 && $flop_loads > 0} {
    lappend clock_leaves($clock) [list $net {*}[inst_centre $driver]]
  }
}
foreach item $eco_clock_pins {
  lassign $item name pin clock
  set inst [find_eco_inst $name]
  lassign [nearest_of $clock_leaves($clock) {*}[inst_centre $inst]] net distance
  [$inst findITerm $pin] connect $net
  lappend ::eco_touched_nets [$net getName]
  puts [format "eco clock: %s/%s on %s, %.1f um from its buffer" $name $pin [$net getName] [ord::dbu_to_microns $distance]]
}

# Join the new clk flops to the scan chains. Each goes in ahead of the
# nearest release flop of the top's chains, and takes that flop's scan
# enable net. A synchronizer's two stages go in together, first stage
# ahead of the second, so that the first stage feeds only the second.
set scan_flops [read_lines [build_file scan_flops.txt]]
set anchors {}
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  if {[regexp {sync|meta} [$inst getName]]} {
    continue
  }
  set si_net [[$inst findITerm SI] getNet]
  set driver_name ""
  foreach iterm [$si_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_name [[$iterm getInst] getName]
    }
  }
  if {[regexp {meta} $driver_name]} {
    continue
  }
  lappend anchors [list $inst {*}[inst_centre $inst]]
}
set groups {}
foreach name $scan_flops {
  if {[regexp {^(.*)\.q(\$.*)$} $name -> stem suffix]} {
    continue
  }
  if {[regexp {^(.*)\.meta(\$.*)$} $name -> stem suffix]} {
    set second [lsearch -inline -glob $scan_flops "$stem.q\$*"]
    if {$second eq ""} {
      error "no second stage for $name"
    }
    lappend groups [list $name $second]
  } else {
    lappend groups [list $name]
  }
}
foreach group $groups {
  set last [find_eco_inst [lindex $group end]]
  lassign [nearest_of $anchors {*}[inst_centre $last]] anchor distance
  set anchor_si [$anchor findITerm SI]
  set previous [$anchor_si getNet]
  lappend ::eco_touched_nets [$previous getName]
  foreach name $group {
    set inst [find_eco_inst $name]
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
    lappend ::eco_touched_nets [[[$anchor findITerm SE] getNet] getName]
    set previous [[$inst findITerm QN] getNet]
  }
  $anchor_si disconnect
  $anchor_si connect $previous
  puts [format "eco scan: %s ahead of %s, %.1f um" [join $group " and "] [$anchor getName] [ord::dbu_to_microns $distance]]
}

# Report every top chain as the stitch stage does
for {set chain 8} {$chain < 16} {incr chain} {
  set flops [trace_scan_chain $chain]
  puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

set touched [concat [read_lines [build_file touched_nets.txt]] $::eco_touched_nets]
write_lines [build_file touched_nets_placed.txt] [lsort -unique $touched]
count_cells placed
save_stage eco_placed
