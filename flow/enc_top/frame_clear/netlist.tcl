# Frame-error clear ECO: netlist change on the released top

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl
source flow/enc_top/frame_clear/procs.tcl

read_platform_liberty SS
read_liberty $part_lib
read_db $release_dir/final.odb
count_cells release

# Take the fill out, so that the new cells find free sites
remove_fillers
count_cells unfilled

# Read the change that the patched synthesis asks for
source [build_file change.tcl]
puts "eco: [llength $eco_new_cells] new cells, [llength $eco_new_nets] new nets, [llength $eco_reconnect] release pins to rejoin"

# Create the nets and cells. Clock-domain flops come in as their scan
# twins at once, so that the chain step has SI and SE to join.
foreach name $eco_new_nets {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  odb::dbNet_create [block] $name
}
set db [ord::get_db]
set scan_flops {}
foreach item $eco_new_cells {
  lassign $item name master_name
  if {[regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt] && $edge eq "H"} {
    set master_name SDFHx${drive}_ASAP7_75t_$vt
    lappend scan_flops $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
}
puts "eco: [llength $scan_flops] clk flops created as scan flops"

# Join the new cells' pins
foreach item $eco_connections {
  lassign $item name pin net_name
  set inst [find_eco_inst $name]
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name for $name/$pin"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $name"
  }
  $iterm connect $net
}

# Move the release's sinks to their new cones and sweep what drove them
set swept 0
set eco_touched_nets {}
set eco_removed_cells {}
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set inst [find_eco_inst $name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [[block] findNet $net_name]
  incr swept [sweep_unloaded_net $old_net]
}
puts "eco: [llength $eco_reconnect] pins rejoined, $swept cells of their old cones removed"

# Place every new cell at the mean of what it joins, a few rounds, so
# that chains of new cells spread between their ends
set new_insts [lmap item $eco_new_cells {find_eco_inst [lindex $item 0]}]
spread_new_cells $new_insts 600

# Give the new loads of a release net their own buffer where they lie
# far from its driver or are three or more, so that the release's driver keeps its load and
# the new wires hang behind one pin. The buffer sits at the driver and
# drives the long wire itself.
set new_net_names {}
foreach name $eco_new_nets {
  dict set new_net_names $name 1
}
set new_cell_names {}
foreach item $eco_new_cells {
  dict set new_cell_names [[find_eco_inst [lindex $item 0]] getName] 1
}
set split_master [$db findMaster $eco_split_buffer]
set splits 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $new_net_names [$net getName]]} {
    continue
  }
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [dict exists $new_cell_names [[$iterm getInst] getName]]} {
      lappend new_loads $iterm
    }
  }
  set driver_point {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_point [iterm_point $iterm]
    }
  }
  if {![llength $new_loads] || ![llength $driver_point]} {
    continue
  }
  set points [lmap iterm $new_loads {inst_centre [$iterm getInst]}]
  set far 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $driver_point 0]) + abs([lindex $point 1] - [lindex $driver_point 1])}]
    if {$distance > [ord::microns_to_dbu $eco_split_distance]} {
      set far 1
    }
  }
  if {!$far && [llength $new_loads] < 3} {
    continue
  }
  set name eco_fc_split_$splits
  set buffer [odb::dbInst_create [block] $split_master $name]
  set branch [odb::dbNet_create [block] ${name}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $new_loads {
    $iterm disconnect
    $iterm connect $branch
  }
  lassign $driver_point x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  lappend eco_new_cells [list $name $eco_split_buffer]
  lappend eco_touched_nets [$net getName]
  puts "eco: [llength $new_loads] new loads of [$net getName] behind $name"
  incr splits
}
puts "eco: $splits release nets split"

count_cells netlist
write_lines [build_file touched_nets.txt] [lsort -unique $eco_touched_nets]
write_lines [build_file removed_cells.txt] $eco_removed_cells
write_lines [build_file new_cells.txt] $eco_new_cells
write_lines [build_file scan_flops.txt] $scan_flops
save_stage eco_netlist
