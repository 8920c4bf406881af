SHELL := /bin/bash
TOP := mokolo_scl
BUILD := build
CONFIG := signoff/$(TOP).toml

include $(wildcard tools/tools.mk)
include $(wildcard flow/flow.mk)

.PHONY: help bench model model-tests ci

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
