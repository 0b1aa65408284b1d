# Stylus position processor: model, bench, implementation flow and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# The chip: stylus (six bins), or the eight-bin derivative with CHIP=stylus_b8,
# which builds in a folder of its own so that both can run side by side. A
# build folder given on the command line wins. One in the environment counts
# only when a make for the same chip exported it (the metal-only ECO's checks
# do), not when it comes from a make for the other chip.
export CHIP ?= stylus
ifeq ($(CHIP),stylus)
export DESIGN_JSON := design.json
CHIP_BUILD := build
else
export DESIGN_JSON := designs/$(CHIP).json
CHIP_BUILD := build/$(CHIP)
endif
ifeq ($(wildcard $(DESIGN_JSON)),)
$(error no design file $(DESIGN_JSON) for CHIP=$(CHIP))
endif
ifneq ($(BUILD_CHIP),$(CHIP))
ifneq ($(origin FLOW_BUILD),command line)
FLOW_BUILD := $(CHIP_BUILD)/flow
endif
ifneq ($(origin CHECKS_BUILD),command line)
CHECKS_BUILD := $(CHIP_BUILD)/scripts
endif
endif
FLOW_BUILD ?= $(CHIP_BUILD)/flow
CHECKS_BUILD ?= $(CHIP_BUILD)/scripts
export BUILD_CHIP := $(CHIP)
export FLOW_BUILD CHECKS_BUILD
SIGNOFF_OUT := $(CHIP_BUILD)/signoff
B := $(FLOW_BUILD)
OPENROAD := openroad -no_init -exit
SIGNOFF_CONFIG := signoff/$(CHIP).toml
BSDL := bsdl/$(CHIP).bsd

json = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL := $(call json,d["files"])
SDC := $(call json,d["flow"]["sdc"]) $(wildcard constraints/*.tcl)
SETTINGS := flow/settings.tcl $(DESIGN_JSON)

.PHONY: all synth floorplan pads macros pdn spares global scan place check-constraints check-floorplan check-bsdl \
  model check-model bench early ci signoff signoff-run clean FORCE

all: place

# Each stage reruns when the content of its inputs changes, not their dates
define inputs
$(B)/$(1).inputs: FORCE
	@mkdir -p $(B)/logs
	@(echo $(2); cat $(2)) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef

$(eval $(call inputs,synth,$(RTL) $(SETTINGS) flow/synth.tcl flow/scan_flop_map.v flow/tie_scan_pins.tcl))
$(eval $(call inputs,floorplan,$(SETTINGS) flow/floorplan.tcl))
$(eval $(call inputs,pads,$(SETTINGS) flow/pads.tcl))
$(eval $(call inputs,macros,$(SETTINGS) flow/macros.tcl))
$(eval $(call inputs,pdn,$(SETTINGS) flow/pdn.tcl))
$(eval $(call inputs,spares,$(SETTINGS) flow/spares.tcl))
$(eval $(call inputs,global,$(SETTINGS) $(SDC) flow/place.tcl))
$(eval $(call inputs,place,$(SETTINGS) $(SDC) flow/detail.tcl))

# Synthesis
synth: $(B)/synth.v
$(B)/synth.v: $(B)/synth.inputs
	yosys -c flow/synth.tcl -l $(B)/logs/synth.log > /dev/null
	tclsh flow/tie_scan_pins.tcl $(B)/synth.v $(B)/synth_tied.v

# Floorplan, pad ring, macros and power grid
floorplan: $(B)/floorplan.odb
$(B)/floorplan.odb: $(B)/synth.v $(B)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(B)/logs/floorplan.log

pads: $(B)/pads.odb
$(B)/pads.odb: $(B)/floorplan.odb $(B)/pads.inputs
	$(OPENROAD) flow/pads.tcl 2>&1 | tee $(B)/logs/pads.log

macros: $(B)/macros.odb
$(B)/macros.odb: $(B)/pads.odb $(B)/macros.inputs
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(B)/logs/macros.log

pdn: $(B)/pdn.odb
$(B)/pdn.odb: $(B)/macros.odb $(B)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(B)/logs/pdn.log

# Spare cells, global placement, scan stitching and detailed placement
spares: $(B)/spares.odb
$(B)/spares.odb: $(B)/pdn.odb $(B)/spares.inputs
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(B)/logs/spares.log

global: $(B)/global.odb
$(B)/global.odb: $(B)/spares.odb $(B)/global.inputs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(B)/logs/global.log

# scan stitching in flow/backend.mk

place: $(B)/place.odb
$(B)/place.odb: $(B)/scan.odb $(B)/place.inputs
	$(OPENROAD) flow/detail.tcl 2>&1 | tee $(B)/logs/place.log
	MAP_DB=$@ $(OPENROAD) flow/place_map.tcl 2>&1 | tee $(B)/logs/place_map.log
	python3 flow/place_picture.py $(B)/reports/place_map.txt $(B)/reports/place_spares.png

# Checks of the placed design
check-constraints: $(B)/place.odb
	$(OPENROAD) flow/check_constraints.tcl 2>&1 | tee $(B)/logs/check_constraints.log

check-floorplan: $(B)/place.odb
	CHECK_DB=$(B)/place.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

# Pin map of the BSDL against the pad ring
check-bsdl:
	python3 flow/bsdl_pin_map.py --check --bsdl $(BSDL)

# Reference model and bench
model:
	python3 model/make_cases.py

check-model:
	python3 model/check_model.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(B)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place.odb -j 8 --out $(SIGNOFF_OUT)/early

# Steps that run even when an earlier one failed, with a count at the end
define steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	mkdir -p $(B); \
	echo "$$passed passed, $$failed failed" | tee $(B)/$(2)_summary.txt; \
	test $$failed -eq 0
endef

# The derivative's targets from a make of the stylus chip (bench-b8 and so on)
%-b8:
	$(MAKE) --no-print-directory CHIP=stylus_b8 $*

ci:
	$(call steps,check-model check-bsdl check-antenna-cases bench place check-constraints check-floorplan early \
	  check-bsdl-b8 bench-b8 place-b8 check-constraints-b8 check-floorplan-b8 early-b8,ci)

include flow/backend.mk
include signoff/checks.mk
include flow/views.mk
include flow/metal_eco.mk

# Every level from its sources to the GDS, then the whole sign-off and our own
# checks. It takes hours and runs outside CI.
signoff-run: $(B)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(SIGNOFF_OUT)/$(CHIP)
	python3 flow/path_excerpt.py $(SIGNOFF_OUT)/$(CHIP) -o $(SIGNOFF_OUT)/$(CHIP)_paths.txt

signoff:
	$(call steps,check-model check-bsdl bench place check-constraints check-floorplan early finish views scan-sim signoff-run checks,signoff)

clean:
	rm -rf $(B) $(SIGNOFF_OUT)
