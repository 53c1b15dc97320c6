# Partition views for the top

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold at the top.
set corner [string toupper $::env(CORNER)]
if {$corner ni {SS TT FF}} {
  error "CORNER must be SS, TT or FF, not $corner"
}
set stage placed
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}

read_platform_lefs
read_platform_liberty $corner
read_db [build_file $stage.odb]
puts "views of enc_part from $stage at $corner"

# Drop set_driving_cell, which would add the clock driver's delay to
# every arc of the model and make hold at the top look better than it is.
set source [open [func_sdc]]
set text [read $source]
close $source
set model_sdc [build_file abstract_[string tolower $corner].sdc]
set sink [open $model_sdc w]
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $sink $line
  }
}
close $sink

# Time a routed stage on its extracted wires and built tree
source flow/common/rc.tcl
if {$stage in {route final}} {
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $model_sdc
  if {$stage ne "pdn"} {
    estimate_parasitics -placement
  }
}

# Write the LEF once, from the slow session
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [build_file enc_part.lef]

  # Declare the partition symmetric about x, because the top mirrors its
  # south row, and the abstract writer states no symmetry.
  set source [open [build_file enc_part.lef]]
  set text [read $source]
  close $source
  if {![regexp {\mSYMMETRY\M} $text]} {
    regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
    set sink [open [build_file enc_part.lef] w]
    puts -nonewline $sink $text
    close $sink
  }
  puts "wrote [build_file enc_part.lef]"
}
write_timing_model -library_name enc_part_[string tolower $corner] [build_file enc_part_[string tolower $corner].lib]
puts "wrote [build_file enc_part_[string tolower $corner].lib]"
