# Project checks beyond the sign-off command

include tools/checks_tools.mk

PYTHON ?= python3

.PHONY: check-reset-x check-reset-x-netlist check-slvt check-scan-shift check-skew check-flat-timing \
        ir-maps virus-activity handoff-timing check-sram-markers prove-mutants

# Layout stage that the layout checks read (placed now, final once routed)
CHECK_STAGE ?= placed
CHECK_LEVELS := enc_part enc_top

# Four-state reset
check-reset-x:
	$(PYTHON) scripts/check_reset_x.py --self-test --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_reset_x.py --simulator '$(CHECK_SIMULATOR)'

PART_RESET_NETLIST ?= build/enc_part/1_synth.v
TOP_RESET_NETLIST ?= build/enc_top/1_synth.v

check-reset-x-netlist: $(PART_RESET_NETLIST) $(TOP_RESET_NETLIST)
	$(PYTHON) scripts/check_reset_x.py --level enc_part --netlist $(PART_RESET_NETLIST) --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_reset_x.py --level enc_top --netlist $(TOP_RESET_NETLIST) --part-netlist $(PART_RESET_NETLIST) --simulator '$(CHECK_SIMULATOR)'

# SLVT share and count of every level
# The counts may not exceed release 1.1's (partition, then top), so that
# fewer hold cells cannot hide more SLVT cells behind the share.
SLVT_MAX_COUNTS ?= 3619,7281

check-slvt: $(foreach level,$(CHECK_LEVELS),build/$(level)/$(CHECK_STAGE).odb)
	$(PYTHON) scripts/check_slvt.py --self-test
	$(PYTHON) scripts/check_slvt.py $(foreach level,$(CHECK_LEVELS),build/$(level)/$(CHECK_STAGE).def) \
	  --max-counts $(SLVT_MAX_COUNTS)

# Hold cells of the routed top, fewer than release 1.0's 3,733
HOLD_CELLS_FEWER_THAN ?= 3733

.PHONY: check-hold-cells
check-hold-cells: build/enc_top/final.odb
	$(PYTHON) scripts/check_hold_cells.py --self-test
	$(PYTHON) scripts/check_hold_cells.py build/enc_top/final.def --fewer-than $(HOLD_CELLS_FEWER_THAN)

# Netlists of a layout stage, written from its database
CHECK_NETLISTS := build/checks/netlists
PART_CHECK_NETLIST ?= $(CHECK_NETLISTS)/enc_part_$(CHECK_STAGE).v
TOP_CHECK_NETLIST ?= $(CHECK_NETLISTS)/enc_top_$(CHECK_STAGE).v

# The parasitics beside each netlist are extracted from a routed stage and
# estimated from the placement before it.
PART_CHECK_SPEF ?= $(CHECK_NETLISTS)/enc_part_$(CHECK_STAGE).spef
TOP_CHECK_SPEF ?= $(CHECK_NETLISTS)/enc_top_$(CHECK_STAGE).spef

$(CHECK_NETLISTS)/%_$(CHECK_STAGE).v: build/%/$(CHECK_STAGE).odb scripts/check_write_netlist.tcl
	mkdir -p $(CHECK_NETLISTS)
	LEVEL=$* STAGE=$(CHECK_STAGE) NETLIST=$@ SPEF=$(CHECK_NETLISTS)/$*_$(CHECK_STAGE).spef $(PNR) scripts/check_write_netlist.tcl

# Scan shift through every chain
check-scan-shift: $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(PYTHON) scripts/check_scan_shift.py --self-test --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_scan_shift.py --level enc_part --netlist $(PART_CHECK_NETLIST) --stitch-log build/enc_part/place.log --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_scan_shift.py --level enc_top --netlist $(TOP_CHECK_NETLIST) --part-netlist $(PART_CHECK_NETLIST) --stitch-log build/enc_top/place.log --simulator '$(CHECK_SIMULATOR)'

# Clock skew within the partition
check-skew: $(PART_CHECK_NETLIST)
	$(PYTHON) scripts/check_timing.py --self-test --pnr '$(PNR)'
	$(PYTHON) scripts/check_timing.py --sessions skew --stage $(CHECK_STAGE) --part-netlist $(PART_CHECK_NETLIST) --part-spef $(PART_CHECK_SPEF) --pnr '$(PNR)'

# Flat timing and skew across the hierarchy, every mode at SS and FF
check-flat-timing: $(PART_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(PYTHON) scripts/check_timing.py --self-test --pnr '$(PNR)'
	$(PYTHON) scripts/check_timing.py --sessions flat --stage $(CHECK_STAGE) --part-netlist $(PART_CHECK_NETLIST) --top-netlist $(TOP_CHECK_NETLIST) --part-spef $(PART_CHECK_SPEF) --top-spef $(TOP_CHECK_SPEF) --pnr '$(PNR)'

# Sign-off output that the IR maps and the activity table read
SIGNOFF_OUT_PART ?= build/signoff/enc_part
SIGNOFF_OUT_TOP ?= build/signoff/enc_top
PART_LEF ?= build/enc_part/enc_part.lef

# IR maps of both levels at the virus workload
ir-maps:
	$(PYTHON) scripts/ir_map.py --self-test --out build/checks/ir
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT_PART) --out build/checks/ir
	$(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT_TOP) --lef $(PART_LEF) --out build/checks/ir

# Activity that the virus workload must reach at both levels
virus-activity:
	$(PYTHON) scripts/virus_activity.py --self-test
	$(PYTHON) scripts/virus_activity.py --level enc_part $(SIGNOFF_OUT_PART) --out build/checks/activity/enc_part_virus_activity.txt
	$(PYTHON) scripts/virus_activity.py --level enc_top $(SIGNOFF_OUT_TOP) --out build/checks/activity/enc_top_virus_activity.txt


# Hand-off timing

# Worst setup and hold of the top's hand-off views in a fresh session for
# every mode and corner, against the figures of the top's sign-off report
HANDOFF_FOLDER ?= build/handoff
HANDOFF_REPORT ?= $(SIGNOFF_OUT_TOP)/report.json
HANDOFF_TIMING_LOGS := build/checks/handoff_timing
HANDOFF_TIMING = HANDOFF_FOLDER=$(HANDOFF_FOLDER) REPORT=$(HANDOFF_REPORT) $(PNR) scripts/handoff_timing.tcl

handoff-timing: handoff
	mkdir -p $(HANDOFF_TIMING_LOGS)
	@echo "handoff-timing: self-test with tests/cases/handoff_timing_bad.sdc, which must differ"
	status=0; \
	MODE=func CORNER=SS SDC=tests/cases/handoff_timing_bad.sdc $(HANDOFF_TIMING) \
	  > $(HANDOFF_TIMING_LOGS)/self_test.log 2>&1 || status=$$?; \
	grep '^HANDOFF' $(HANDOFF_TIMING_LOGS)/self_test.log; \
	if [ $$status -ne 1 ] || ! grep -q 'setup.*DIFFERS' $(HANDOFF_TIMING_LOGS)/self_test.log; then \
	  echo "handoff-timing: the self-test did not fail on the bad SDC (exit $$status)"; exit 1; \
	fi
	status=0; \
	for mode in func shift bist; do \
	  for corner in SS TT FF; do \
	    MODE=$$mode CORNER=$$corner $(HANDOFF_TIMING) > $(HANDOFF_TIMING_LOGS)/$${mode}_$$corner.log 2>&1 || status=1; \
	    grep '^HANDOFF' $(HANDOFF_TIMING_LOGS)/$${mode}_$$corner.log || status=1; \
	  done; \
	done; \
	exit $$status

# Landing-load IR of the top
# The partitions' current is drawn where the top's M7 lands on their M6
# pins, each landing loaded with its feed's current from the partition's
# own run. The sign-off's ir check stays the figure of record.
TOP_FINAL_DEF ?= build/enc_top/final.def
TOP_BUMPS ?= build/enc_top/bumps.toml
LANDING_IR_OUT ?= build/checks/landing_ir

.PHONY: landing-ir
landing-ir:
	$(PYTHON) scripts/landing_ir.py --self-test --solver '$(LANDING_IR_SOLVER)' --out $(LANDING_IR_OUT)
	$(PYTHON) scripts/landing_ir.py --def $(TOP_FINAL_DEF) --lef $(PART_LEF) --bumps $(TOP_BUMPS) \
	  --part-run $(SIGNOFF_OUT_PART) --top-run $(SIGNOFF_OUT_TOP) --solver '$(LANDING_IR_SOLVER)' \
	  --out $(LANDING_IR_OUT)

# Every partition's M7 landings against its feed points
.PHONY: check-landings
check-landings:
	$(PYTHON) scripts/check_landings.py --self-test
	$(PYTHON) scripts/check_landings.py --def $(TOP_FINAL_DEF) --lef $(PART_LEF) --out build/checks/landings.txt

# Memory test from the TAP on the routed netlists
# The routed top runs with the routed partition in all eight places. The
# netlists are left out of the prerequisites, so that the check never starts
# a layout, and the check fails where the finish stage has not written them.
BIST_TOP_NETLIST ?= build/enc_top/final.v
BIST_PART_NETLIST ?= build/enc_part/final.v
BIST_FAULTS ?= 0-7
BIST_GATES = $(PYTHON) scripts/check_bist_gates.py --top-netlist $(BIST_TOP_NETLIST) \
  --part-netlist $(BIST_PART_NETLIST) --simulator '$(CHECK_SIMULATOR)'

.PHONY: check-bist-gates
check-bist-gates:
	$(BIST_GATES) --self-test
	$(BIST_GATES) --faults $(BIST_FAULTS)

# The top's M4.W.3 markers against the partitions' SRAM supply bars
# The top's rule check reads the kit SRAMs inside the partition's GDS as
# empty cells, so the partition's power vias on their M4 supply bars stand
# alone there. Every marker of the rule must lie on such a bar.
SRAM_LEFS = $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)

.PHONY: check-sram-markers
check-sram-markers:
	$(PYTHON) scripts/check_sram_markers.py --self-test
	$(PYTHON) scripts/check_sram_markers.py --violations $(SIGNOFF_OUT_TOP)/drc/violations.txt \
	  --top-def $(TOP_FINAL_DEF) --part-def build/enc_part/final.def --sram-lef $(SRAM_LEFS)

# Proofs for the mutants that no test can kill
.PHONY: prove-mutants
prove-mutants:
	$(PYTHON) scripts/prove_mutants.py --self-test
	$(PYTHON) scripts/prove_mutants.py

# FRAME_CLEAR from the TAP on the routed top netlist, with the routed
# partition in all eight places: a bad frame first on every stream, then
# clears that must take down exactly the streams named
FRAME_CLEAR_TOP_NETLIST ?= build/enc_top/final.v
FRAME_CLEAR_GATES = $(PYTHON) scripts/check_frame_clear_gates.py --top-netlist $(FRAME_CLEAR_TOP_NETLIST) \
  --part-netlist $(BIST_PART_NETLIST) --simulator '$(CHECK_SIMULATOR)'

.PHONY: check-frame-clear-gates
check-frame-clear-gates:
	$(FRAME_CLEAR_GATES) --self-test
	$(FRAME_CLEAR_GATES)

# Mutants killed on mutated copies of the RTL
.PHONY: kill-mutants
kill-mutants:
	$(PYTHON) scripts/kill_mutants.py --simulator '$(CHECK_SIMULATOR)'

# Virus-workload power by kind at both levels
# The top's table also multiplies the partition's kinds out to the block.
PART_FINAL_DEF ?= build/enc_part/final.def
PART_FINAL_NETLIST ?= build/enc_part/final.v
PART_FINAL_SPEF ?= build/enc_part/final.spef
TOP_FINAL_NETLIST ?= build/enc_top/final.v
TOP_FINAL_SPEF ?= build/enc_top/final.spef
POWER_BREAKDOWN_OUT ?= build/checks/power_breakdown
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --pnr '$(PNR)' --out $(POWER_BREAKDOWN_OUT)

.PHONY: power-breakdown
power-breakdown:
	$(POWER_BREAKDOWN) --self-test
	$(POWER_BREAKDOWN) $(SIGNOFF_OUT_PART) --def $(PART_FINAL_DEF) --netlist $(PART_FINAL_NETLIST) \
	  --spef $(PART_FINAL_SPEF)
	$(POWER_BREAKDOWN) $(SIGNOFF_OUT_TOP) --def $(TOP_FINAL_DEF) --netlist $(TOP_FINAL_NETLIST) \
	  --spef $(TOP_FINAL_SPEF) --partition $(POWER_BREAKDOWN_OUT)/enc_part_kinds.tsv
