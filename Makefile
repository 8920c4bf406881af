SHELL := /bin/bash
TOP := mokolo_scl
BUILD := build
CONFIG := signoff/$(TOP).toml

include $(wildcard flow/flow.mk)
include $(wildcard checks/checks.mk)
include $(wildcard eco/eco.mk)

.PHONY: help bench model model-tests ci signoff

help:
	@echo "targets: bench model model-tests ci signoff, and the flow's stages (see flow/flow.mk)"

# lock, design description and testbench on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

# model checking of the partial-sum engine, outside CI
model:
	bash formal/murphi/run.sh $(BUILD)/model

model-tests:
	python3 -m pytest -q model

# continuous integration at full size: function with coverage and mutants, model tests, the flow through
# detailed routing with the floorplan check, early sign-off of the placement, and the own checks of the routed
# design; each step is counted, and the first failure does not hide the others
CI_STEPS = ci-function ci-model ci-flow ci-early ci-checks
.PHONY: $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function -j 8

ci-model:
	python3 -m pytest -q -p no:cacheprovider model

ci-flow:
	$(MAKE) -f flow/flow.mk placed route final

ci-early:
	signoff run $(CONFIG) --early $(BUILD)/$(TOP)/3_place.def --out $(BUILD)/signoff/ci-early -j 8

ci-checks:
	$(MAKE) -f checks/checks.mk checks CHECKS="xcheck inside-bench scan-shift slvt utilization clock-skew equivalence layout-gate reset-cone"

# the whole sign-off from a clean checkout: the flow to GDS and the views, every sign-off check with its figures
# written to runs/signoff.csv, and every own check; then the 1.41 GHz revision's rounds on a copy of the base, with
# their count, SLVT and equivalence checks, and its whole sign-off. The sign-off command exits with 0 (SIGNOFF OPEN) when all that
# fails is in signoff/pending, and the checks target passes a listed own check, so only an unlisted miss fails
# here. Nothing is judged after a flow that failed, since the build would be stale.
SIGNOFF_CHECKS = xcheck reset-random inside-bench scan-shift slvt utilization clock-skew equivalence layout-gate reset-cone
SIGNOFF_STEPS = signoff-run signoff-checks signoff-eco
.PHONY: signoff-flow $(SIGNOFF_STEPS)

signoff:
	$(MAKE) --no-print-directory signoff-flow
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-flow:
	$(MAKE) -f flow/flow.mk placed routed

signoff-run:
	signoff run $(CONFIG) -j 4 --out $(BUILD)/signoff/full --record

signoff-checks:
	$(MAKE) -f checks/checks.mk checks CHECKS="$(SIGNOFF_CHECKS)"

signoff-eco:
	$(MAKE) eco eco-views eco-signoff eco-clock-skew eco-layout-gate
