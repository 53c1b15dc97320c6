# Top timing session helpers

# Read the constraints on the built tree
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The placement estimate
# gives other arrivals than the routed wires, so the constraints are read
# again after each extraction, and the wires extracted again because the
# constraints' port loads need it.
# The func constraints leave the chain hops to mode shift, which runs on
# the same tree with the same hold uncertainty, so the flow repairs their
# hold here with only the setup check taken off.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set scan_inputs [concat [get_pins -hierarchical */SI] [get_pins u_part*/scan_in*]]
  unset_path_exceptions -to $scan_inputs
  set_false_path -setup -to $scan_inputs
}

# Price every net exactly
# Without -exact the extraction after the repairs priced a sample in 0.5 s
# and read setup +7.0 ps where a fresh session and sign-off read -18.2 and
# -13.6 ps.
proc extract_wires {} {
  extract_parasitics -exact -for_timing -ext_model_file $::rcx_rules
}

proc time_extracted_wires {} {
  extract_wires
  read_constraints
  extract_wires
}

# Route in detail and count the violations left
proc route_in_detail {report} {
  detailed_route -output_drc [build_file $report] -verbose 1
  set channel [open [build_file $report]]
  set violations [regexp -all -line -nocase {^\s*violation type} [read $channel]]
  close $channel
  puts "router violations: $violations"
}
