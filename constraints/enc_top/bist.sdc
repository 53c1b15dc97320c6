# Top-level constraints, mode bist

# BIST runs at speed on clk. The sequencer and the collars take over the SRAM
# ports by registers, not by ports, so the functional constraints time the
# March paths as well.
source [file join [file dirname [info script]] func.sdc]
