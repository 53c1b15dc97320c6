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

.PHONY: all vectors model-test synth floorplan pdn place views pictures \
        check-floorplan bench early ci signoff clean

all: place views

# Stamp the content of a set of files, so that a stage reruns when the text of
# its inputs changes and not when only their dates do (a fresh clone, a checkout).
# The stamp file is rewritten only when the checksum differs.
define content_stamp
$(shell mkdir -p build/stamps; \
  sum=$$(cat $(sort $(wildcard $(2))) /dev/null | md5sum | cut -c1-32); \
  file=build/stamps/$(1); \
  [ -f $$file ] && [ "$$(cat $$file)" = "$$sum" ] || echo $$sum > $$file; \
  echo $$file)
endef

RTL_FILES := rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv
FLOW_COMMON := flow/common/*.tcl

# Reference model and vectors
vectors:
	$(PYTHON) model/generate_vectors.py

model-test:
	$(PYTHON) tests/test_model.py

# Synthesis
SYNTH_PART_STAMP := $(call content_stamp,synth_part,$(RTL_FILES) designs/enc_part.json constraints/enc_part/func.sdc tools/synth.tcl tools/tools.mk)
SYNTH_TOP_STAMP := $(call content_stamp,synth_top,$(RTL_FILES) designs/enc_top.json constraints/enc_top/func.sdc tools/synth.tcl tools/tools.mk)

$(PART)/1_synth.v: $(SYNTH_PART_STAMP)
	mkdir -p $(PART)
	$(SYNTH_PART) 2>&1 | tee $(PART)/synth.log

$(TOP)/1_synth.v: $(SYNTH_TOP_STAMP)
	mkdir -p $(TOP)
	$(SYNTH_TOP) 2>&1 | tee $(TOP)/synth.log

synth: $(PART)/1_synth.v $(TOP)/1_synth.v

# Layout stages of one level: floorplan, power grid, placement
define layout_stages
$(1)_FLOORPLAN_STAMP := $$(call content_stamp,$(1)_floorplan,$(FLOW_COMMON) flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl)
$(1)_PDN_STAMP := $$(call content_stamp,$(1)_pdn,$(FLOW_COMMON) flow/$(1)/pdn.tcl flow/$(1)/settings.tcl)
$(1)_PLACE_STAMP := $$(call content_stamp,$(1)_place,$(FLOW_COMMON) flow/$(1)/place.tcl flow/$(1)/settings.tcl constraints/$(1)/*.sdc)

build/$(1)/floorplan.odb: build/$(1)/1_synth.v $$($(1)_FLOORPLAN_STAMP) $(2)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/floorplan.tcl 2>&1 | tee build/$(1)/floorplan.log

build/$(1)/pdn.odb: build/$(1)/floorplan.odb $$($(1)_PDN_STAMP)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/pdn.tcl 2>&1 | tee build/$(1)/pdn.log

build/$(1)/placed.odb: build/$(1)/pdn.odb $$($(1)_PLACE_STAMP)
	LEVEL=$(1) BUILD=build/$(1) $$(PNR) flow/$(1)/place.tcl 2>&1 | tee build/$(1)/place.log
endef

$(eval $(call layout_stages,enc_part,))
$(eval $(call layout_stages,enc_top,$(PART)/enc_part.lef $(foreach c,$(CORNERS),$(PART)/enc_part_$(c).lib)))

floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
pdn: $(PART)/pdn.odb $(TOP)/pdn.odb
place: $(PART)/placed.odb $(TOP)/placed.odb

# Partition views for the top, one session a corner
ABSTRACT_STAMP := $(call content_stamp,enc_part_abstract,$(FLOW_COMMON) flow/enc_part/abstract.tcl constraints/enc_part/func.sdc)

$(PART)/enc_part_ss.lib $(PART)/enc_part.lef &: $(PART)/placed.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=ss ABSTRACT_STAGE=placed $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_ss.log

$(PART)/enc_part_tt.lib: $(PART)/placed.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=tt ABSTRACT_STAGE=placed $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_tt.log

$(PART)/enc_part_ff.lib: $(PART)/placed.odb $(ABSTRACT_STAMP)
	LEVEL=enc_part BUILD=$(PART) CORNER=ff ABSTRACT_STAGE=placed $(PNR) flow/enc_part/abstract.tcl 2>&1 | tee $(PART)/abstract_ff.log

views: $(PART)/enc_part.lef $(foreach c,$(CORNERS),$(PART)/enc_part_$(c).lib)

# Floorplan and scan targets of the placed levels
check-floorplan: $(PART)/placed.odb $(TOP)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --self-test
	$(PYTHON) scripts/check_floorplan.py --level enc_part --def $(PART)/placed.def
	$(PYTHON) scripts/check_floorplan.py --level enc_top --def $(TOP)/placed.def

# Sign-off command: function checks and early constraint checks
bench:
	signoff run signoff/enc_part.toml --only lock,design,bench --out build/signoff/enc_part-bench
	signoff run signoff/enc_top.toml --only lock,design,bench --out build/signoff/enc_top-bench

early: $(PART)/placed.odb $(TOP)/placed.odb
	signoff run signoff/enc_part.toml --early $(PART)/placed.def --out build/signoff/enc_part-early
	signoff run signoff/enc_top.toml --early $(TOP)/placed.def --out build/signoff/enc_top-early

# Continuous integration: the checks that every landing must pass
ci:
	$(MAKE) model-test
	$(MAKE) -j2 bench place
	$(MAKE) check-floorplan early

clean:
	rm -rf build/stamps $(PART) $(TOP) build/signoff
