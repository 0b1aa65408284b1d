# Back-end stages: scan chains, clock trees, routing, finishing, ECO and the scan shift simulation

# save_image needs a display
export QT_QPA_PLATFORM := offscreen

.PHONY: scan cts groute route finish eco scan-sim

$(eval $(call inputs,scan,$(SETTINGS) flow/scan_stitch.tcl))
$(eval $(call inputs,cts,$(SETTINGS) $(SDC) flow/cts.tcl))
$(eval $(call inputs,groute,$(SETTINGS) $(SDC) flow/route.tcl))
$(eval $(call inputs,route,$(SETTINGS) $(SDC) flow/route.tcl))
$(eval $(call inputs,finish,$(SETTINGS) flow/finish.tcl flow/finish_fill.drc))

# Scan chains in placement order, after global placement
scan: $(B)/scan.odb
$(B)/scan.odb: $(B)/global.odb $(B)/scan.inputs
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(B)/logs/scan.log

# Clock trees and timing repair at both corners
cts: $(B)/cts.odb
$(B)/cts.odb: $(B)/place.odb $(B)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/cts.log

# Global routing stops on overflow, so detailed routing starts only from a
# clean global route
groute: $(B)/groute.odb
$(B)/groute.odb: $(B)/cts.odb $(B)/groute.inputs
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/groute.log

route: $(B)/route.odb
$(B)/route.odb: $(B)/groute.odb $(B)/route.inputs
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/route.log

# Fillers, metal fill, final netlist and GDS with seal ring and fill
finish: $(B)/final.gds
$(B)/final.gds: $(B)/route.odb $(B)/finish.inputs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/logs/finish.log

# ECO on the routed database: make eco ECO=name runs eco/name/edits.tcl (if
# there is one) and repairs timing, in a build folder of its own
ECO ?= timing
ECO_BUILD := build/eco/$(ECO)
eco:
	mkdir -p $(ECO_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(B)/route.odb \
	  $(if $(wildcard eco/$(ECO)/edits.tcl),ECO_SCRIPT=eco/$(ECO)/edits.tcl) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log
	FLOW_BUILD=$(ECO_BUILD) FINISH_DB=$(ECO_BUILD)/eco.odb \
	  $(OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_BUILD)/logs/finish.log

# Scan shift simulation on the final netlist
scan-sim: $(B)/final.gds
	tests/scan/run.sh $(B)/final.v $(B)/reports/scan_chains.txt 2>&1 | tee $(B)/logs/scan_sim.log
