# Mirabilite-ARE: model, RTL checks, flow and sign-off
THREADS ?= 4
SIGNOFF_THREADS ?= 8
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

.DEFAULT_GOAL := help

include flow/are.mk
include tb/bench.mk
include tests/unit/xform.mk
include tests/unit/line.mk
include tests/unit/ctrl.mk
include scripts/checks.mk

.PHONY: help model-check cases trig-rom unit function ci signoff-function

help:
	@echo "make ci            landing checks: function sign-off, flow through placement, early sign-off"
	@echo "make model-check   reference model, table and cases"
	@echo "make unit          unit benches of every RTL unit"
	@echo "make bench-all     top-level bench runs"
	@echo "make place         flow through global placement and scan stitching"

# Model
model-check:
	python3 model/gen_trig_rom.py --check
	python3 model/test_model.py
	python3 model/gen_cases.py --check

trig-rom:
	python3 model/gen_trig_rom.py

cases:
	python3 model/gen_cases.py

# RTL
unit: xform-unit unit-line unit-ctrl

signoff-function:
	signoff run signoff/are.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/are.function

# Landing checks
ci: model-check signoff-function ci-flow
