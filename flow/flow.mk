BUILD_DIR ?= build/mokolo_scl
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the machine is shared: one eight-thread job at a time
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# placement
SIGNAL_LAYERS = M1-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.65
SETUP_MARGIN = 0

export BUILD_DIR RTL_DIR PLATFORM_DIR SYNTH_THREADS LAYOUT_THREADS
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY SETUP_MARGIN

include tools/tools.mk

FLOW_STAMPS = $(BUILD_DIR)/stamps
FLOW_LOGS = $(BUILD_DIR)/logs

# a stage runs again only when the content of its inputs or settings changes:
# each stage depends on a stamp that is rewritten only when its digest differs
define flow_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_RTL = $(wildcard $(RTL_DIR)/*.sv)
FLOW_SETUP = flow/setup.tcl flow/dont_use.tcl tools/tools.mk constraints/mokolo_scl.sdc
FLOW_HOOK = $(wildcard tools/hooks/$(1).tcl)

.PHONY: synth floorplan place reports picture check placed FORCE
placed: place reports picture check
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
reports: $(BUILD_DIR)/reports/3_place_summary.txt
picture: $(BUILD_DIR)/3_place.png
check: $(BUILD_DIR)/reports/check_floorplan.txt

# synthesis
$(FLOW_STAMPS)/synth.md5: FORCE
	$(call flow_stamp,$(FLOW_RTL) tools/synth.tcl constraints/mokolo_scl.sdc,)

$(BUILD_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOGS)
	$(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@cat $(BUILD_DIR)/1_synth_units.txt

# floorplan: outline, macros, keep-out, taps, pins and scan flops
$(FLOW_STAMPS)/floorplan.md5: $(BUILD_DIR)/1_synth.v FORCE
	$(call flow_stamp,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth_units.txt flow/floorplan.py flow/floorplan.tcl $(FLOW_SETUP) $(call FLOW_HOOK,floorplan),)

$(BUILD_DIR)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	@mkdir -p $(FLOW_LOGS)
	python3 flow/floorplan.py --netlist $(BUILD_DIR)/1_synth.v --units $(BUILD_DIR)/1_synth_units.txt \
	  --output $(BUILD_DIR)/floorplan_places.tcl
	$(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/floorplan.log; exit 1; }

# power grid
$(FLOW_STAMPS)/grid.md5: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/2_1_floorplan.def flow/grid.tcl $(FLOW_SETUP) $(call FLOW_HOOK,grid),)

$(BUILD_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/grid.md5
	$(LAYOUT_RUN) flow/grid.tcl > $(FLOW_LOGS)/grid.log 2>&1 || { tail -20 $(FLOW_LOGS)/grid.log; exit 1; }

# placement, scan stitching and repair
$(FLOW_STAMPS)/place.md5: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/2_floorplan.def flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETUP) $(call FLOW_HOOK,place),$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(SETUP_MARGIN))

$(BUILD_DIR)/3_place.odb: $(FLOW_STAMPS)/place.md5
	$(LAYOUT_RUN) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || { tail -20 $(FLOW_LOGS)/place.log; exit 1; }

# reports, picture and floorplan check of the placed design
$(BUILD_DIR)/reports/3_place_summary.txt: $(BUILD_DIR)/3_place.odb flow/report.tcl
	REPORT_STAGE=3_place $(LAYOUT_RUN) flow/report.tcl > $(FLOW_LOGS)/report_place.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_place.log; exit 1; }
	@cat $@ $(BUILD_DIR)/reports/3_place_units.txt

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

$(BUILD_DIR)/reports/check_floorplan.txt: $(BUILD_DIR)/3_place.odb flow/check_floorplan.py flow/flow.mk
	@mkdir -p $(@D)
	python3 flow/check_floorplan.py --def $(BUILD_DIR)/3_place.def --places $(BUILD_DIR)/floorplan_places.tcl \
	  --flow flow/flow.mk --platform $(PLATFORM_DIR) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

FORCE:

# later stages: clock tree, global and detailed route
HOLD_MARGIN = 0
export HOLD_MARGIN

.PHONY: cts global_route route
cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/6_final.odb

$(FLOW_STAMPS)/cts.md5: $(BUILD_DIR)/3_place.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/3_place.def flow/cts.tcl $(FLOW_SETUP) $(call FLOW_HOOK,cts),$(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD_DIR)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	$(LAYOUT_RUN) flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/cts.log; exit 1; }

$(FLOW_STAMPS)/global_route.md5: $(BUILD_DIR)/4_cts.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/4_cts.def flow/global_route.tcl $(FLOW_SETUP) $(call FLOW_HOOK,global_route),$(SETUP_MARGIN) $(HOLD_MARGIN))

$(BUILD_DIR)/5_1_global_route.odb: $(FLOW_STAMPS)/global_route.md5
	@mkdir -p $(BUILD_DIR)/reports
	$(LAYOUT_RUN) flow/global_route.tcl > $(FLOW_LOGS)/global_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/global_route.log; exit 1; }

$(FLOW_STAMPS)/route.md5: $(BUILD_DIR)/5_1_global_route.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/5_1_global_route.def flow/detailed_route.tcl $(FLOW_SETUP) $(call FLOW_HOOK,detailed_route),)

$(BUILD_DIR)/6_final.odb: $(FLOW_STAMPS)/route.md5
	$(LAYOUT_RUN) flow/detailed_route.tcl > $(FLOW_LOGS)/detailed_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/detailed_route.log; exit 1; }
