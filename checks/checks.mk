BUILD_DIR ?= build/mokolo_scl
RTL_DIR ?= rtl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifndef SIM_RUN
include tools/tools.mk
endif

CHECKS_DIR ?= $(BUILD_DIR)/checks
# the equivalence proof synthesizes again, at the flow's aim
SYNTH_CLK_PERIOD ?= $(shell sed -n 's/^SYNTH_CLK_PERIOD = //p' flow/flow.mk)
CHECK_TIMEOUT ?= 600

# limits, in percent and picoseconds
SLVT_MAX = 32
SLVT_AIM = 20
# routed utilization and register skew are reported without a bound (see checks/README.rst)
UTILIZATION_MAX =
CLOCK_SKEW_MAX =
CLOCK_SLEW_MAX = 60
REGISTER_FILE_LEAD_MIN = 30
REGISTER_FILE_LEAD_AIM = 60

# sources
RTL_FILES = $(RTL_DIR)/scl_pkg.sv \
  $(sort $(filter-out $(RTL_DIR)/scl_pkg.sv,$(wildcard $(RTL_DIR)/scl_*.sv))) $(RTL_DIR)/mokolo_scl.sv
MACRO_MODELS = macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v
RTL_MODELS = $(MACRO_MODELS) macros/ICGx1_ASAP7_75t_R.v
BENCH_FILES = $(sort $(wildcard tb/*.sv))
LIBERTY_DIR = $(PLATFORM_DIR)/lib/NLDM
LIBERTY = $(foreach vt,RVT LVT SLVT,$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIBERTY_DIR)/fakeregfile_128x64.lib $(LIBERTY_DIR)/fakeregfile_64x64.lib
CELL_LEF = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# the latest layout file of a kind that is not older than the placement
latest_layout = $(firstword $(foreach stage,$(2),$(shell f=$(BUILD_DIR)/$(stage).$(1); \
  [ -f $$f ] && [ ! $$f -ot $(BUILD_DIR)/3_place.$(1) ] && echo $$f)))
LAYOUT_NETLIST ?= $(call latest_layout,v,6_final 3_place)
LAYOUT_DEF ?= $(call latest_layout,def,6_final 4_cts 3_place)
CLOCK_TREE_DB ?= $(call latest_layout,odb,6_final 4_cts)
SYNTH_NETLIST ?= $(BUILD_DIR)/1_synth.v
XCHECK_NETLISTS ?= $(SYNTH_NETLIST) $(LAYOUT_NETLIST)
SCAN_NETLIST ?= $(LAYOUT_NETLIST)

# the report line of a run that ended badly: $(call run_failed,NAME,LOG)
run_failed = { echo "$(1): FAIL exit $$?, see $(2)"; exit 1; }

OWN_CHECKS = xcheck reset-random inside-bench scan-shift slvt utilization clock-skew equivalence layout-gate \
  reset-cone
CHECKS = $(OWN_CHECKS)
.PHONY: checks $(OWN_CHECKS)

# every check runs, whatever the others give. A check that fails while the pending list has a row for it
# (its bare name as the key, then the figure and reason) is counted as pending: it still runs and prints its
# FAIL, and a row for a check that passes is itself a failure, so that no stale row stays. The sign-off
# command reads only the rows whose keys hold a colon.
PENDING = signoff/pending

checks:
	@[ -f $(PENDING) ] || { echo "checks: FAIL no $(PENDING)"; exit 1; }
	@passed=0; failed=0; pending=0; \
	unknown=$$(awk -v known=" $(OWN_CHECKS) " 'NF && $$1 !~ /^#/ && $$1 !~ /:/ && !index(known, " " $$1 " ") { print $$1 }' \
	  $(PENDING)); \
	if [ -n "$$unknown" ]; then echo "checks: FAIL $(PENDING) has rows for no own check: $$unknown"; failed=1; fi; \
	for check in $(CHECKS); do \
	  listed=$$(grep -c "^$$check[[:space:]]" $(PENDING)); \
	  if $(MAKE) --no-print-directory -f checks/checks.mk $$check; then \
	    if [ $$listed -gt 0 ]; then echo "$$check: FAIL passes, but $(PENDING) still lists it"; failed=$$((failed + 1)); \
	    else passed=$$((passed + 1)); fi; \
	  elif [ $$listed -gt 0 ]; then echo "$$check: pending, as $(PENDING) lists it"; pending=$$((pending + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$pending pending, $$failed failed"; \
	test $$failed -eq 0

# kit cell models for the netlists
# the kit has RVT models alone, so the LVT and SLVT ones are renamed copies; the primitives go into a
# file of their own ahead of the cells, so that each is defined once and before it is used
CELL_MODEL_DIR = $(CHECKS_DIR)/cells
CELL_MODEL_SOURCES = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
NETLIST_MODELS = $(CELL_MODEL_DIR)/primitives.v \
  $(foreach vt,R L SL,$(patsubst %.v,$(CELL_MODEL_DIR)/%_$(vt).v,$(notdir $(CELL_MODEL_SOURCES)))) $(MACRO_MODELS)

$(CELL_MODEL_DIR)/primitives.v: $(CELL_MODEL_SOURCES) checks/checks.mk
	@mkdir -p $(@D)
	@for vt in R L SL; do for source in $(CELL_MODEL_SOURCES); do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$source \
	    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(@D)/$$(basename $$source .v)_$$vt.v; \
	done; done
	@awk '/^primitive/ { keep = 1 } keep { print } /^endprimitive/ { keep = 0 }' $(CELL_MODEL_SOURCES) > $@

# four-state start: control outputs known once both resets have been held for their minimum length
XCHECK_DIR = $(CHECKS_DIR)/xcheck
XCHECK_TB = tests/xcheck/mokolo_scl_xcheck_tb.sv

xcheck: $(CELL_MODEL_DIR)/primitives.v
	@mkdir -p $(XCHECK_DIR)
	@[ -n "$(LAYOUT_NETLIST)" ] || { echo "xcheck: FAIL no layout netlist as new as $(BUILD_DIR)/3_place.v"; exit 1; }
	@failed=""; \
	log=$(XCHECK_DIR)/rtl.log; \
	timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_TOP) mokolo_scl_xcheck_tb $(RTL_FILES) $(RTL_MODELS) $(XCHECK_TB) \
	  > $$log 2>&1; status=$$?; \
	grep -q '^XCHECK PASS' $$log && [ $$status -eq 0 ] || \
	  failed="$$failed; rtl: $$(grep -m1 '^XCHECK FAIL' $$log || echo "exit $$status, no result")"; \
	for netlist in $(XCHECK_NETLISTS); do \
	  log=$(XCHECK_DIR)/$$(basename $$netlist .v).log; \
	  if [ ! -f $$netlist ]; then failed="$$failed; no netlist $$netlist"; continue; fi; \
	  timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST) $(SIM_TOP) mokolo_scl_xcheck_tb $(NETLIST_MODELS) $$netlist \
	    $(XCHECK_TB) > $$log 2>&1; status=$$?; \
	  grep -q '^XCHECK PASS' $$log && [ $$status -eq 0 ] || \
	    failed="$$failed; $$(basename $$netlist): $$(grep -m1 '^XCHECK FAIL' $$log || echo "exit $$status, no result")"; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck: FAIL $${failed#; }"; exit 1; fi; \
	echo "xcheck: PASS rtl $(notdir $(XCHECK_NETLISTS)): control outputs known after the resets, ID read answered"

# the bench's reset runs from random two-state starts
RESET_RUNS = +test=powerup +test=reset_sweep@+seed=9
RESET_STARTS = 1 2 3
RESET_DIR = $(CHECKS_DIR)/reset-random

reset-random:
	@mkdir -p $(RESET_DIR)
	@failed=""; failures=0; runs=0; \
	for run in $(RESET_RUNS); do for start in $(RESET_STARTS); do \
	  name="$$(echo $$run | tr '@' ' ') from start $$start"; \
	  log=$(RESET_DIR)/$$(echo $$run | tr -d '+' | tr '@=' '__')_start$$start.log; \
	  timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(call SIM_RANDOM_START,$$start) $(SIM_TOP) mokolo_scl_tb \
	    $(RTL_FILES) $(RTL_MODELS) $(BENCH_FILES) $$(echo $$run | tr '@' ' ') +period_ns=0.7353 > $$log 2>&1; \
	  status=$$?; runs=$$((runs + 1)); \
	  if [ $$status -ne 0 ]; then \
	    failed="$$failed; $$name: exit $$status, $$(grep -m1 -E 'ERROR|BENCH FAIL' $$log | cut -c1-120)"; \
	  elif grep -q 'BENCH FAIL' $$log || [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then \
	    failed="$$failed; $$name: $$(grep -m1 'BENCH FAIL' $$log || echo no result)"; \
	  else continue; fi; \
	  failures=$$((failures + 1)); \
	done; done; \
	if [ -n "$$failed" ]; then echo "reset-random: FAIL $$failures of $$runs runs: $${failed#; }"; exit 1; fi; \
	echo "reset-random: PASS $(subst @, ,$(RESET_RUNS)), each from random starts $(RESET_STARTS)"

# the bench with its register file checks bound inside the design, every run and seed of the sign-off bench
INSIDE_RUNS = +test=powerup +test=extreme +test=ratios@+seed=3 +test=backtoback@+seed=4 +test=axi_stall@+seed=5 \
  +test=forwarding@+seed=6 +test=core_reset@+seed=7 +test=ring_reset@+seed=8 +test=reset_sweep@+seed=9 \
  +test=workload +test=wide +test=ring_full@+seed=10
INSIDE_DIR = $(CHECKS_DIR)/inside-bench
inside-bench:
	@mkdir -p $(INSIDE_DIR)
	@failed=""; failures=0; runs=0; \
	for run in $(INSIDE_RUNS); do \
	  log=$(INSIDE_DIR)/$$(echo $$run | tr -d '+' | tr '@=' '__').log; \
	  timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_TOP) mokolo_scl_inside_tb $(RTL_FILES) $(RTL_MODELS) $(BENCH_FILES) \
	    $(sort $(wildcard tb/inside/*.sv)) $$(echo $$run | tr '@' ' ') +period_ns=0.7353 > $$log 2>&1; \
	  status=$$?; runs=$$((runs + 1)); \
	  if [ $$status -ne 0 ]; then failed="$$failed; $$run: exit $$status, $$(grep -m1 -E 'ERROR|BENCH FAIL' $$log | cut -c1-120)"; \
	  elif [ "$$(grep 'BENCH' $$log | tail -1)" != "BENCH PASS" ]; then failed="$$failed; $$run: $$(grep -m1 'BENCH FAIL' $$log || echo no result)"; \
	  else continue; fi; \
	  failures=$$((failures + 1)); \
	done; \
	if [ -n "$$failed" ]; then echo "inside-bench: FAIL $$failures of $$runs runs: $${failed#; }"; exit 1; fi; \
	echo "inside-bench: PASS $$runs runs with the register file checks bound to all 48 wrappers"

# scan shift through every chain of the last netlist
SCAN_DIR = $(CHECKS_DIR)/scan-shift
SCAN_TB = tests/scan/mokolo_scl_scan_tb.sv

scan-shift: $(CELL_MODEL_DIR)/primitives.v
	@mkdir -p $(SCAN_DIR)
	@[ -n "$(SCAN_NETLIST)" ] && [ -f "$(SCAN_NETLIST)" ] || \
	  { echo "scan-shift: FAIL no layout netlist as new as $(BUILD_DIR)/3_place.v"; exit 1; }
	@log=$(SCAN_DIR)/shift.log; \
	flops=$$(grep -cE '^\s*SDF[A-Z]*x[0-9]+_ASAP7_75t_' $(SCAN_NETLIST)); \
	timeout $(CHECK_TIMEOUT) $(SIM_RUN) $(SIM_NETLIST) $(SIM_TOP) mokolo_scl_scan_tb $(NETLIST_MODELS) $(SCAN_NETLIST) \
	  $(SCAN_TB) +flops=$$flops > $$log 2>&1 || $(call run_failed,scan-shift,$$log); \
	grep '^chain' $$log > $(SCAN_DIR)/chains.txt; \
	grep -q '^SCAN PASS' $$log || { echo "scan-shift: FAIL $$(grep -m1 '^SCAN FAIL' $$log || echo no result)"; exit 1; }; \
	echo "scan-shift: PASS $$(grep '^SCAN PASS' $$log | sed 's/^SCAN PASS: //') in $(notdir $(SCAN_NETLIST)), lengths $$(awk '{ print $$3 }' $(SCAN_DIR)/chains.txt | paste -sd ' ')"

# threshold mix and utilization of the latest layout
# the script prints its own result line, unless it cannot run at all
LAYOUT_FIGURES = timeout $(CHECK_TIMEOUT) python3 checks/layout_figures.py

slvt utilization:
	@[ -n "$(LAYOUT_DEF)" ] || { echo "$@: FAIL no layout DEF as new as $(BUILD_DIR)/3_place.def"; exit 1; }
	@result=$$($(LAYOUT_FIGURES) $@ --def $(LAYOUT_DEF) $(LAYOUT_FIGURES_$@) 2>&1); status=$$?; \
	case "$$result" in \
	  "$@: PASS"*|"$@: FAIL"*) echo "$$result" ;; \
	  *) echo "$@: FAIL exit $$status, $$(echo "$$result" | tail -1)" ;; \
	esac; \
	exit $$status

LAYOUT_FIGURES_slvt = --max $(SLVT_MAX) --aim $(SLVT_AIM)
LAYOUT_FIGURES_utilization = $(addprefix --lef ,$(CELL_LEF)) $(if $(UTILIZATION_MAX),--max $(UTILIZATION_MAX))

# clock tree figures by corner
SKEW_DIR = $(CHECKS_DIR)/clock-skew

clock-skew:
	@[ -n "$(CLOCK_TREE_DB)" ] || \
	  { echo "clock-skew: FAIL no clock tree database (4_cts.odb or 6_final.odb) as new as $(BUILD_DIR)/3_place.odb"; exit 1; }
	@mkdir -p $(SKEW_DIR)
	@log=$(SKEW_DIR)/clock_skew.log; rm -f $(SKEW_DIR)/clock_skew.txt; \
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=4 LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_SKEW_REPORT=$(SKEW_DIR)/clock_skew.txt CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	CLOCK_SLEW_MAX=$(CLOCK_SLEW_MAX) LAYOUT_CORNERS="slow fast typical" \
	REGISTER_FILE_LEAD_MIN=$(REGISTER_FILE_LEAD_MIN) REGISTER_FILE_LEAD_AIM=$(REGISTER_FILE_LEAD_AIM) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/clock_skew.tcl > $$log 2>&1 || $(call run_failed,clock-skew,$$log); \
	result=$$(grep -E '^clock-skew: (PASS|FAIL)' $$log); \
	echo "$${result:-clock-skew: FAIL no result in $$log}"; \
	[ -f $(SKEW_DIR)/clock_skew.txt ] && echo "$$result" | grep -q '^clock-skew: PASS'

# the last netlist against the RTL, with scan held off
EQUIV_DIR = $(CHECKS_DIR)/equivalence

equivalence:
	@[ -n "$(LAYOUT_NETLIST)" ] || { echo "equivalence: FAIL no layout netlist as new as $(BUILD_DIR)/3_place.v"; exit 1; }
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in/synth
	@work=$$(realpath $(EQUIV_DIR)); \
	SYNTH_THREADS=4 SYNTH_CLK_PERIOD=$(SYNTH_CLK_PERIOD) RTL_DIR=$(RTL_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  timeout $(CHECK_TIMEOUT) $(EQUIV_STAGES_RUN) $$work/in/synth $$work/in/stages > $$work/stages.log 2>&1 \
	  || $(call run_failed,equivalence,$$work/stages.log); \
	timeout $(CHECK_TIMEOUT) $(call EQUIV_REFERENCE_RUN,$(LIBERTY),$$work/in/reference.v,$$work/findings.txt) \
	  $(RTL_FILES) > $$work/reference.log 2>&1 || $(call run_failed,equivalence,$$work/reference.log); \
	python3 checks/drop_outputs.py $(LAYOUT_NETLIST) $$work/in/netlist.v --top mokolo_scl --port scan_out \
	  || { echo "equivalence: FAIL the netlist's scan outputs could not be taken off"; exit 1; }; \
	sed "s|@LIBERTY@|$$(echo $(LIBERTY) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" $(EQUIV_JOB) > $$work/job.yaml; \
	cd $$work && timeout $$(( $(CHECK_TIMEOUT) + 60 )) $(EQUIV_RUN) job.yaml > proof.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "equivalence: PASS $(notdir $(LAYOUT_NETLIST)) against the RTL, scan held off"; \
	else \
	  echo "equivalence: FAIL exit $$status, $$($(EQUIV_VERDICT) proof.log | tail -1)"; exit 1; \
	fi

# setup timing of the routed design at the slow corner at another clk period, outside the checks. The sign-off
# run's parasitics are read when that run judged this very 6_final.def, else the final report's own extraction.
PERIOD ?= 709.2
PROFILE_DIR = $(CHECKS_DIR)/timing-profile
PROFILE_SIGNOFF ?= $(dir $(BUILD_DIR))signoff/full
PROFILE_PATH_LIMIT ?= 200000
.PHONY: timing-profile

timing-profile:
	@[ -f $(BUILD_DIR)/6_final.odb ] || { echo "timing-profile: no $(BUILD_DIR)/6_final.odb"; exit 1; }
	@mkdir -p $(PROFILE_DIR)
	@judged=$$(python3 -c 'import json, sys; inputs = json.load(open(sys.argv[1]))["inputs"]; \
	  print(next((digest for name, digest in inputs.items() if name.endswith("/6_final.def")), ""))' \
	  $(PROFILE_SIGNOFF)/report.json 2>/dev/null); \
	if [ -n "$$judged" ] && [ -f $(PROFILE_SIGNOFF)/parasitics/SS.spef ] && \
	  [ "$$judged" = "$$(sha256sum < $(BUILD_DIR)/6_final.def | cut -d' ' -f1)" ]; then \
	  spef=$(PROFILE_SIGNOFF)/parasitics/SS.spef; source="the sign-off run in $(PROFILE_SIGNOFF)"; \
	elif [ -f $(BUILD_DIR)/6_final.spef ] && [ ! $(BUILD_DIR)/6_final.spef -ot $(BUILD_DIR)/6_final.odb ]; then \
	  spef=$(BUILD_DIR)/6_final.spef; source="the final report's extraction"; \
	else echo "timing-profile: no parasitics of $(BUILD_DIR)/6_final.def"; exit 1; fi; \
	log=$(PROFILE_DIR)/profile_$(PERIOD).log; report=$(PROFILE_DIR)/profile_$(PERIOD).txt; rm -f $$report; \
	BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=4 LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	LAYOUT_CORNERS=slow SDC_MODE=func SDC_CLK_PERIOD=$(PERIOD) PROFILE_DB=$(BUILD_DIR)/6_final.odb PROFILE_SPEF=$$spef \
	PROFILE_REPORT=$$report PROFILE_PATH_LIMIT=$(PROFILE_PATH_LIMIT) \
	  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/timing_profile.tcl > $$log 2>&1 \
	  || $(call run_failed,timing-profile,$$log); \
	[ -f $$report ] || { echo "timing-profile: no profile in $$log"; exit 1; }; \
	echo "parasitics from $$source"; cat $$report

# the routed layout's own report against the pending list, and its pins against the die
LAYOUT_GATE ?= $(BUILD_DIR)/reports/6_final_gate.txt
LAYOUT_GATE_DESIGN ?= mokolo_scl

layout-gate:
	@[ -f "$(LAYOUT_GATE)" ] && [ ! "$(LAYOUT_GATE)" -ot $(BUILD_DIR)/6_final.odb ] || \
	  { echo "layout-gate: FAIL no $(LAYOUT_GATE) as new as $(BUILD_DIR)/6_final.odb"; exit 1; }
	@result=$$(python3 checks/layout_gate.py $(LAYOUT_GATE) --def $(BUILD_DIR)/6_final.def --pending $(PENDING) \
	  --design $(LAYOUT_GATE_DESIGN) 2>&1); \
	status=$$?; \
	case "$$result" in \
	  "layout-gate: PASS"*|"layout-gate: FAIL"*) echo "$$result" ;; \
	  *) echo "layout-gate: FAIL exit $$status, $$(echo "$$result" | tail -1)"; status=1 ;; \
	esac; \
	exit $$status

# registers whose combinational fan-in reaches a reset pin or an asynchronously cleared flop; none may be a pointer
# or storage register of the crossing FIFOs
RESET_CONE_NETLIST ?= $(SYNTH_NETLIST)
RESET_CONE_DIR = $(CHECKS_DIR)/reset-cone

reset-cone:
	@mkdir -p $(RESET_CONE_DIR)
	@result=$$(timeout $(CHECK_TIMEOUT) python3 checks/reset_cone.py --netlist $(RESET_CONE_NETLIST) \
	  $(addprefix --liberty ,$(LIBERTY)) --report $(RESET_CONE_DIR)/async_fanin.txt 2>&1); status=$$?; \
	echo "$$result" > $(RESET_CONE_DIR)/reset_cone.log; \
	case "$$result" in \
	  "reset-cone: PASS"*|"reset-cone: FAIL"*) echo "$$result" ;; \
	  *) echo "reset-cone: FAIL exit $$status, $$(echo "$$result" | tail -1)"; status=1 ;; \
	esac; \
	exit $$status
