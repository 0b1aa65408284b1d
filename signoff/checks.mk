# The project's own checks next to the sign-off, on the RTL and the final layout

FINAL_NETLIST ?= $(B)/final.v
FINAL_DB ?= $(B)/final.odb
FINAL_GDS ?= $(B)/final.gds
CHECKS_BUILD ?= build/scripts
CHECK_LOGS := $(CHECKS_BUILD)/logs
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_TIMEOUT := timeout 1500

# The finishing stage writes the netlist and the database with the GDS
$(B)/final.v $(B)/final.odb: $(B)/final.gds ;

.PHONY: checks check-fourstate-rtl check-fourstate check-gate check-utilization \
  check-clocks-slow check-clocks-fast check-sram-hold check-topmetal2 check-antenna-gds check-power \
  check-bsdl-layout check-antenna-cases

checks:
	$(call steps,check-fourstate-rtl check-fourstate check-gate check-utilization \
	  check-clocks-slow check-clocks-fast check-sram-hold check-topmetal2 check-antenna-gds check-power \
	  check-bsdl-layout,checks)

# Four-state simulation after reset
check-fourstate-rtl:
	@mkdir -p $(CHECK_LOGS)
	tests/fourstate/run.sh 2>&1 | tee $(CHECK_LOGS)/fourstate_rtl.log

check-fourstate: $(FINAL_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	FOURSTATE_WORK=$(CHECKS_BUILD)/fourstate tests/fourstate/run.sh $(FINAL_NETLIST) 2>&1 \
	  | tee $(CHECK_LOGS)/fourstate_netlist.log

# IDCODE, BYPASS, BIST, SAMPLE/PRELOAD and EXTEST through the TAP pins
check-gate: $(FINAL_NETLIST)
	@mkdir -p $(CHECK_LOGS)
	GATE_WORK=$(CHECKS_BUILD)/gate tests/gate/run.sh $(FINAL_NETLIST) $(BSDL) 2>&1 | tee $(CHECK_LOGS)/gate.log

# Layout measurements
check-utilization: $(FINAL_DB)
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(FINAL_DB) $(CHECK_TIMEOUT) $(OPENROAD) signoff/checks/utilization.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/utilization.log | grep -E '^(UTILIZATION|Error)'

check-clocks-slow check-clocks-fast: check-clocks-%: $(FINAL_DB)
	@mkdir -p $(CHECK_LOGS)
	CHECK_DB=$(FINAL_DB) CHECK_CORNER=$* CHECK_WORK=$(CHECKS_BUILD)/clocks \
	  $(CHECK_TIMEOUT) $(OPENROAD) signoff/checks/clock_tree.tcl 2>&1 \
	  | tee $(CHECK_LOGS)/clocks_$*.log | grep -E '^(CLOCK|Error)'

# Hold at the SRAM inputs at the fast corner, in the modes that clock them
check-sram-hold: $(FINAL_DB)
	@mkdir -p $(CHECK_LOGS)
	for mode in func bist tap; do \
	  CHECK_DB=$(FINAL_DB) CHECK_MODE=$$mode CHECK_WORK=$(CHECKS_BUILD)/sram_hold/$$mode \
	    $(CHECK_TIMEOUT) $(OPENROAD) signoff/checks/sram_hold.tcl 2>&1 \
	    | tee $(CHECK_LOGS)/sram_hold_$$mode.log | grep -E '^(SRAM|Error)'; \
	done

check-topmetal2: $(FINAL_GDS)
	@mkdir -p $(CHECK_LOGS)
	$(CHECK_TIMEOUT) $(KLAYOUT_PYTHON) signoff/checks/topmetal2_spacing.py $(FINAL_GDS) 2>&1 \
	  | tee $(CHECK_LOGS)/topmetal2.log

# Cumulative antenna ratios on the GDS with the macros' own metal and gates,
# by a strict copy of the kit's deck (half an hour or more on the full chip)
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
check-antenna-gds: $(FINAL_GDS)
	@mkdir -p $(CHECK_LOGS)
	python3 signoff/checks/antenna_gds.py --gds $(FINAL_GDS) --top $(TOP) --work $(CHECKS_BUILD)/antenna \
	  --threads 8 --timeout 5400 2>&1 | tee $(CHECK_LOGS)/antenna_gds.log

# The strict antenna check on three small layouts: two that it must fail and
# one that it must pass
check-antenna-cases:
	ANTENNA_WORK=$(CHECKS_BUILD)/antenna_cases tests/antenna/run.sh

# Pen workload against BIST on all macros
check-power: $(FINAL_NETLIST) $(FINAL_DB)
	@mkdir -p $(CHECK_LOGS)
	POWER_WORK=$(CHECKS_BUILD)/power tests/gate/power.sh $(FINAL_NETLIST) $(FINAL_DB) $(SIGNOFF_CONFIG) 2>&1 \
	  | tee $(CHECK_LOGS)/power.log

# BSDL pin map against the pad cells of the final layout
check-bsdl-layout: $(FINAL_DB)
	@mkdir -p $(CHECK_LOGS)
	python3 flow/bsdl_pin_map.py --check --bsdl $(BSDL) --odb $(FINAL_DB) 2>&1 | tee $(CHECK_LOGS)/bsdl_pin_map.log
