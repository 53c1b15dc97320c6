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

.PHONY: all vectors model-test synth floorplan pdn place cts route final views \
        handoff equivalence check-floorplan check-flow bench mutants bench-part bench-top mutants-part \
        mutants-top early ci signoff pictures \
        signoff-part signoff-top own-checks equivalence-fold clean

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

# SRAM timing views without their own power, for the sign-off command
SRAM_VIEWS := $(foreach m,fakeram_256x64 fakeram7_64x256 fakeram7_128x64,build/sram_views/$(m).lib)

$(SRAM_VIEWS) &: scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py --out build/sram_views

# Sign-off command: function checks with coverage, mutants and early
# constraint checks
bench: bench-part bench-top
mutants: mutants-part mutants-top

bench-part: $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --only lock,design,bench,coverage --out build/signoff/enc_part-bench

bench-top: $(SRAM_VIEWS)
	signoff run signoff/enc_top.toml --only lock,design,bench,coverage --out build/signoff/enc_top-bench

mutants-part: $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --only mutants -j 4 --out build/signoff/enc_part-mutants

mutants-top: $(SRAM_VIEWS)
	signoff run signoff/enc_top.toml --only mutants -j 4 --out build/signoff/enc_top-mutants

early: $(PART)/placed.odb $(TOP)/placed.odb $(SRAM_VIEWS)
	signoff run signoff/enc_part.toml --early $(PART)/placed.def --out build/signoff/enc_part-early
	signoff run signoff/enc_top.toml --early $(TOP)/placed.def --out build/signoff/enc_top-early

# Continuous integration: the checks that every landing must pass
# The top's mutant run is the longest part (about 20 minutes), so every
# function check and the layout run beside it.
ci:
	$(MAKE) model-test
	$(MAKE) -j7 -Orecurse bench-part bench-top mutants-part mutants-top final prove-mutants kill-mutants
	$(MAKE) check-floorplan check-flow early equivalence

# Whole sign-off of every level from a clean checkout, then the project's own
# checks on the routed layout. The partition's run must pass before the top's
# run, which reads it. The own checks run beside the partition's run; each
# part's output is printed when it ends.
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

own-checks: final
	$(MAKE) check-reset-x check-reset-x-netlist
	$(MAKE) CHECK_STAGE=final check-slvt check-scan-shift check-skew check-flat-timing check-hold-cells
	$(MAKE) check-bist-gates check-landings check-frame-clear-gates
	$(MAKE) kill-mutants equivalence-fold

# The folded RTL against release 1.1, which is release 1.0's RTL with the
# frame-error clear patch of commit d62aea9 applied, plus the RTL repairs made
# since then, each taken from its own commit: the text of every RTL file, then
# the top's synthesized netlist against that RTL
RELEASE_1_1 := d62aea9
RELEASE_1_1_RTL := build/equivalence/release_1_1
# BIST request held behind a running March withdrawn by its level
RTL_REPAIRS := f0d9a76

equivalence-fold: $(TOP)/1_synth.v
	rm -rf $(RELEASE_1_1_RTL)
	mkdir -p $(RELEASE_1_1_RTL)
	git archive $(RELEASE_1_1) rtl designs eco/frame_clear/rtl.patch | tar -x -C $(RELEASE_1_1_RTL)
	patch -d $(RELEASE_1_1_RTL) -p1 --quiet --no-backup-if-mismatch < $(RELEASE_1_1_RTL)/eco/frame_clear/rtl.patch
	for commit in $(RTL_REPAIRS); do \
	  git diff $$commit^ $$commit -- rtl > $(RELEASE_1_1_RTL)/repair_$$commit.patch && \
	  test -s $(RELEASE_1_1_RTL)/repair_$$commit.patch && \
	  patch -d $(RELEASE_1_1_RTL) -p1 --quiet --no-backup-if-mismatch < $(RELEASE_1_1_RTL)/repair_$$commit.patch || exit 1; \
	done
	diff -r -q $(RELEASE_1_1_RTL)/rtl rtl
	diff -q $(RELEASE_1_1_RTL)/designs/enc_top.json designs/enc_top.json
	@echo "equivalence-fold: rtl/ and the top's design description equal release 1.1's patched copies with the repairs $(RTL_REPAIRS)"
	$(EQUIVALENCE_RELEASE_1_1)

signoff: handoff
	status=0; \
	$(MAKE) -k -j2 -Orecurse signoff-part own-checks || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) ir-maps virus-activity landing-ir handoff-timing check-sram-markers || status=1; \
	exit $$status

clean:
	rm -rf build/stamps $(PART) $(TOP) build/signoff build/handoff build/checks build/equivalence
