# Layer and wire parasitics

# Take the layer values from the platform at run time.
source $::platform_dir/setRC.tcl

# Estimate clock nets on M5, where the tree is routed, in place of the
# platform's mixed figure, which is more than twice M5's resistance.
set_wire_rc -clock -layer M5

set rcx_rules $::platform_dir/rcx_patterns.rules
