# Partition power grid

source flow/common/platform.tcl
source flow/common/settings.tcl
source flow/common/procs.tcl

read_platform_lefs
read_platform_liberty SS
read_db [build_file floorplan.odb]
source flow/common/rc.tcl

# Connect every supply pin, SRAMs and taps included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the grid from the drop allowed inside the partition, 0.4% of 0.7 V
# (2.8 mV), at the virus workload's 81 mW. The SRAMs take 7.1 mW (column
# table) to 9.2 mW (each gap SRAM) of it through their M4 pins. The top
# feeds each M6 strap only where its M7 straps cross, every 5.4 um.
# At 10.8 um the column table's 10 mA ran up to 3.3 um along 0.288 um
# M6 (1.3 ohm/um) and dropped 3.0 mV on VDD and 3.5 mV on VSS.
# With 0.12 um M5 straps every 2.7 um the routed partition dropped 4.4 mV
# on VDD and 4.8 mV on VSS, worst at the column table, which draws 10 mA.
# M5 straps twice as wide and twice as dense (0.216 um every 1.35 um) take
# the flow's own estimate of the worst drop from 3.8 to 1.7 mV. They block
# about 45% of the M5 tracks, against 16% before.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $partition_m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo 2.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both nets at the floorplan stage
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

count_cells pdn
save_stage pdn
