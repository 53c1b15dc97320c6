# Partition constraints, mode bist

# BIST runs at speed on clk and differs from mode func only inside the
# partition, where the collar owns the SRAM ports. The collar switches them by
# a register, not by a port, so the functional constraints time both paths.
source [file join [file dirname [info script]] func.sdc]
