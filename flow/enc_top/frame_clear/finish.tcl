# Frame-error clear ECO: finish

source flow/common/settings.tcl
source flow/common/platform.tcl
source flow/common/procs.tcl
source flow/enc_top/settings.tcl

read_platform_liberty SS
read_liberty $part_lib
read_db [build_file eco_repaired.odb]
count_cells eco_repaired

# Fill the rows
filler_placement $filler_masters
global_connect
check_placement -verbose
count_cells final

# Write the database, the DEF and the netlist
save_stage final
write_verilog -remove_cells [concat $filler_masters $tap_master] [build_file final.v]
puts "wrote [build_file final.v]"

# Extract the wires for the flat timing check
read_sdc $sdc_file
source flow/common/rc.tcl
extract_parasitics -ext_model_file $rcx_rules
write_spef [build_file final.spef]
puts "wrote [build_file final.spef]"

# Merge the cells' and the partition's layout into the GDS
# The partition's GDS brings its own cells and leaves its SRAMs empty, as
# the kit ships no layout for them.
set cell_gds {}
foreach vt {R L SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) flow/common/merge_gds.py --def [build_file final.def] --top $level \
  --technology $platform_dir/KLayout/asap7.lyt --lef $tech_lef {*}$cell_lefs {*}$sram_lefs [file normalize $part_lef] \
  --gds {*}$cell_gds --block-gds $part_views/final.gds --allow-empty {fakeram.*} --out [build_file final.gds] \
  >@ stdout 2>@ stderr
