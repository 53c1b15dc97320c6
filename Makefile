# Karaka-ENC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
include scripts/checks.mk

PYTHON ?= python3
PART := build/enc_part
TOP := build/enc_top
CORNERS := ss tt ff
MODES := func shift bist

.PHONY: handoff-eco eco-picture eco-source eco-layout bench-eco mutants-eco equivalence-eco check-flow-eco signoff-eco \
        own-checks-eco all vectors model-test synth floorplan pdn place cts route final views \
        handoff equivalence check-floorplan check-flow bench mutants early ci signoff pictures \
        signoff-part signoff-top own-checks own-checks-all clean

all: final views handoff

# Stamp the content of a set of files, so that a stage reruns when the text of
# its inputs changes and not when only their dates do (a fresh clone, a checkout).
# The stamp file is rewritten only when the checksum differs.
define content_stamp
$(shell mkdir -p build/stamps; \
  sum=$$(cat $(sort $(wildcard $(2))) /dev/null | md5sum | cut -c1-32); \
  file=build/stamps/$(1); \
  [ -f $$file ] && [ "$$(cat $$file 2>/dev/null)" = "$$sum" ] || echo $$sum > $$file; \
  echo $$file)
endef

RTL_FILES := rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv
FLOW_COMMON := flow/common/*.tcl flow/common/*.py

# Reference model and vectors
vectors:
	$(PYTHON) model/generate_vectors.py

model-test:
	$(PYTHON) tests/test_model.py

# Synthesis
SYNTH_PART_STAMP := $(call content_stamp,synth_part,$(RTL_FILES) designs/enc_part.json constraints/enc_part/func.sdc tools/synth.tcl)
SYNTH_TOP_STAMP := $(call content_stamp,synth_top,$(RTL_FILES) designs/enc_top.json constraints/enc_top/func.sdc tools/synth.tcl)

$(PART)/1_synth.v: $(SYNTH_PART_STAMP)
	mkdir -p $(PART)
	$(SYNTH_PART) 2>&1 | tee $(PART)/synth.log

$(TOP)/1_synth.v: $(SYNTH_TOP_STAMP)
	mkdir -p $(TOP)
	$(SYNTH_TOP) 2>&1 | tee $(TOP)/synth.log

synth: $(PART)/1_synth.v $(TOP)/1_synth.v

# Layout stages of one level, each saving a database: floorplan, power grid,
# placement with scan stitching, clock tree, routing, and the finished layout
# (fill, DEF, netlist, GDS). $(2) lists what the level takes from below it.
define layout_stages
$(1)_STAMP_floorplan := $$(call content_stamp,$(1)_floorplan,$(FLOW_COMMON) flow/$(1)/floorplan.tcl $$(LEVEL_FILES_$(1)))
$(1)_STAMP_pdn := $$(call content_stamp,$(1)_pdn,$(FLOW_COMMON) flow/$(1)/pdn.tcl $$(LEVEL_FILES_$(1)))
$(1)_STAMP_place := $$(call content_stamp,$(1)_place,$(FLOW_COMMON) flow/$(1)/place.tcl $$(LEVEL_FILES_$(1)) constraints/$(1)/*.sdc)
$(1)_STAMP_cts := $$(call content_stamp,$(1)_cts,$(FLOW_COMMON) flow/$(1)/cts.tcl $$(LEVEL_FILES_$(1)) constraints/$(1)/*.sdc)
$(1)_STAMP_route := $$(call content_stamp,$(1)_route,$(FLOW_COMMON) flow/$(1)/route.tcl $$(LEVEL_FILES_$(1)) constraints/$(1)/*.sdc)
$(1)_STAMP_finish := $$(call content_stamp,$(1)_finish,$(FLOW_COMMON) flow/$(1)/finish.tcl $$(LEVEL_FILES_$(1)))

build/$(1)/floorplan.odb: build/$(1)/1_synth.v $$($(1)_STAMP_floorplan) $(2)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/floorplan.tcl 2>&1 | tee build/$(1)/floorplan.log

build/$(1)/pdn.odb: build/$(1)/floorplan.odb $$($(1)_STAMP_pdn)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/pdn.tcl 2>&1 | tee build/$(1)/pdn.log

build/$(1)/placed.odb: build/$(1)/pdn.odb $$($(1)_STAMP_place)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/place.tcl 2>&1 | tee build/$(1)/place.log

build/$(1)/cts.odb: build/$(1)/placed.odb $$($(1)_STAMP_cts)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/cts.tcl 2>&1 | tee build/$(1)/cts.log

build/$(1)/route.odb: build/$(1)/cts.odb $$($(1)_STAMP_route)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR_ROUTE) flow/$(1)/route.tcl 2>&1 | tee build/$(1)/route.log

build/$(1)/final.odb: build/$(1)/route.odb $$($(1)_STAMP_finish) $(3)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/finish.tcl 2>&1 | tee build/$(1)/finish.log
endef

# Settings and shared procedures of each level, read by every stage
LEVEL_FILES_enc_part := flow/enc_part/settings.tcl
LEVEL_FILES_enc_top := flow/enc_top/settings.tcl flow/enc_top/clock_report.tcl flow/enc_top/timing.tcl

# Hold ECO of the routed top, which its finish reads
TOP_ECO_STAMP := $(call content_stamp,enc_top_eco,$(FLOW_COMMON) flow/enc_top/eco.tcl $(LEVEL_FILES_enc_top) constraints/enc_top/*.sdc)

$(TOP)/eco.odb: $(TOP)/route.odb $(TOP_ECO_STAMP)
	rm -f $(TOP)/eco_drc.rpt
	LEVEL=enc_top BUILD=$(TOP) $(PNR_ROUTE) flow/enc_top/eco.tcl 2>&1 | tee $(TOP)/eco.log

# Release 1.1: frame-error clear as an ECO on release 1.0's routed top
# The patches apply to copies of the release's RTL, testbench and design
# description under build/eco/frame_clear, which the ECO's synthesis,
# equivalence and sign-off read. Nothing under rtl/ or tb/ changes.
ECO := build/eco/frame_clear
ECO_PATCHES := $(wildcard eco/frame_clear/rtl.patch eco/frame_clear/tb.patch eco/frame_clear/tb_mutants.patch)
ECO_SOURCE_STAMP := $(call content_stamp,eco_source,$(RTL_FILES) tb/*.sv tb/models/*.sv designs/enc_top.json $(ECO_PATCHES))

$(ECO)/source.done: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO)/rtl $(ECO)/tb $(ECO)/designs
	mkdir -p $(ECO)
	cp -r rtl tb designs $(ECO)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

eco-source: $(ECO)/source.done

# Synthesis of the patched top with the release's synthesis script, which the
# netlist change is taken from and the ECO's equivalence checks read
# Only the RTL patch counts here, so that a testbench patch leaves the
# netlist and the layout as they are.
ECO_SYNTH_STAMP := $(call content_stamp,eco_synth,$(RTL_FILES) designs/enc_top.json eco/frame_clear/rtl.patch constraints/enc_top/func.sdc tools/synth.tcl)

$(ECO)/synth/1_synth.v: $(ECO_SYNTH_STAMP) | $(ECO)/source.done
	mkdir -p $(ECO)/synth
	$(SYNTH_ECO_TOP) 2>&1 | tee $(ECO)/synth/synth.log

# Layout change on release 1.0's routed top, a database after each step:
# the netlist change taken from the two syntheses, placement with clocks
# and scan, incremental routing, repair of the new logic, and the finish
ECO_LAYOUT := $(ECO)/layout
ECO_FLOW := flow/enc_top/frame_clear
ECO_FLOW_FILES := $(FLOW_COMMON) $(LEVEL_FILES_enc_top) $(ECO_FLOW)/procs.tcl
ECO_PNR = LEVEL=enc_top BUILD=$(ECO_LAYOUT)
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef
CELL_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_SS_*.lib*
ECO_STAMP_change := $(call content_stamp,eco_change,$(ECO_FLOW)/netlist_change.py)
ECO_STAMP_netlist := $(call content_stamp,eco_netlist,$(ECO_FLOW_FILES) $(ECO_FLOW)/netlist.tcl)
ECO_STAMP_place := $(call content_stamp,eco_place,$(ECO_FLOW_FILES) $(ECO_FLOW)/place.tcl)
ECO_STAMP_route := $(call content_stamp,eco_route,$(ECO_FLOW_FILES) $(ECO_FLOW)/route.tcl constraints/enc_top/*.sdc)
ECO_STAMP_repair := $(call content_stamp,eco_repair,$(ECO_FLOW_FILES) $(ECO_FLOW)/repair.tcl constraints/enc_top/*.sdc)
ECO_STAMP_finish := $(call content_stamp,eco_finish,$(ECO_FLOW_FILES) $(ECO_FLOW)/finish.tcl flow/enc_top/finish.tcl)

$(ECO_LAYOUT)/change.tcl: $(ECO)/synth/1_synth.v $(TOP)/1_synth.v $(TOP)/final.odb $(PART_VIEWS) $(ECO_STAMP_change)
	mkdir -p $(ECO_LAYOUT)
	$(PYTHON) $(ECO_FLOW)/netlist_change.py --old $(TOP)/1_synth.v --new $(ECO)/synth/1_synth.v \
	  --layout $(TOP)/final.v --lef $(CELL_LEFS) $(PART)/enc_part.lef --liberty $(CELL_LIBERTY) \
	  --out $@ 2>&1 | tee $(ECO_LAYOUT)/change.log

$(ECO_LAYOUT)/eco_netlist.odb: $(ECO_LAYOUT)/change.tcl $(ECO_STAMP_netlist)
	$(ECO_PNR) $(PNR) $(ECO_FLOW)/netlist.tcl 2>&1 | tee $(ECO_LAYOUT)/netlist.log

$(ECO_LAYOUT)/eco_placed.odb: $(ECO_LAYOUT)/eco_netlist.odb $(ECO_STAMP_place)
	$(ECO_PNR) $(PNR) $(ECO_FLOW)/place.tcl 2>&1 | tee $(ECO_LAYOUT)/place.log

$(ECO_LAYOUT)/eco_routed.odb: $(ECO_LAYOUT)/eco_placed.odb $(ECO_STAMP_route)
	$(ECO_PNR) $(PNR_ROUTE) $(ECO_FLOW)/route.tcl 2>&1 | tee $(ECO_LAYOUT)/route.log

$(ECO_LAYOUT)/eco_repaired.odb: $(ECO_LAYOUT)/eco_routed.odb $(ECO_STAMP_repair)
	$(ECO_PNR) $(PNR_ROUTE) $(ECO_FLOW)/repair.tcl 2>&1 | tee $(ECO_LAYOUT)/repair.log

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/eco_repaired.odb $(ECO_STAMP_finish)
	$(ECO_PNR) $(PNR) $(ECO_FLOW)/finish.tcl 2>&1 | tee $(ECO_LAYOUT)/finish.log

eco-layout: $(ECO_LAYOUT)/final.odb

# Partition views for the top, from the routed partition, one session a corner
PART_VIEWS := $(PART)/enc_part.lef $(foreach c,$(CORNERS),$(PART)/enc_part_$(c).lib)

$(eval $(call layout_stages,enc_part,,))
$(eval $(call layout_stages,enc_top,$(PART_VIEWS),$(PART)/final.odb $(TOP)/eco.odb))

ABSTRACT_STAMP := $(call content_stamp,enc_part_abstract,$(FLOW_COMMON) flow/enc_part/abstract.tcl constraints/enc_part/func.sdc)

$(PART)/enc_part_ss.lib $(PART)/enc_part.lef &: $(PART)/final.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=ss ABSTRACT_STAGE=final $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_ss.log

$(PART)/enc_part_tt.lib: $(PART)/final.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=tt ABSTRACT_STAGE=final $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_tt.log

$(PART)/enc_part_ff.lib: $(PART)/final.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=ff ABSTRACT_STAGE=final $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_ff.log

# Partition feed points where the top's M7 lands on its M6 pins, which the
# partition's sign-off reads; the committed copy must equal this one
FEEDS_STAMP := $(call content_stamp,enc_part_feeds,$(FLOW_COMMON) flow/enc_part/ir_estimate.tcl $(LEVEL_FILES_enc_part))

$(PART)/enc_part.feeds.toml: $(PART)/final.odb $(FEEDS_STAMP)
	LEVEL=enc_part BUILD=$(PART) IR_STAGE=final $(PNR) flow/enc_part/ir_estimate.tcl 2>&1 | tee $(PART)/ir_estimate.log

# Top views for chip integration, one session a corner
TOP_VIEWS := $(TOP)/enc_top.lef $(foreach c,$(CORNERS),$(TOP)/enc_top_$(c).lib)
TOP_ABSTRACT_STAMP := $(call content_stamp,enc_top_abstract,$(FLOW_COMMON) flow/enc_top/abstract.tcl flow/enc_top/settings.tcl constraints/enc_top/func.sdc)

$(TOP)/enc_top_ss.lib $(TOP)/enc_top.lef &: $(TOP)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(TOP) CORNER=ss $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(TOP)/abstract_ss.log

$(TOP)/enc_top_tt.lib: $(TOP)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(TOP) CORNER=tt $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(TOP)/abstract_tt.log

$(TOP)/enc_top_ff.lib: $(TOP)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(TOP) CORNER=ff $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(TOP)/abstract_ff.log

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
pdn: $(PART)/pdn.odb $(TOP)/pdn.odb
place: $(PART)/placed.odb $(TOP)/placed.odb
cts: $(PART)/cts.odb $(TOP)/cts.odb
route: $(PART)/route.odb $(TOP)/route.odb
final: $(PART)/final.odb $(TOP)/final.odb
views: $(PART_VIEWS) $(TOP_VIEWS)

# Hand-off views of every level, one folder a level with its manifest
# The kit has one set of RC rules, so each corner's SPEF is a hard link to
# the one extraction. The SDC files keep their names, because bist.sdc
# sources func.sdc beside it.
HANDOFF := build/handoff
RC_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

handoff: $(PART)/final.odb $(TOP)/final.odb $(PART_VIEWS) $(TOP_VIEWS)
	rm -rf $(HANDOFF)
	for level in enc_part enc_top; do \
	  out=$(HANDOFF)/$$level; \
	  mkdir -p $$out; \
	  cp build/$$level/final.gds $$out/$$level.gds; \
	  cp build/$$level/final.def $$out/$$level.def; \
	  cp build/$$level/final.v $$out/$$level.v; \
	  cp build/$$level/$$level.lef $$out/; \
	  for corner in $(CORNERS); do cp build/$$level/$${level}_$$corner.lib $$out/; done; \
	  cp build/$$level/final.spef $$out/$${level}_ss.spef; \
	  ln $$out/$${level}_ss.spef $$out/$${level}_tt.spef; \
	  ln $$out/$${level}_ss.spef $$out/$${level}_ff.spef; \
	  for mode in $(MODES); do cp constraints/$$level/$$mode.sdc $$out/; done; \
	  $(PYTHON) scripts/handoff_manifest.py $$out --level $$level --rules $(RC_RULES) || exit 1; \
	done
	ls -l $(HANDOFF)/*

# Hand-off views of the ECO'd top (release 1.1), as the top's, one session
# a corner, in build/handoff/enc_top_frame_clear
ECO_VIEWS := $(ECO_LAYOUT)/enc_top.lef $(foreach c,$(CORNERS),$(ECO_LAYOUT)/enc_top_$(c).lib)

$(ECO_LAYOUT)/enc_top_ss.lib $(ECO_LAYOUT)/enc_top.lef &: $(ECO_LAYOUT)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(ECO_LAYOUT) CORNER=ss $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(ECO_LAYOUT)/abstract_ss.log

$(ECO_LAYOUT)/enc_top_tt.lib: $(ECO_LAYOUT)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(ECO_LAYOUT) CORNER=tt $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(ECO_LAYOUT)/abstract_tt.log

$(ECO_LAYOUT)/enc_top_ff.lib: $(ECO_LAYOUT)/final.odb $(PART_VIEWS) $(TOP_ABSTRACT_STAMP)
	LEVEL=enc_top BUILD=$(ECO_LAYOUT) CORNER=ff $(PNR) flow/enc_top/abstract.tcl 2>&1 | tee $(ECO_LAYOUT)/abstract_ff.log

handoff-eco: $(ECO_LAYOUT)/final.odb $(ECO_VIEWS)
	rm -rf $(HANDOFF)/enc_top_frame_clear
	out=$(HANDOFF)/enc_top_frame_clear; \
	mkdir -p $$out; \
	cp $(ECO_LAYOUT)/final.gds $$out/enc_top.gds; \
	cp $(ECO_LAYOUT)/final.def $$out/enc_top.def; \
	cp $(ECO_LAYOUT)/final.v $$out/enc_top.v; \
	cp $(ECO_LAYOUT)/enc_top.lef $$out/; \
	for corner in $(CORNERS); do cp $(ECO_LAYOUT)/enc_top_$$corner.lib $$out/; done; \
	cp $(ECO_LAYOUT)/final.spef $$out/enc_top_ss.spef; \
	ln $$out/enc_top_ss.spef $$out/enc_top_tt.spef; \
	ln $$out/enc_top_ss.spef $$out/enc_top_ff.spef; \
	for mode in $(MODES); do cp constraints/enc_top/$$mode.sdc $$out/; done; \
	$(PYTHON) scripts/handoff_manifest.py $$out --level enc_top --build $(ECO_LAYOUT) --rules $(RC_RULES)
	ls -l $(HANDOFF)/enc_top_frame_clear

# Equivalence of the routed netlists with the RTL
equivalence: $(PART)/final.odb $(TOP)/final.odb
	$(EQUIVALENCE_FINAL_PART)
	$(EQUIVALENCE_FINAL_TOP)
	$(EQUIVALENCE_BAD_PART)

# Router violations and routed slack against the open items
check-flow: $(PART)/final.odb $(TOP)/final.odb
	$(PYTHON) scripts/check_flow.py --self-test enc_part=$(PART)/route.log enc_top=$(TOP)/eco.log

# Floorplan and scan targets of the placed levels
check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --level enc_part --def $(PART)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level enc_top --def $(TOP)/placed.def

# Layout pictures for the documents, from the finished layouts: the routed
# layout and, beside it, the placement with the upper supply straps
pictures: $(PART)/final.odb $(TOP)/final.odb
	LEVEL=enc_part BUILD=$(PART) PICTURE_STAGE=final PICTURE_WIDTH=1000 PICTURE_FILE=doc/images/enc_part.png $(PNR_PICTURE) flow/enc_part/picture.tcl
	LEVEL=enc_part BUILD=$(PART) PICTURE_STAGE=final PICTURE_KIND=placement PICTURE_WIDTH=1600 PICTURE_FILE=doc/images/enc_part_placement.png $(PNR_PICTURE) flow/enc_part/picture.tcl
	LEVEL=enc_top BUILD=$(TOP) STAGE=final IMAGE=doc/images/enc_top.png $(PNR_PICTURE) flow/enc_top/picture.tcl
	LEVEL=enc_top BUILD=$(TOP) STAGE=final PICTURE_KIND=placement PICTURE_WIDTH=2000 IMAGE=doc/images/enc_top_placement.png $(PNR_PICTURE) flow/enc_top/picture.tcl

# Cells that the frame-error clear ECO added, over the released partitions
eco-picture: $(ECO_LAYOUT)/final.odb
	$(PYTHON) $(ECO_FLOW)/added_cells.py $(TOP)/final.def $(ECO_LAYOUT)/final.def --out $(ECO_LAYOUT)/added_cells.txt \
	  --png doc/images/enc_top_frame_clear_cells.png

# SRAM timing views without their own power, for the sign-off command
SRAM_VIEWS := $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,build/sram_views/$(m).lib)

$(SRAM_VIEWS) &: scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py --out build/sram_views

# Sign-off command: function checks with coverage, mutants and early
# constraint checks
bench: $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --only lock,design,bench,coverage --out build/signoff/enc_part-bench
	signoff run signoff/enc_top.toml --only lock,design,bench,coverage --out build/signoff/enc_top-bench

mutants: $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --only mutants -j 4 --out build/signoff/enc_part-mutants
	signoff run signoff/enc_top.toml --only mutants -j 4 --out build/signoff/enc_top-mutants

early: $(PART)/placed.odb $(TOP)/placed.odb $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --early $(PART)/placed.def --out build/signoff/enc_part-early
	signoff run signoff/enc_top.toml --early $(TOP)/placed.def --out build/signoff/enc_top-early

# Function checks of the ECO's configuration, on the patched RTL and bench
bench-eco: $(SRAM_VIEWS) $(ECO)/source.done
	signoff run signoff/enc_top_frame_clear.toml --only lock,design,bench,coverage --out build/signoff/enc_top_frame_clear-bench

mutants-eco: $(SRAM_VIEWS) $(ECO)/source.done
	signoff run signoff/enc_top_frame_clear.toml --only mutants -j 4 --out build/signoff/enc_top_frame_clear-mutants

# The ECO's routed netlist against the patched RTL, and its router
# violations and slack against the open items
equivalence-eco: $(ECO_LAYOUT)/final.odb
	$(EQUIVALENCE_ECO)

check-flow-eco: $(ECO_LAYOUT)/final.odb
	$(PYTHON) scripts/check_flow.py enc_top_frame_clear=$(ECO_LAYOUT)/repair.log

# Continuous integration: the checks that every landing must pass
ci:
	$(MAKE) model-test
	$(MAKE) -j3 bench mutants final
	$(MAKE) check-floorplan check-flow early equivalence prove-mutants
	$(MAKE) -j3 bench-eco mutants-eco eco-layout
	$(MAKE) check-flow-eco equivalence-eco

# Whole sign-off of every level from a clean checkout, then the project's own
# checks on the routed layout. The partition's run must pass before the tops'
# runs, which read it. The own checks run beside the partition's run, and the
# two tops' runs (release 1.0 and the ECO'd top) side by side; each part's
# output is printed when it ends.
# A run after a change that moves the main figures takes SIGNOFF_FLAGS=--record,
# which writes them to runs/signoff.csv for later runs to be held to.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-part: $(PART)/final.odb $(PART)/enc_part.feeds.toml $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/enc_part

# The top's levels check reads the partition's run, which make signoff runs
# first. signoff-top does not start it again.
signoff-top: $(TOP)/final.odb $(PART_VIEWS) $(SRAM_VIEWS)
	signoff run signoff/enc_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/enc_top

signoff-eco: $(ECO_LAYOUT)/final.odb $(ECO)/synth/1_synth.v $(PART_VIEWS) $(SRAM_VIEWS)
	signoff run signoff/enc_top_frame_clear.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_ECO)

own-checks: final
	$(MAKE) check-reset-x check-reset-x-netlist
	$(MAKE) CHECK_STAGE=final check-slvt check-scan-shift check-skew check-flat-timing
	$(MAKE) check-bist-gates check-landings

# The same checks on the ECO'd top, with the released partition
SIGNOFF_OUT_ECO := build/signoff/enc_top_frame_clear
ECO_CHECKS := build/checks/eco

own-checks-eco: eco-layout
	$(MAKE) CHECK_STAGE=final $(CHECK_NETLISTS)/enc_part_final.v
	$(PYTHON) scripts/check_reset_x.py --level enc_top --rtl-root $(ECO) --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_reset_x.py --level enc_top --netlist $(ECO)/synth/1_synth.v \
	  --part-netlist $(PART_RESET_NETLIST) --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_slvt.py $(ECO_LAYOUT)/final.def
	$(PYTHON) scripts/check_scan_shift.py --level enc_top --netlist $(ECO_LAYOUT)/final.v \
	  --part-netlist $(CHECK_NETLISTS)/enc_part_final.v --stitch-log $(ECO_LAYOUT)/place.log --simulator '$(CHECK_SIMULATOR)'
	$(PYTHON) scripts/check_timing.py --sessions flat --stage final --part-netlist $(CHECK_NETLISTS)/enc_part_final.v \
	  --top-netlist $(ECO_LAYOUT)/final.v --part-spef $(CHECK_NETLISTS)/enc_part_final.spef \
	  --top-spef $(ECO_LAYOUT)/final.spef --pnr '$(PNR)'
	$(MAKE) check-bist-gates BIST_TOP_NETLIST=$(ECO_LAYOUT)/final.v
	$(MAKE) check-landings TOP_FINAL_DEF=$(ECO_LAYOUT)/final.def
	$(MAKE) check-frame-clear-gates
	$(MAKE) kill-mutants

signoff: handoff handoff-eco
	status=0; \
	$(MAKE) -k -j2 -Orecurse signoff-part own-checks-all || status=1; \
	$(MAKE) -k -j2 -Orecurse signoff-top signoff-eco || status=1; \
	$(MAKE) ir-maps virus-activity landing-ir handoff-timing check-sram-markers || status=1; \
	$(MAKE) landing-ir-eco check-sram-markers-eco || status=1; \
	exit $$status

# Both tops' own checks, one after the other, since they share the
# partition's check netlist
own-checks-all:
	status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	exit $$status

clean:
	rm -rf build/stamps $(PART) $(TOP) build/signoff build/handoff build/checks build/equivalence
