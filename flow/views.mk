# Hand-off views of the finished chip, written from the final database and read back.
# The files are named after the chip (stylus or stylus_b8); the top cell and
# module are stylus in both.

.PHONY: views

VIEWS := $(B)/views
VIEWS_CHECK := $(B)/views_check
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture bist tap

VIEW_FILES := $(addprefix $(VIEWS)/$(CHIP).,gds v pwr.v lef spef slow.spef fast.spef bsd) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(CHIP).$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(CHIP).$(mode).sdc) \
  $(VIEWS)/test_pin_map.txt

# Kit models for the netlist check
VIEW_CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/,sg13g2_stdcell.v sg13g2_io.v) \
  $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
    64x64_c2_bm_bist.v 256x32_c2_bm_bist.v core_behavioral_bm_bist.v)

$(eval $(call inputs,views,$(SETTINGS) $(MODE_SDC) flow/views.tcl))

# Every view, then each read back by the tool that takes it: OpenROAD for the
# abstract, timing models and parasitics, Icarus with the kit's models for the
# netlist, Yosys with the kit's cells and supply pins for the LVS netlist,
# KLayout for the GDS, and OpenROAD for each mode's SDC, which must give the
# same clocks and path group slacks on the final chip as the mode's source
# constraints. The BSDL view must equal the chip's BSDL, which the TAP test reads
# on the final netlist, and the scan shift simulation checks the final netlist
# against the test pin map's chain table in this folder.
views: $(VIEW_FILES)
	@for view in $^; do \
	  if [[ ! -s $$view ]]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	done
	@mkdir -p $(VIEWS_CHECK)
	VIEWS_STEP=check VIEWS_CELLS=$(VIEWS_CHECK)/cells.v $(OPENROAD) flow/views.tcl 2>&1 \
	  | tee $(B)/logs/views_check.log
	iverilog -g2012 -t null -s stylus $(VIEWS)/$(CHIP).v $(VIEW_CELL_MODELS) > $(B)/logs/views_check_netlist.log 2>&1 \
	  || { tail -20 $(B)/logs/views_check_netlist.log; exit 1; }
	yosys -q -l $(B)/logs/views_check_pwr.log -p 'read_verilog $(VIEWS_CHECK)/cells.v $(VIEWS)/$(CHIP).pwr.v' \
	  -p 'hierarchy -check -top stylus' \
	  -p 'select -assert-count 4 stylus/w:VDD stylus/w:VSS stylus/w:IOVDD stylus/w:IOVSS'
	$(PYTHON_EXE) flow/views_gds.py $(VIEWS)/$(CHIP).gds $(VIEWS)/$(CHIP).lef stylus
	for mode in $(VIEW_MODES); do \
	  VIEWS_STEP=sdc_digest VIEWS_SDC=constraints/$$mode.sdc VIEWS_DIGEST=$(VIEWS_CHECK)/$$mode.source.txt \
	    $(OPENROAD) flow/views.tcl > $(B)/logs/views_check_sdc_$$mode.log 2>&1 & \
	  VIEWS_STEP=sdc_digest VIEWS_SDC=$(VIEWS)/$(CHIP).$$mode.sdc VIEWS_DIGEST=$(VIEWS_CHECK)/$$mode.view.txt \
	    $(OPENROAD) flow/views.tcl > $(B)/logs/views_check_sdc_$${mode}_view.log 2>&1 || exit 1; \
	  wait $$! || { tail -5 $(B)/logs/views_check_sdc_$$mode.log; exit 1; }; \
	  cmp -s $(VIEWS_CHECK)/$$mode.source.txt $(VIEWS_CHECK)/$$mode.view.txt \
	    || { echo "views: $(CHIP).$$mode.sdc times the chip unlike constraints/$$mode.sdc"; \
	         diff $(VIEWS_CHECK)/$$mode.source.txt $(VIEWS_CHECK)/$$mode.view.txt | head -20; exit 1; }; \
	  echo "views: $(CHIP).$$mode.sdc gives the clocks and slacks of constraints/$$mode.sdc"; \
	done
	cmp $(VIEWS)/$(CHIP).bsd $(BSDL)
	@echo "views: $(words $^) views in $(VIEWS), every one read back"

# Layout as the sign-off judged it, and the boundary scan description
$(VIEWS)/$(CHIP).gds: $(B)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(CHIP).bsd: $(BSDL)
	@mkdir -p $(@D)
	cp $< $@

# Netlists, plain and with supply pins for LVS, and the abstract
$(VIEWS)/$(CHIP).v $(VIEWS)/$(CHIP).pwr.v &: $(B)/final.odb $(B)/views.inputs
	VIEWS_STEP=netlist $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_netlist.log

$(VIEWS)/$(CHIP).lef: $(B)/final.odb $(B)/views.inputs
	VIEWS_STEP=abstract $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_abstract.log

# Parasitics at every corner, then the timing model of the functional mode on them
$(VIEWS)/$(CHIP).spef $(VIEWS)/$(CHIP).slow.spef $(VIEWS)/$(CHIP).fast.spef &: $(B)/final.odb $(B)/views.inputs
	VIEWS_STEP=spef $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_spef.log

# Each corner has a session of its own. With the slow and fast corners in
# one session, the fast model came out with the slow corner's clock-to-output
# delays and nominal conditions.
$(VIEWS)/$(CHIP).%.lib: $(VIEWS)/$(CHIP).spef $(B)/final.odb $(B)/views.inputs
	VIEWS_STEP=liberty VIEWS_CORNER=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_liberty_$*.log

$(VIEWS)/$(CHIP).%.sdc: $(B)/final.odb $(B)/views.inputs
	VIEWS_STEP=sdc VIEWS_MODE=$* $(OPENROAD) flow/views.tcl 2>&1 | tee $(B)/logs/views_sdc_$*.log

# Test pin map from the scan chains, which reads the scan order beside them
$(VIEWS)/test_pin_map.txt: flow/test_pin_map.py $(B)/reports/scan_chains.txt $(B)/reports/scan_order.txt
	@mkdir -p $(@D)
	python3 flow/test_pin_map.py $(B)/reports/scan_chains.txt $@
