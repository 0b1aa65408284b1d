# Metal-only ECO on a finished database: make metal-eco ECO_EDITS=FILE

ECO_START ?= $(B)/final.odb
ECO_OUT ?= $(B)/metal_eco
ECO_THREADS ?= 4
ECO_SIGNOFF_CONFIG := signoff/$(CHIP)_metal_eco.toml

.PHONY: metal-eco metal-eco-signoff metal-eco-checks

metal-eco: $(ECO_OUT)/final.gds

$(ECO_OUT)/final.odb: $(ECO_START) $(ECO_EDITS) flow/metal_eco.tcl
	@test -n "$(ECO_EDITS)" || { echo "metal-eco: name the edit list with ECO_EDITS=FILE"; exit 1; }
	@mkdir -p $(ECO_OUT)/logs
	FLOW_BUILD=$(ECO_OUT) ECO_START=$(ECO_START) ECO_EDITS=$(ECO_EDITS) ECO_THREADS=$(ECO_THREADS) \
	  $(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(ECO_OUT)/logs/metal_eco.log

# Stream, metal fill and the base layers' comparison with the start's GDS,
# which lies next to its database
$(ECO_OUT)/final.gds: $(ECO_OUT)/final.odb flow/finish_fill.drc flow/base_layers_xor.py
	FLOW_BUILD=$(ECO_OUT) ECO_START=$(ECO_START) ECO_STEP=gds ECO_THREADS=$(ECO_THREADS) \
	  $(OPENROAD) flow/metal_eco.tcl 2>&1 | tee $(ECO_OUT)/logs/metal_eco_gds.log

$(ECO_OUT)/final.def $(ECO_OUT)/final.v: $(ECO_OUT)/final.odb ;

metal-eco-signoff: $(ECO_OUT)/final.gds
	signoff run $(ECO_SIGNOFF_CONFIG) -D start=$(patsubst %/,%,$(dir $(ECO_START))) -D eco=$(ECO_OUT) \
	  -j 8 --out $(SIGNOFF_OUT)/metal_eco

# Our own checks on the ECO's netlist, database and GDS, in $(ECO_OUT)/checks.
# ECO_FLIPS lists the version bits that the ECO moved (for example "1"), and
# the TAP pins test then expects the BSDL's IDCODE with those bits inverted.
# The hand-off views are not written for an ECO here.
ECO_FLIPS ?=
ECO_CHECKS := check-fourstate check-gate check-utilization check-clocks-slow check-clocks-fast \
  check-topmetal2 check-antenna-gds check-power check-bsdl-layout

metal-eco-checks: B := $(ECO_OUT)
metal-eco-checks: export FINAL_NETLIST := $(ECO_OUT)/final.v
metal-eco-checks: export FINAL_DB := $(ECO_OUT)/final.odb
metal-eco-checks: export FINAL_GDS := $(ECO_OUT)/final.gds
metal-eco-checks: export CHECKS_BUILD := $(ECO_OUT)/checks
metal-eco-checks: export GATE_NETLIST_FLIPS := $(ECO_FLIPS)
metal-eco-checks: $(ECO_OUT)/final.gds
	$(call steps,$(ECO_CHECKS),metal_eco_checks)
