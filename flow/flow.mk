BUILD_DIR ?= build/mokolo_scl
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# the machine is shared: one eight-thread job at a time
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

# placement; signal routing starts at M2: M1 is reached only through V1 landings on the cells' pins, since the
# router's M1 wires beside or across a pin's shapes cover V0 cuts that the cells' abstracts leave out (the kit's
# rule V0.M1.AUX.3; flow/detailed_route.tcl)
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7
PLACE_DENSITY = 0.65
PORT_BUFFER = BUFx2_ASAP7_75t_R
# setup slack that every repair keeps at 735.3 ps, hold repair too: the 1.41 GHz revision's period is 26.1 ps
# shorter, and its rounds change no logic (Mokolo-SCL specification, ECO revision)
SETUP_MARGIN = 26
# cell density (percent) in global placement beside the keep-out and down to the southern bank row, in the
# strip above it, and the width (um) of both
CORRIDOR_DENSITY = 5
CORRIDOR_TOP_DENSITY = 40
CORRIDOR_MARGIN = 14
# cell density (percent) in global placement of the two strips north of that, where the update ports merge
PORT_DENSITY = 55

# synthesis aims at the 1.41 GHz revision's period (709.2 ps) less what layout loses on the walker's sums
# (Mokolo-SCL specification, ECO revision)
SYNTH_CLK_PERIOD = 690

export BUILD_DIR RTL_DIR PLATFORM_DIR SYNTH_THREADS LAYOUT_THREADS SYNTH_CLK_PERIOD
export SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY PORT_BUFFER SETUP_MARGIN CORRIDOR_DENSITY CORRIDOR_TOP_DENSITY CORRIDOR_MARGIN PORT_DENSITY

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
FLOW_SETUP = flow/setup.tcl flow/cells.tcl tools/tools.mk constraints/mokolo_scl.sdc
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
	$(call flow_stamp,$(FLOW_RTL) tools/synth.tcl constraints/mokolo_scl.sdc,$(SYNTH_CLK_PERIOD))

$(BUILD_DIR)/1_synth.v: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOGS)
	$(SYNTH_RUN) > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }
	@cat $(BUILD_DIR)/1_synth_units.txt

# floorplan: outline, macros, keep-out, taps, pins and scan flops. The core is the one of the RTL freeze
# (commit 9e5aa11), which 62% utilization gave then; a later netlist keeps it
FROZEN_CORE = 249.804 192.24
$(FLOW_STAMPS)/floorplan.md5: $(BUILD_DIR)/1_synth.v FORCE
	$(call flow_stamp,$(BUILD_DIR)/1_synth.v $(BUILD_DIR)/1_synth_units.txt flow/floorplan.py flow/floorplan.tcl $(FLOW_SETUP) $(call FLOW_HOOK,floorplan),$(FROZEN_CORE))

$(BUILD_DIR)/2_1_floorplan.odb: $(FLOW_STAMPS)/floorplan.md5
	@mkdir -p $(FLOW_LOGS)
	python3 flow/floorplan.py --netlist $(BUILD_DIR)/1_synth.v --units $(BUILD_DIR)/1_synth_units.txt \
	  --core $(FROZEN_CORE) --output $(BUILD_DIR)/floorplan_places.tcl
	$(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW_LOGS)/floorplan.log 2>&1 || { tail -20 $(FLOW_LOGS)/floorplan.log; exit 1; }

# power grid
$(FLOW_STAMPS)/grid.md5: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/2_1_floorplan.def flow/grid.tcl $(FLOW_SETUP) $(call FLOW_HOOK,grid),)

$(BUILD_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/grid.md5
	$(LAYOUT_RUN) flow/grid.tcl > $(FLOW_LOGS)/grid.log 2>&1 || { tail -20 $(FLOW_LOGS)/grid.log; exit 1; }

# placement, scan stitching and repair
$(FLOW_STAMPS)/place.md5: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/2_floorplan.def flow/place.tcl flow/scan_stitch.tcl $(FLOW_SETUP) $(call FLOW_HOOK,place),$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(PORT_BUFFER) $(SETUP_MARGIN) $(CORRIDOR_DENSITY) $(CORRIDOR_TOP_DENSITY) $(CORRIDOR_MARGIN) $(PORT_DENSITY))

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

# clock tree: the register files' clock pins arrive ahead of the update port registers by the lead
CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
CLOCK_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
REGISTER_FILE_LEAD = 70
# the slow range only keeps the correction from drifting, since setup into the macro pins is repaired and signed
# off on its own. The fast aim stands 9 ps above its floor: aimed 6 ps above it on placed wires, the least fast
# lead read 29.2 ps on the routed and extracted layout of commit d3ad20d, 6.8 ps under the aim. Raising the fast
# aim by 3 ps took the pins on the shortest branches to 100.8 ps at the slow corner, so the slow range is 70
# +- 35 ps rather than +- 25; its upper end costs only setup slack into the macro pins
REGISTER_FILE_LEAD_TOLERANCE = 35
REGISTER_FILE_LEAD_FAST = 30
REGISTER_FILE_LEAD_FAST_MARGIN = 9
REGISTER_FILE_GATE = ICGx3_ASAP7_75t_R
HOLD_MARGIN = 10

# routing and fill: share of each layer's capacity that global routing keeps back
ROUTING_ADJUSTMENT = M2-M7 0.25
KEEPOUT_ROUTING_BAND = 4
ROUTE_TIME_LIMIT = 3600
# with seed 1 the router left 7 markers in one knot of eight-input gates at the corner of a northern bank
# (x 146, y 160 um), which seed 2 routed clean on the same global routes (run record "Base for the 1.41 GHz
# revision")
ROUTE_SEED = 2
# hold margin of the repair on extracted parasitics, smaller than the placed design's, since each buffer that it
# adds must also be routed
ROUTED_HOLD_MARGIN = 5
FILL_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

export CLOCK_ROOT_BUFFER CLOCK_BUFFERS REGISTER_FILE_LEAD REGISTER_FILE_LEAD_TOLERANCE REGISTER_FILE_LEAD_FAST
export REGISTER_FILE_GATE REGISTER_FILE_LEAD_FAST_MARGIN
export HOLD_MARGIN ROUTING_ADJUSTMENT KEEPOUT_ROUTING_BAND ROUTE_TIME_LIMIT ROUTE_SEED ROUTED_HOLD_MARGIN FILL_CELLS

VIEWS_DIR = $(BUILD_DIR)/views

.PHONY: cts global_route route final gds views routed
routed: route final gds views
cts: $(BUILD_DIR)/4_cts.odb
global_route: $(BUILD_DIR)/5_1_global_route.odb
route: $(BUILD_DIR)/6_final.odb
final: $(BUILD_DIR)/reports/6_final_summary.txt $(BUILD_DIR)/6_final.png
gds: $(BUILD_DIR)/6_final.gds
views: $(VIEWS_DIR)/mokolo_scl.v $(VIEWS_DIR)/mokolo_scl.spef $(VIEWS_DIR)/mokolo_scl_func.sdc \
  $(VIEWS_DIR)/mokolo_scl_shift.sdc $(VIEWS_DIR)/mokolo_scl.lef $(VIEWS_DIR)/mokolo_scl_slow.lib \
  $(VIEWS_DIR)/mokolo_scl_typical.lib $(VIEWS_DIR)/mokolo_scl_fast.lib $(VIEWS_DIR)/mokolo_scl.gds

# clock tree and repair
$(FLOW_STAMPS)/cts.md5: $(BUILD_DIR)/3_place.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/3_place.def flow/cts.tcl flow/clock_report.tcl flow/scan_order.tcl $(FLOW_SETUP) $(call FLOW_HOOK,cts),$(SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) $(REGISTER_FILE_LEAD) $(REGISTER_FILE_LEAD_TOLERANCE) $(REGISTER_FILE_LEAD_FAST) $(REGISTER_FILE_LEAD_FAST_MARGIN) $(REGISTER_FILE_GATE))

$(BUILD_DIR)/4_cts.odb: $(FLOW_STAMPS)/cts.md5
	$(LAYOUT_RUN) flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || { tail -20 $(FLOW_LOGS)/cts.log; exit 1; }
	@head -6 $(BUILD_DIR)/reports/4_cts_clocks.txt

# global route and repair
$(FLOW_STAMPS)/global_route.md5: $(BUILD_DIR)/4_cts.odb FORCE
	$(call flow_stamp,$(BUILD_DIR)/4_cts.def flow/global_route.tcl $(FLOW_SETUP) $(call FLOW_HOOK,global_route),$(SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTING_ADJUSTMENT) $(KEEPOUT_ROUTING_BAND))

$(BUILD_DIR)/5_1_global_route.odb: $(FLOW_STAMPS)/global_route.md5
	$(LAYOUT_RUN) flow/global_route.tcl > $(FLOW_LOGS)/global_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/global_route.log; exit 1; }
	@cat $(BUILD_DIR)/reports/5_1_global_route_summary.txt

# detailed route and fill
$(FLOW_STAMPS)/route.md5: $(BUILD_DIR)/5_1_global_route.odb $(BUILD_DIR)/arm_cuts.tcl FORCE
	$(call flow_stamp,$(BUILD_DIR)/5_1_global_route.def $(BUILD_DIR)/arm_cuts.tcl flow/detailed_route.tcl $(FLOW_SETUP) $(call FLOW_HOOK,detailed_route) $(call FLOW_HOOK,wiring),$(ROUTE_TIME_LIMIT) $(ROUTE_SEED) $(SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(FILL_CELLS))

# V0 cuts under the cells' horizontal pin arms, from the kit's cell layouts
$(BUILD_DIR)/arm_cuts.tcl: flow/arm_cuts.py
	@mkdir -p $(@D)
	$(GDS_RUN) flow/arm_cuts.py --platform $(PLATFORM_DIR) --output $@

$(BUILD_DIR)/6_final.odb: $(FLOW_STAMPS)/route.md5
	$(LAYOUT_RUN) flow/detailed_route.tcl > $(FLOW_LOGS)/detailed_route.log 2>&1 || { tail -20 $(FLOW_LOGS)/detailed_route.log; exit 1; }

# timing on extracted parasitics, clock arrivals and router checks of the final database
$(BUILD_DIR)/reports/6_final_summary.txt: $(BUILD_DIR)/6_final.odb flow/report.tcl flow/clock_report.tcl \
  $(call FLOW_HOOK,report) $(call FLOW_HOOK,wiring)
	REPORT_STAGE=6_final $(LAYOUT_RUN) flow/report.tcl > $(FLOW_LOGS)/report_final.log 2>&1 || { tail -20 $(FLOW_LOGS)/report_final.log; exit 1; }
	@cat $@

$(BUILD_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(abspath $@) $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_final.log 2>&1

# the kit's cells streamed into the routed DEF; the register files have no layout and stay empty
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(BUILD_DIR)/6_final.def --platform $(PLATFORM_DIR) --allow-empty 'fakeregfile_.*' \
	  --output $@ > $(FLOW_LOGS)/gds.log 2>&1 || { tail -20 $(FLOW_LOGS)/gds.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/gds.log

# hand-off views: netlist, parasitics, abstract, constraints by mode, a timing model per corner and the layout
$(VIEWS_DIR)/mokolo_scl.v $(VIEWS_DIR)/mokolo_scl.spef $(VIEWS_DIR)/mokolo_scl.lef &: $(BUILD_DIR)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=layout $(LAYOUT_RUN) flow/views.tcl > $(FLOW_LOGS)/views.log 2>&1 || { tail -20 $(FLOW_LOGS)/views.log; exit 1; }

$(VIEWS_DIR)/mokolo_scl_%.sdc: $(BUILD_DIR)/6_final.odb constraints/mokolo_scl.sdc flow/views.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=sdc SDC_MODE=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }

# the timing model is written without the ports' driving cell, which the top adds itself
$(VIEWS_DIR)/model.sdc: constraints/mokolo_scl.sdc
	@mkdir -p $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/mokolo_scl_%.lib: $(VIEWS_DIR)/mokolo_scl.spef $(VIEWS_DIR)/model.sdc flow/views.tcl
	VIEW=model SDC_MODE=func LAYOUT_CORNERS=$* $(LAYOUT_RUN) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || { tail -20 $(FLOW_LOGS)/views_$*.log; exit 1; }

$(VIEWS_DIR)/mokolo_scl.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# instances of each kind at every stage, against the synthesized netlist
GROWTH_STAGES = 2_floorplan 3_place 4_cts 5_route 6_final

.PHONY: growth
growth:
	@mkdir -p $(BUILD_DIR)/reports
	python3 flow/instance_growth.py --synth $(BUILD_DIR)/1_synth.v $(GROWTH_STAGES:%=$(BUILD_DIR)/%.def) \
	  > $(BUILD_DIR)/reports/instance_growth.txt.new
	@mv $(BUILD_DIR)/reports/instance_growth.txt.new $(BUILD_DIR)/reports/instance_growth.txt
	@cat $(BUILD_DIR)/reports/instance_growth.txt

# the small picture that the README shows, committed, from the placed design
doc/layout.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_place.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_doc.log 2>&1

# the routed design's picture, committed
doc/routed.png: $(BUILD_DIR)/6_final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/6_final.def PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 $(PICTURE_RUN) flow/picture.tcl > $(FLOW_LOGS)/picture_routed.log 2>&1
