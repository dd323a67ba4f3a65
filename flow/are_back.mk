# are: clock tree, routing, finishing and hand-off views

THREADS ?= 4
OPENROAD ?= openroad -no_splash -exit
PYTHON_EXE ?= python3
ARE_BUILD ?= build/are
ARE_LOGS ?= $(ARE_BUILD)/logs
ARE_HANDOFF ?= build/handoff
ARE_LIBRARY ?= flow/are/settings.tcl flow/lib/kit.tcl flow/lib/flow.tcl
ARE_SDC ?= constraints/func.sdc constraints/shift.sdc constraints/clocks.tcl constraints/interfaces.tcl
ARE_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export THREADS ARE_HANDOFF

.PHONY: cts route final gds views report congestion-picture are-back-force

cts: $(ARE_BUILD)/cts.odb
route: $(ARE_BUILD)/route.odb
final: $(ARE_BUILD)/final.odb
gds: $(ARE_BUILD)/final.gds
views: $(ARE_HANDOFF)/views.done

# Content stamps
# A stage reruns when the hash of its inputs changes, since each .inputs file is rewritten only then.
define back_stamp
$(1): $(2) are-back-force
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call back_stamp,$(ARE_BUILD)/cts.inputs,flow/are/cts.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD)/scan_stitch.odb))
$(eval $(call back_stamp,$(ARE_BUILD)/route.inputs,flow/are/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD)/cts.odb))
$(eval $(call back_stamp,$(ARE_BUILD)/final.inputs,flow/are/finish.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD)/route.odb))
$(eval $(call back_stamp,$(ARE_BUILD)/gds.inputs,flow/are/gds.py $(ARE_BUILD)/final.def))
$(eval $(call back_stamp,$(ARE_HANDOFF)/views.inputs,flow/are/views.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_BUILD)/final.odb))

# Stages
$(ARE_BUILD)/cts.odb: $(ARE_BUILD)/cts.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/cts.tcl > $(ARE_LOGS)/cts.log 2>&1 || (tail -20 $(ARE_LOGS)/cts.log; exit 1)
	@grep -h "^cts:\|^worst slack\|^tns" $(ARE_LOGS)/cts.log | tail -16

$(ARE_BUILD)/route.odb: $(ARE_BUILD)/route.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/route.tcl > $(ARE_LOGS)/route.log 2>&1 || (tail -20 $(ARE_LOGS)/route.log; exit 1)
	@grep -h "^route:\|^worst slack\|^tns" $(ARE_LOGS)/route.log

$(ARE_BUILD)/final.odb $(ARE_BUILD)/final.def $(ARE_BUILD)/final.v: $(ARE_BUILD)/final.inputs
	@mkdir -p $(ARE_LOGS)
	$(OPENROAD) flow/are/finish.tcl > $(ARE_LOGS)/finish.log 2>&1 || (tail -20 $(ARE_LOGS)/finish.log; exit 1)
	@grep -h "^finish:" $(ARE_LOGS)/finish.log

$(ARE_BUILD)/final.gds: $(ARE_BUILD)/gds.inputs
	@mkdir -p $(ARE_LOGS)
	klayout -zz -rd def_file=$(ARE_BUILD)/final.def -rd out=$@ -r flow/are/gds.py > $(ARE_LOGS)/gds.log 2>&1 \
	    || (tail -20 $(ARE_LOGS)/gds.log; exit 1)
	@grep -h "^gds:" $(ARE_LOGS)/gds.log

# Views
# Each corner's Liberty and SPEF come from a session of their own, since a session with several corners
# loaded gives the fast view the slow clock-to-output.
$(ARE_HANDOFF)/views.done: $(ARE_HANDOFF)/views.inputs
	@mkdir -p $(ARE_LOGS) $(ARE_HANDOFF)
	@for mode in func shift; do \
	    VIEW_MODE=$$mode $(OPENROAD) flow/are/views.tcl > $(ARE_LOGS)/views_$$mode.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/views_$$mode.log; exit 1; }; done
	@for corner in $(ARE_CORNERS); do \
	    VIEW_CORNER=$$corner $(OPENROAD) flow/are/views.tcl > $(ARE_LOGS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/views_$$corner.log; exit 1; }; done
	@grep -h "^views:" $(ARE_LOGS)/views*.log
	@touch $@

# Worst paths and clock figures of a stage at every corner, one session each
REPORT_STAGE ?= route
report: $(ARE_BUILD)/$(REPORT_STAGE).odb
	@mkdir -p $(ARE_LOGS) $(ARE_BUILD)/reports/$(REPORT_STAGE)
	@for corner in $(ARE_CORNERS); do \
	    REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$$corner REPORT_DIR=$(ARE_BUILD)/reports/$(REPORT_STAGE) \
	        $(OPENROAD) flow/are/report.tcl > $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log; exit 1; }; \
	    grep -h "^report:" $(ARE_LOGS)/report_$(REPORT_STAGE)_$$corner.log; done

# Picture of the global route's overflow over the placed cells, written even when the route stage stops
congestion-picture:
	klayout -zz -r flow/are/picture.py -rd boxes=$(ARE_BUILD)/congestion_boxes.txt -rd out=$(ARE_BUILD)/congestion.png
