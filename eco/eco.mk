# the flow's layers, route and fill settings, and the tools' command lines
ifndef SIGNAL_LAYERS
include flow/flow.mk
endif

# the revision's rounds, each in a folder of its own under ECO_DIR; round 1 starts from the base in BUILD_DIR
ECO_DIR ?= $(dir $(BUILD_DIR))eco
ECO_ROUNDS ?= 1
ECO_PERIOD = 709.2
ECO_SDC ?= constraints/mokolo_scl.sdc
ECO_CONFIG = signoff/mokolo_scl_eco.toml
ECO_BASE_SIGNOFF ?= $(dir $(BUILD_DIR))signoff/full
ECO_THREADS = 4

# setup slack aimed at and hold slack kept (ps); sign-off's timer read the base's port paths 2.3 ps worse than
# the layout tool, so the aim lies above that
ECO_SETUP_MARGIN = 3
ECO_HOLD_MARGIN = 5
# instances touched in all, in percent of the base's placed instances without fill; SLVT share in percent of
# cells; edits in one round
ECO_TOUCH_MAX = 4
ECO_SLVT_MAX = 32
ECO_EDITS = 500
ECO_PATH_LIMIT = 20000
# buffers are tried on nets of this fanout and more, and on wires of this delay (ps) and more
ECO_FANOUT = 12
ECO_WIRE_PS = 15
ECO_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R

ECO_ROUND_LIST = $(shell seq 1 $(ECO_ROUNDS))
ECO_LAST = $(ECO_DIR)/round_$(lastword $(ECO_ROUND_LIST))
ECO_SCRIPTS = eco/round.py eco/plan.py eco/instance_changes.py eco/paths.tcl eco/round.tcl eco/read_design.tcl \
  eco/timing.tcl eco/extract.tcl \
  flow/setup.tcl flow/cells.tcl $(wildcard tools/hooks/eco.tcl) $(wildcard tools/hooks/wiring.tcl)

# round 1 needs the base's DEF, which no rule of the flow makes on its own, so that a round never rebuilds the base
eco_previous = $(word $(1),0 $(ECO_ROUND_LIST))
eco_start = $(if $(filter 0,$(eco_previous)),$(BUILD_DIR)/6_final.def,$(ECO_DIR)/round_$(eco_previous)/6_final.odb)

define eco_round
.PHONY: eco-round-$(1)
eco-round-$(1): $(ECO_DIR)/round_$(1)/6_final.odb

$(ECO_DIR)/round_$(1)/6_final.odb: $(call eco_start,$(1)) $(ECO_SCRIPTS) $(ECO_SDC)
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(ECO_THREADS) \
	python3 eco/round.py --round $(1) --base $(BUILD_DIR) --eco $(ECO_DIR) --base-signoff $(ECO_BASE_SIGNOFF) \
	  --layout-run "$(LAYOUT_RUN)" --extract-run "$(EXTRACT_RUN)" --sdc $(ECO_SDC) \
	  --period $(ECO_PERIOD) --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) \
	  --touch-max $(ECO_TOUCH_MAX) --slvt-max $(ECO_SLVT_MAX) --edits $(ECO_EDITS) --path-limit $(ECO_PATH_LIMIT) \
	  --fanout $(ECO_FANOUT) --wire $(ECO_WIRE_PS) --buffers "$(ECO_BUFFERS)"

$(ECO_DIR)/round_$(1)/equivalence/passed: $(ECO_DIR)/round_$(1)/6_final.odb $(BUILD_DIR)/6_final.v $(ECO_EQUIV_JOB)
	$(MAKE) --no-print-directory eco-equivalence ECO_ROUND=$(1)
	touch $$@
endef
$(foreach round,$(ECO_ROUND_LIST),$(eval $(call eco_round,$(round))))

# checks of one round, the last unless ECO_ROUND names another
ECO_ROUND ?= $(lastword $(ECO_ROUND_LIST))
ECO_ROUND_DIR = $(ECO_DIR)/round_$(ECO_ROUND)
.PHONY: eco-count eco-equivalence eco-slvt eco-slack

# instances touched by each round and in all, against the bound
eco-count: $(ECO_ROUND_DIR)/6_final.odb
	python3 eco/instance_changes.py $(BUILD_DIR)/6_final.def \
	  $(addsuffix /6_final.def,$(addprefix $(ECO_DIR)/round_,$(wordlist 1,$(ECO_ROUND),$(ECO_ROUND_LIST)))) \
	  --max-percent $(ECO_TOUCH_MAX) | tee $(ECO_ROUND_DIR)/instance_changes.txt; exit $${PIPESTATUS[0]}

# the round's netlist against the base's, scan held off as for the base, registers paired by name
ECO_LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(ECO_LIBERTY_DIR)/asap7sc7p5t_,SEQ_$(vt)_SS_nldm_220123.lib \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz)) $(ECO_LIBERTY_DIR)/fakeregfile_128x64.lib $(ECO_LIBERTY_DIR)/fakeregfile_64x64.lib

eco-equivalence: $(ECO_ROUND_DIR)/6_final.odb
	@rm -rf $(ECO_ROUND_DIR)/equivalence && mkdir -p $(ECO_ROUND_DIR)/equivalence/in
	@work=$$(realpath $(ECO_ROUND_DIR)/equivalence); \
	python3 checks/drop_outputs.py $(BUILD_DIR)/6_final.v $$work/in/base.v --top mokolo_scl --port scan_out && \
	python3 checks/drop_outputs.py $(ECO_ROUND_DIR)/6_final.v $$work/in/round.v --top mokolo_scl --port scan_out \
	  || { echo "eco-equivalence: FAIL the scan outputs could not be taken off"; exit 1; }; \
	sed "s|@LIBERTY@|$$(echo $(ECO_LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" $(ECO_EQUIV_JOB) > $$work/job.yaml; \
	cd $$work && timeout 900 $(EQUIV_RUN) job.yaml > proof.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "eco-equivalence: PASS round $(ECO_ROUND) against the base, scan held off"; \
	else echo "eco-equivalence: FAIL exit $$status, $$($(EQUIV_VERDICT) proof.log | tail -1)"; exit 1; fi

# the project's SLVT check on the round's DEF, at the revision's cap
eco-slvt: $(ECO_ROUND_DIR)/6_final.odb
	$(MAKE) --no-print-directory -f checks/checks.mk slvt LAYOUT_DEF=$(ECO_ROUND_DIR)/6_final.def \
	  SLVT_MAX=$(ECO_SLVT_MAX)

# sign-off's extraction and slack of the round's layout, the short check between rounds
eco-slack: $(ECO_ROUND_DIR)/6_final.odb
	signoff run $(ECO_CONFIG) --only parasitics,slack -D base=$(BUILD_DIR) -D eco=$(ECO_ROUND_DIR) \
	  --out $(ECO_ROUND_DIR)/signoff -j 2

# the revision: every round, the last one's files as the revision's, and its GDS
.PHONY: eco eco-gds
eco: eco-count eco-slvt $(ECO_ROUND_LIST:%=$(ECO_DIR)/round_%/equivalence/passed) $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: $(ECO_LAST)/6_final.odb
	cp $(ECO_LAST)/6_final.def $(ECO_LAST)/6_final.v $(ECO_LAST)/6_final.spef $(ECO_DIR)/
	cp $< $@

eco-gds: $(ECO_DIR)/6_final.gds

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/gds.py
	$(GDS_RUN) flow/gds.py --def $(ECO_DIR)/6_final.def --platform $(PLATFORM_DIR) --allow-empty 'fakeregfile_.*' \
	  --output $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

# the revision's hand-off views, made by the flow's rules from its database, with the constraints at its period;
# the database and GDS are taken as they are, so that the flow never rebuilds the revision's folder
.PHONY: eco-views
eco-views: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_DIR)/logs
	$(MAKE) -f flow/flow.mk views BUILD_DIR=$(ECO_DIR) SDC_CLK_PERIOD=$(ECO_PERIOD) \
	  -o $(ECO_DIR)/6_final.odb -o $(ECO_DIR)/6_final.gds

# the project's clock check on the revision's database; a round keeps the base's tree, so it reads the base's
# figures unless a round has changed a cell of the clock network
.PHONY: eco-clock-skew
eco-clock-skew: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory -f checks/checks.mk clock-skew BUILD_DIR=$(ECO_DIR)

# the layout gate on the revision: the flow's final report of its database at its period, then the gate against
# the revision's pending rows
.PHONY: eco-layout-gate
eco-layout-gate: $(ECO_DIR)/6_final.odb
	@mkdir -p $(ECO_DIR)/logs
	REPORT_STAGE=6_final BUILD_DIR=$(ECO_DIR) SDC_CLK_PERIOD=$(ECO_PERIOD) $(LAYOUT_RUN) flow/report.tcl \
	  > $(ECO_DIR)/logs/report_final.log 2>&1 || { tail -20 $(ECO_DIR)/logs/report_final.log; exit 1; }
	$(MAKE) --no-print-directory -f checks/checks.mk layout-gate BUILD_DIR=$(ECO_DIR) LAYOUT_GATE_DESIGN=mokolo_scl_eco

# the whole sign-off of the revision, one heavy run
.PHONY: eco-signoff
eco-signoff: eco-gds
	signoff run $(ECO_CONFIG) -D base=$(BUILD_DIR) -D eco=$(ECO_DIR) --out $(ECO_DIR)/signoff-full -j 4 --record
