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
# (2.8 mV) at 76 mW. Of that, 29 mW is in the SRAMs, and the placer packs
# the logic's 47 mW to a density of 0.70, about 6.3 uA/um2. The layers give
# M1 70, M2 46, M5 19 and M6 12 ohm/um at minimum width, and a cut on V2
# to V4 17 ohm. With straps of each net every 2.7 um on M5 and 5.4 um on
# M6, and the top feeding each M6 strap at its M7 straps every 10.8 um:
#   M1 and M2 rails, 3.4 uA/um over 2.7 um between M5 straps    0.1 mV
#   V2 to V4 under each M5 strap, 9 uA a crossing                0.2 mV
#   M5 straps (0.12 um), 17 uA/um over 5.4 um between M6 straps   0.2 mV
#   V5 under each M6 strap, 90 uA a crossing                      0.1 mV
#   M6 straps (0.288 um), 34 uA/um over 10.8 um between feeds     0.7 mV
# M5 at 5.4 um read 3.5 mV at the floorplan, at rail ends beside the
# SRAMs, where rows stop 2 um short of the macro and the last strap can
# stand 5 um before the end. The 2.7 um pitch costs 9% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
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
