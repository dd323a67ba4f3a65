# Mirabilite-ARE: model, RTL checks, flow and sign-off
THREADS ?= 4
SIGNOFF_THREADS ?= 8
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp

# Build folder of every flow stage, before and after the clock tree
ARE_BUILD_DIR ?= build/are

.DEFAULT_GOAL := help

include flow/are.mk
include flow/are_back.mk
include flow/are_eco.mk
include tb/bench.mk
include tests/unit/xform.mk
include tests/unit/line.mk
include tests/unit/ctrl.mk
include scripts/checks.mk

.PHONY: help model-check cases trig-rom unit function ci signoff-function signoff-function-eco signoff signoff-own
.PHONY: signoff-own-eco early-eco

help:
	@echo "make ci            landing checks: function sign-off, flow through placement, early sign-off"
	@echo "make model-check   reference model, table and cases"
	@echo "make unit          unit benches of every RTL unit"
	@echo "make bench-all     top-level bench runs"
	@echo "make place         flow through global placement and scan stitching"
	@echo "make views         hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, database,"
	@echo "                   timing by mode and corner, IR drop and global-route usage, with an index"
	@echo "make eco           the bright-target revision are_eco on the routed base, to its final database"
	@echo "make eco-views     the same hand-off views of the ECO revision"
	@echo "make signoff       every stage of both revisions to GDS, then the sign-off command and the project's own checks"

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

signoff-function-eco: $(ARE_ECO_DIR)/design.json
	signoff run signoff/are_eco.toml -D build=$(ARE_ECO_DIR) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_THREADS) --out build/signoff/are_eco.function

# The ECO is placed only on the routed base, so CI holds its constraints to the patched RTL's netlist.
early-eco: $(ARE_ECO_DIR)/synth.v
	signoff run signoff/are_eco.toml -D build=$(ARE_ECO_DIR) -j $(THREADS) --early $(ARE_ECO_DIR)/synth.v \
	    --out build/signoff/are_eco.early

# Landing checks
ci: model-check unit signoff-function ci-flow signoff-function-eco early-eco

# Sign-off
# The own checks judge the final database and its extracted parasitics here, in place of the placed
# database that serves them while the flow ends before routing.
ARE_OWN_CHECKS := check-floorplan check-scan check-four-state check-clock-tree check-gds-antenna check-gds-macros
ARE_OWN_FAULTS := check-floorplan-fault check-scan-fault check-four-state-fault check-clock-tree-fault \
    check-gds-antenna-fault check-gds-macros-fault
ARE_FINAL_CHECKS := CHECK_FINAL_DB=$(ARE_BUILD_DIR)/final.odb SCAN_CHAINS=$(ARE_BUILD_DIR)/scan_chains.txt \
    FOUR_STATE_NETLISTS="$(ARE_BUILD_DIR)/synth.v $(ARE_BUILD_DIR)/final.odb" \
    CLOCK_DB=$(ARE_BUILD_DIR)/final.odb CLOCK_SPEF='$(ARE_HANDOFF)/are_{corner}.spef' \
    CLOCK_NO_TREE_DB=$(ARE_BUILD_DIR)/scan_stitch.odb

# ECO revision: the checks of what the change touches, with its own pending keys
ARE_ECO_OWN_CHECKS := check-scan check-four-state check-clock-tree check-gds-antenna check-gds-macros
ARE_ECO_FINAL_CHECKS := CHECKS_BUILD=build/checks_eco CHECK_FINAL_DB=$(ARE_ECO_DIR)/final.odb \
    SCAN_CHAINS=$(ARE_ECO_DIR)/scan_chains.txt FOUR_STATE_NETLISTS="$(ARE_ECO_DIR)/synth.v $(ARE_ECO_DIR)/final.odb" \
    CLOCK_DB=$(ARE_ECO_DIR)/final.odb CLOCK_SPEF='$(ARE_ECO_HANDOFF)/are_{corner}.spef' \
    GDS_CHECK=$(ARE_ECO_DIR)/final.gds GDS_DEF=$(ARE_ECO_DIR)/final.def

# A miss of an own check whose key (the target's name, after the level's prefix) stands in signoff/pending
# is open, and the run goes on as it does for the command's listed items. An unlisted miss fails, and so
# does a listed check that passes, since its row must then go.
ARE_PENDING := signoff/pending
define own_checks
status=0; for check in $(1); do \
    key=$(3)$$check; \
    if $(MAKE) --no-print-directory $$check $(2); then passed=1; else passed=0; fi; \
    row=$$(awk -v key=$$key '$$1 == key' $(ARE_PENDING)); \
    if [ $$passed = 1 ] && [ -n "$$row" ]; then echo "signoff: $$key passes, but $(ARE_PENDING) lists it"; status=1; \
    elif [ $$passed = 1 ]; then echo "signoff: $$key passed"; \
    elif [ -n "$$row" ]; then echo "signoff: $$key open, $$row"; \
    else echo "signoff: $$key failed"; status=1; fi; \
done; exit $$status
endef

signoff-own:
	@$(call own_checks,$(ARE_OWN_CHECKS) $(ARE_OWN_FAULTS),$(ARE_FINAL_CHECKS),)

signoff-own-eco:
	@$(call own_checks,$(ARE_ECO_OWN_CHECKS),$(ARE_ECO_FINAL_CHECKS),eco-)

# The command's line holds no $(MAKE), so that make -n does not run it.
signoff: $(ARE_BUILD_DIR)/final.gds $(ARE_BUILD_DIR)/final.odb views check-supply-sources \
    $(ARE_ECO_DIR)/design.json $(ARE_ECO_DIR)/synth.v $(ARE_ECO_DIR)/final.gds eco-views
	@rm -f $(ARE_BUILD_DIR)/signoff.failed
	signoff run signoff/are.toml -D build=$(ARE_BUILD_DIR) -j $(SIGNOFF_THREADS) --out build/signoff/are \
	    || touch $(ARE_BUILD_DIR)/signoff.failed
	@$(MAKE) --no-print-directory signoff-own || touch $(ARE_BUILD_DIR)/signoff.failed
	signoff run signoff/are_eco.toml -D build=$(ARE_ECO_DIR) -D base=$(ARE_BUILD_DIR) -j $(SIGNOFF_THREADS) \
	    --out build/signoff/are_eco || touch $(ARE_BUILD_DIR)/signoff.failed
	@$(MAKE) --no-print-directory signoff-own-eco || touch $(ARE_BUILD_DIR)/signoff.failed
	@if [ -e $(ARE_BUILD_DIR)/signoff.failed ]; then echo "signoff: failed"; exit 1; fi
