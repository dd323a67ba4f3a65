# are: clock tree, routing, finishing and hand-off views

# Included after flow/are.mk, whose ARE_BUILD_DIR, ARE_LOGS, ARE_LIBRARY and ARE_SDC it shares
ARE_HANDOFF ?= build/handoff
ARE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ARE_MODES := func shift
ARE_SOURCES := signoff/are.sources.toml
# The detailed router's last round (rounds count from 0) in the route stage, the antenna repair stage and the
# post-route repair stage
ROUTE_ROUNDS ?= 4
REPAIR_ROUTE_ROUNDS ?= 1
CLEAR_ROUTE_ROUNDS ?= 1
FIX_ROUTE_ROUNDS ?= 0
# The clearing round's passes at most, in the base and in the ECO script (flow/lib/clear.tcl)
CLEAR_PASSES ?= 3
# The post-route repair stage's detailed router starts again from round 0 over the whole design, which on an
# unfinished route leaves far more markers than it read (runs/route_09), so the stage repairs only with
# FIX_REPAIR = 1 and otherwise passes the database through with its extracted figures.
FIX_REPAIR ?= 0
# The scripts that the clearing rounds of both revisions run
ARE_CLEAR_SCRIPTS := scripts/check_gds_antenna.py scripts/check_gds_macros.py scripts/clear_nets.py
ARE_FIX_SPEF := $(ARE_BUILD_DIR)/fix_ss_100C_1v60.spef $(ARE_BUILD_DIR)/fix_ff_n40C_1v95.spef
export ARE_HANDOFF ROUTE_ROUNDS REPAIR_ROUTE_ROUNDS CLEAR_ROUTE_ROUNDS CLEAR_PASSES FIX_ROUTE_ROUNDS FIX_REPAIR \
    PYTHON_EXE

.PHONY: cts grt route repair clear fix final gds views report congestion-picture supply-sources check-supply-sources are-back-force

cts: $(ARE_BUILD_DIR)/cts.odb
grt: $(ARE_BUILD_DIR)/grt.odb
route: $(ARE_BUILD_DIR)/route.odb
repair: $(ARE_BUILD_DIR)/repair.odb
clear: $(ARE_BUILD_DIR)/clear.odb
fix: $(ARE_BUILD_DIR)/fix.odb
final: $(ARE_BUILD_DIR)/final.odb
gds: $(ARE_BUILD_DIR)/final.gds
views: $(ARE_HANDOFF)/README.txt

# Content stamps
# A stage reruns when the hash of its inputs changes, since each .inputs file is rewritten only then.
define back_stamp
$(1): $(2) are-back-force
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call back_stamp,$(ARE_BUILD_DIR)/cts.inputs,flow/are/cts.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/scan_stitch.odb))
$(eval $(call back_stamp,$(ARE_VIEWS)/sram_cuts.inputs,scripts/sram_cuts.py))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/grt.inputs,flow/are/grt.tcl flow/lib/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/cts.odb \
    $(ARE_VIEWS)/sram_cuts.txt))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/route.inputs,flow/are/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/grt.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/repair.inputs,flow/are/repair.tcl flow/lib/clear.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/route.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/clear.inputs,flow/are/clear.tcl flow/lib/clear.tcl flow/lib/route.tcl flow/are/gds.py $(ARE_CLEAR_SCRIPTS) $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/repair.odb $(ARE_BUILD_DIR)/clear.settings))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/fix_extract.inputs,flow/are/fix_extract.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/clear.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/fix.inputs,flow/are/fix.tcl flow/lib/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/clear.odb $(ARE_FIX_SPEF) $(ARE_BUILD_DIR)/fix.settings))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/final.inputs,flow/are/finish.tcl flow/lib/finish.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/fix.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/gds.inputs,flow/are/gds.py $(ARE_BUILD_DIR)/final.def))
$(eval $(call back_stamp,$(ARE_HANDOFF)/views.inputs,flow/are/views.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/handoff_timing.inputs,flow/are/handoff_timing.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/handoff_ir.inputs,flow/are/handoff_ir.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_SOURCES) $(ARE_BUILD_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_BUILD_DIR)/handoff_congestion.inputs,flow/are/handoff_congestion.tcl flow/lib/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD_DIR)/grt.odb))

# The clearing round's router rounds and passes, rewritten only when they change
$(ARE_BUILD_DIR)/clear.settings: are-back-force
	@mkdir -p $(dir $@)
	@echo "CLEAR_ROUTE_ROUNDS=$(CLEAR_ROUTE_ROUNDS) CLEAR_PASSES=$(CLEAR_PASSES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The post-route repair stage's settings, rewritten only when they change
$(ARE_BUILD_DIR)/fix.settings: are-back-force
	@mkdir -p $(dir $@)
	@echo "FIX_REPAIR=$(FIX_REPAIR) FIX_ROUTE_ROUNDS=$(FIX_ROUTE_ROUNDS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Stages
$(ARE_BUILD_DIR)/cts.odb: $(ARE_BUILD_DIR)/cts.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/cts.tcl > $(ARE_LOGS)/cts.log 2>&1 || (tail -20 $(ARE_LOGS)/cts.log; exit 1)
	@grep -h "^cts:\|^worst slack\|^tns" $(ARE_LOGS)/cts.log | tail -16

# Keep-outs over the SRAMs: their via3 cuts, and their outlines but for the signal pins (scripts/sram_cuts.py)
$(ARE_VIEWS)/sram_cuts.txt: $(ARE_VIEWS)/sram_cuts.inputs
	@mkdir -p $(ARE_LOGS)
	klayout -zz -rd out=$@ -r scripts/sram_cuts.py > $(ARE_LOGS)/sram_cuts.log 2>&1 || (tail -20 $(ARE_LOGS)/sram_cuts.log; exit 1)
	@grep -h "^sram_cuts:" $(ARE_LOGS)/sram_cuts.log

$(ARE_BUILD_DIR)/grt.odb: $(ARE_BUILD_DIR)/grt.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/grt.tcl > $(ARE_LOGS)/grt.log 2>&1 || (tail -20 $(ARE_LOGS)/grt.log; exit 1)
	@grep -h "^grt:\|^worst slack\|^tns" $(ARE_LOGS)/grt.log

$(ARE_BUILD_DIR)/route.odb: $(ARE_BUILD_DIR)/route.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/route.tcl > $(ARE_LOGS)/route.log 2>&1 || (tail -20 $(ARE_LOGS)/route.log; exit 1)
	@grep -h "^route:\|^worst slack\|^tns" $(ARE_LOGS)/route.log

$(ARE_BUILD_DIR)/repair.odb: $(ARE_BUILD_DIR)/repair.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/repair.tcl > $(ARE_LOGS)/repair.log 2>&1 || (tail -20 $(ARE_LOGS)/repair.log; exit 1)
	@grep -h "^repair:" $(ARE_LOGS)/repair.log

# Clearing round: the own GDS checks on the repaired route, diodes and a route again round their misses
# (flow/lib/clear.tcl)
$(ARE_BUILD_DIR)/clear.odb: $(ARE_BUILD_DIR)/clear.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/clear.tcl > $(ARE_LOGS)/clear.log 2>&1 || (tail -20 $(ARE_LOGS)/clear.log; exit 1)
	@grep -h "^clear:\|^base:" $(ARE_LOGS)/clear.log

# The post-route repair reads parasitics that a session of their own extracts, since the extractor reorders
# the routed wires in its database (flow/are/fix_extract.tcl).
$(ARE_FIX_SPEF) &: $(ARE_BUILD_DIR)/fix_extract.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/fix_extract.tcl > $(ARE_LOGS)/fix_extract.log 2>&1 || (tail -20 $(ARE_LOGS)/fix_extract.log; exit 1)
	@grep -h "^fix_extract:" $(ARE_LOGS)/fix_extract.log

$(ARE_BUILD_DIR)/fix.odb: $(ARE_BUILD_DIR)/fix.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/fix.tcl > $(ARE_LOGS)/fix.log 2>&1 || (tail -20 $(ARE_LOGS)/fix.log; exit 1)
	@grep -h "^fix:\|^worst slack\|^tns" $(ARE_LOGS)/fix.log

$(ARE_BUILD_DIR)/final.odb $(ARE_BUILD_DIR)/final.def $(ARE_BUILD_DIR)/final.v &: $(ARE_BUILD_DIR)/final.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/finish.tcl > $(ARE_LOGS)/finish.log 2>&1 || (tail -20 $(ARE_LOGS)/finish.log; exit 1)
	@grep -h "^finish:" $(ARE_LOGS)/finish.log

$(ARE_BUILD_DIR)/final.gds: $(ARE_BUILD_DIR)/gds.inputs
	@mkdir -p $(ARE_LOGS)
	klayout -zz -rd def_file=$(ARE_BUILD_DIR)/final.def -rd out=$@ -r flow/are/gds.py > $(ARE_LOGS)/gds.log 2>&1 \
	    || (tail -20 $(ARE_LOGS)/gds.log; exit 1)
	@grep -h "^gds:" $(ARE_LOGS)/gds.log

# Views
# Each corner's Liberty and SPEF come from a session of their own, since a session with several corners
# loaded gives the fast view the slow clock-to-output.
$(ARE_HANDOFF)/views.done: $(ARE_HANDOFF)/views.inputs $(ARE_BUILD_DIR)/final.gds
	@mkdir -p $(ARE_LOGS) $(ARE_HANDOFF)
	cp $(ARE_BUILD_DIR)/final.gds $(ARE_HANDOFF)/are.gds
	@for mode in func shift; do \
	    VIEW_MODE=$$mode $(OPENROAD) flow/are/views.tcl > $(ARE_LOGS)/views_$$mode.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/views_$$mode.log; exit 1; }; done
	@for corner in $(ARE_CORNERS); do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/are/views.tcl > $(ARE_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/views_$$corner.log; exit 1; }; done
	@grep -h "^views:" $(ARE_LOGS)/views*.log
	@touch $@

# Hand-off reports
# Timing reads one corner a session with that corner's hand-off SPEF. Static IR drop and the global-route
# usage draw their maps in a GUI session without a display.
$(ARE_HANDOFF)/are.odb: $(ARE_BUILD_DIR)/final.odb
	@mkdir -p $(ARE_HANDOFF)
	cp $< $@

$(ARE_HANDOFF)/timing/summary.txt: $(ARE_BUILD_DIR)/handoff_timing.inputs $(ARE_HANDOFF)/views.done
	@mkdir -p $(ARE_LOGS)
	@rm -rf $(ARE_HANDOFF)/timing
	@for mode in $(ARE_MODES); do for corner in $(ARE_CORNERS); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) flow/are/handoff_timing.tcl \
	        > $(ARE_LOGS)/handoff_timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/handoff_timing_$${mode}_$$corner.log; exit 1; }; done; done
	@HANDOFF_MODES="$(ARE_MODES)" HANDOFF_CORNERS="$(ARE_CORNERS)" $(OPENROAD) flow/are/handoff_timing.tcl \
	    > $(ARE_LOGS)/handoff_timing.log 2>&1 || { tail -20 $(ARE_LOGS)/handoff_timing.log; exit 1; }
	@grep -h "^handoff_timing:" $(ARE_LOGS)/handoff_timing*.log

$(ARE_HANDOFF)/ir.txt: $(ARE_BUILD_DIR)/handoff_ir.inputs $(ARE_HANDOFF)/views.done
	@mkdir -p $(ARE_LOGS)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/are/handoff_ir.tcl > $(ARE_LOGS)/handoff_ir.log 2>&1 \
	    || (tail -20 $(ARE_LOGS)/handoff_ir.log; exit 1)
	@grep -h "^handoff_ir:" $(ARE_LOGS)/handoff_ir.log

# Global route after the tree, routed again in a session of its own for the usage table and map
$(ARE_HANDOFF)/congestion.txt: $(ARE_BUILD_DIR)/handoff_congestion.inputs
	@mkdir -p $(ARE_LOGS) $(ARE_HANDOFF)
	@rm -f $@
	HANDOFF_ROUTE_STAGE=grt QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/are/handoff_congestion.tcl \
	    > $(ARE_LOGS)/handoff_congestion.log 2>&1 || (tail -20 $(ARE_LOGS)/handoff_congestion.log; exit 1)
	@grep -h "^handoff_congestion:" $(ARE_LOGS)/handoff_congestion.log

$(ARE_HANDOFF)/README.txt: flow/are/handoff_index.tcl $(ARE_HANDOFF)/views.done $(ARE_HANDOFF)/are.odb \
    $(ARE_HANDOFF)/timing/summary.txt $(ARE_HANDOFF)/ir.txt $(ARE_HANDOFF)/congestion.txt
	HANDOFF_MODES="$(ARE_MODES)" HANDOFF_CORNERS="$(ARE_CORNERS)" tclsh flow/are/handoff_index.tcl $(ARE_HANDOFF) are

# Worst paths and clock figures of a stage at every corner, one session each
REPORT_STAGE ?= route
report: $(ARE_BUILD_DIR)/$(REPORT_STAGE).odb
	@mkdir -p $(ARE_LOGS) $(ARE_BUILD_DIR)/reports/$(REPORT_STAGE)
	@for corner in $(ARE_CORNERS); do \
	    REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_DIR=$(ARE_BUILD_DIR)/reports/$(REPORT_STAGE) \
	        $(OPENROAD) flow/are/report.tcl > $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log; exit 1; }; \
	    grep -h "^report:" $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log; done

# Picture of the global route's overflow over the placed cells, written even when the route stage stops
congestion-picture:
	klayout -zz -r flow/are/picture.py -rd boxes=$(ARE_BUILD_DIR)/congestion_boxes.txt -rd out=$(ARE_BUILD_DIR)/congestion.png

# IR feed points
# The committed list is renewed by make supply-sources, and make signoff fails while it differs from the
# one that the final database gives.
supply-sources: $(ARE_BUILD_DIR)/final.odb
	@mkdir -p $(ARE_LOGS)
	SOURCES_DATABASE=$< SOURCES_OUT=$(ARE_SOURCES) $(OPENROAD) flow/are/supply_sources.tcl \
	    > $(ARE_LOGS)/supply_sources.log 2>&1 || (tail -20 $(ARE_LOGS)/supply_sources.log; exit 1)
	@grep -h "^supply_sources:" $(ARE_LOGS)/supply_sources.log

check-supply-sources: $(ARE_BUILD_DIR)/final.odb
	@mkdir -p $(ARE_LOGS)
	@SOURCES_DATABASE=$< SOURCES_OUT=$(ARE_BUILD_DIR)/are.sources.toml $(OPENROAD) flow/are/supply_sources.tcl \
	    > $(ARE_LOGS)/check_supply_sources.log 2>&1 || (tail -20 $(ARE_LOGS)/check_supply_sources.log; exit 1)
	@if cmp -s $(ARE_BUILD_DIR)/are.sources.toml $(ARE_SOURCES); then \
	    echo "PASS check-supply-sources: $(ARE_SOURCES) is the final database's"; \
	else \
	    echo "MISS check-supply-sources: $(ARE_SOURCES) differs from the final database's, run make supply-sources"; \
	    diff $(ARE_SOURCES) $(ARE_BUILD_DIR)/are.sources.toml | head -10; exit 1; fi
