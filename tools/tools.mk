# Tool commands

SYNTH_THREADS ?= 4
PNR_THREADS ?= 4

# Synthesis at full size, SS corner, one level a call
SYNTH_SCRIPT = tools/synth.tcl

define SYNTH_PART
gatesyn $(SYNTH_SCRIPT) enc_part build/enc_part $(SYNTH_THREADS)
endef

define SYNTH_TOP
gatesyn $(SYNTH_SCRIPT) enc_top build/enc_top $(SYNTH_THREADS)
endef

# Place and route: run one layout Tcl script
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# Detailed routing gains most from more threads
PNR_ROUTE_THREADS ?= 8
PNR_ROUTE = laypnr -exit -no_init -no_splash -threads $(PNR_ROUTE_THREADS)

# Pictures come from OpenROAD's GUI without a display
PNR_PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Simulation and equivalence
SIM = poppy sim
EQCHECK = eqcheck

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE = python3 tools/equivalence.py --threads $(EQUIVALENCE_THREADS)

# Synthesized netlist against the RTL, from the synthesis folder's reference
define EQUIVALENCE_PART
$(EQUIVALENCE) enc_part build/enc_part/1_synth.v
endef

define EQUIVALENCE_TOP
$(EQUIVALENCE) enc_top build/enc_top/1_synth.v
endef

# Routed netlists against the RTL, in function mode
define EQUIVALENCE_FINAL_PART
$(EQUIVALENCE) --layout enc_part build/enc_part/final.v
endef

define EQUIVALENCE_FINAL_TOP
$(EQUIVALENCE) --layout enc_top build/enc_top/final.v
endef

# Passes only when the check finds one changed gate of the routed partition
define EQUIVALENCE_BAD_PART
$(EQUIVALENCE) --layout --self-test enc_part build/enc_part/final.v
endef

# The folded top's synthesized netlist against release 1.1's patched RTL
define EQUIVALENCE_RELEASE_1_1
$(EQUIVALENCE) --rtl-root $(RELEASE_1_1_RTL) --work build/equivalence/release_1_1_fold enc_top build/enc_top/1_synth.v
endef
