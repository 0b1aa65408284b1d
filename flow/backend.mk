# Back-end stages: scan chains, clock trees, routing, finishing, ECO and the scan shift simulation

# save_image needs a display
export QT_QPA_PLATFORM := offscreen

.PHONY: scan cts groute route eco joins finish scan-sim clock-report clock-picture

# Every stage before the ECO repairs in the functional mode, and the test
# modes follow with a repair each
TEST_MODES := capture tap shift bist
MODE_SDC := $(foreach mode,func $(TEST_MODES),constraints/$(mode).sdc) $(wildcard constraints/*.tcl)

define repair_modes
	for mode in $(TEST_MODES) func; do \
	  REPAIR_MODE=$$mode REPAIR_DB=$(1) $(OPENROAD) flow/repair_mode.tcl 2>&1 | tee $(B)/logs/$(2)_$$mode.log; \
	done
endef

$(eval $(call inputs,scan,$(SETTINGS) flow/scan_stitch.tcl))
$(eval $(call inputs,cts,$(SETTINGS) $(MODE_SDC) flow/cts.tcl flow/repair_mode.tcl flow/sram_hold.tcl flow/data_slew.tcl))
$(eval $(call inputs,groute,$(SETTINGS) $(MODE_SDC) flow/route.tcl flow/clock_balance.tcl flow/repair_mode.tcl flow/sram_hold.tcl flow/data_slew.tcl))
$(eval $(call inputs,route,$(SETTINGS) $(SDC) flow/route.tcl flow/macro_diodes.tcl))
$(eval $(call inputs,eco,$(SETTINGS) $(MODE_SDC) flow/eco.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/sram_hold.tcl flow/macro_diodes.tcl))
$(eval $(call inputs,joins,$(SETTINGS) constraints/func.sdc flow/antenna_joins.tcl flow/antenna_joins.py flow/sram_hold.tcl flow/macro_diodes.tcl))
$(eval $(call inputs,finish,$(SETTINGS) flow/finish.tcl flow/finish_fill.drc))

# Scan chains in placement order, after global placement
scan: $(B)/scan.odb
$(B)/scan.odb: $(B)/global.odb $(B)/scan.inputs
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(B)/logs/scan.log

# Clock trees and timing repair at both corners
cts: $(B)/cts.odb
$(B)/cts.odb: $(B)/place.odb $(B)/cts.inputs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(B)/logs/cts.log
	$(call repair_modes,$@,cts)

# Global routing stops on overflow, so detailed routing starts only from a
# clean global route
groute: $(B)/groute.odb
$(B)/groute.odb: $(B)/cts.odb $(B)/groute.inputs
	ROUTE_STEP=global $(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/groute.log
	$(call repair_modes,$@,groute)

route: $(B)/route.odb
$(B)/route.odb: $(B)/groute.odb $(B)/route.inputs
	ROUTE_STEP=detail $(OPENROAD) flow/route.tcl 2>&1 | tee $(B)/logs/route.log

# Repair on the extracted parasitics of the routed design, one mode after
# the other. A mode with nothing to repair leaves the database as it is.
eco: $(B)/eco.odb
$(B)/eco.odb: $(B)/route.odb $(B)/eco.inputs
	for spef in spef slow.spef fast.spef; do cp $(B)/route.$$spef $(B)/eco.$$spef; done
	cp $(B)/route.odb $(B)/eco.odb.new
	mv $(B)/eco.odb.new $(B)/eco.odb
	SLEW_SPEF=$(B)/eco.spef SLEW_LIST=$(B)/reports/clock_slew_pins.txt \
	  $(OPENROAD) flow/clock_slew.tcl 2>&1 | tee $(B)/logs/eco_clock_slew.log
	round=0; \
	for mode in func $(TEST_MODES) func; do \
	  round=$$((round + 1)); \
	  slew_list=$$([ $$round -eq 1 ] && echo $(B)/reports/clock_slew_pins.txt || true); \
	  ECO_MODE=$$mode ECO_CLOCK_SLEW=$$slew_list $(OPENROAD) flow/eco.tcl 2>&1 | tee $(B)/logs/eco_$${round}_$$mode.log; \
	done
	SLEW_SPEF=$(B)/eco.spef SLEW_LIST=$(B)/reports/clock_slew_final.txt \
	  $(OPENROAD) flow/clock_slew.tcl 2>&1 | tee $(B)/logs/eco_clock_slew_final.log

# SRAM inputs that the router joined to their diodes only on a high layer,
# each given a buffer beside its pin (flow/antenna_joins.tcl)
joins: $(B)/joins.odb
$(B)/joins.odb: $(B)/eco.odb $(B)/joins.inputs
	$(OPENROAD) flow/antenna_joins.tcl 2>&1 | tee $(B)/logs/joins.log

# Fillers, metal fill, final netlist and GDS with seal ring and fill
finish: $(B)/final.gds
$(B)/final.gds: $(B)/joins.odb $(B)/finish.inputs
	FINISH_DB=$(B)/joins.odb $(OPENROAD) flow/finish.tcl 2>&1 | tee $(B)/logs/finish.log

# Scan shift simulation on the final netlist, against the test pin map's
# chain table as handed off
scan-sim: $(B)/final.gds $(B)/views/test_pin_map.txt
	SCAN_WORK=$(CHECKS_BUILD)/scan tests/scan/run.sh $(B)/final.v $(B)/reports/scan_chains.txt $(B)/views/test_pin_map.txt 2>&1 \
	  | tee $(B)/logs/scan_sim.log

# Clock trees and power of the final chip under the pen workload, with the
# activity that check-power leaves
CLOCK_REPORT_ACTIVITY = $(CHECKS_BUILD)/power/workload.activity

clock-report: $(B)/final.odb
	@test -f $(CLOCK_REPORT_ACTIVITY) || { echo "clock-report: no $(CLOCK_REPORT_ACTIVITY), run make check-power first"; exit 1; }
	@mkdir -p $(B)/logs $(B)/reports
	REPORT_DB=$(B)/final.odb REPORT_ACTIVITY=$(CLOCK_REPORT_ACTIVITY) REPORT_WORK=$(B)/clock_report \
	  REPORT_OUT=$(B)/reports/clock_report.txt $(OPENROAD) flow/clock_report.tcl 2>&1 | tee $(B)/logs/clock_report.log

# Picture of the core_clk tree on the final chip, each level in its colour
clock-picture: $(B)/final.odb
	@mkdir -p $(B)/logs $(B)/reports
	MAP_DB=$< MAP_OUT=$(B)/reports/clock_map.txt $(OPENROAD) flow/clock_map.tcl 2>&1 | tee $(B)/logs/clock_map.log
	python3 flow/clock_picture.py $(B)/reports/clock_map.txt $(B)/reports/clock_tree.png
