# are_eco: the bright-target revision, a script on the routed base

# Included after flow/are.mk and flow/are_back.mk, whose build folders, library and constraints it shares
ARE_ECO_DIR ?= build/are_eco
ARE_ECO_SOURCE := $(ARE_ECO_DIR)/source
ARE_ECO_LOGS := $(ARE_ECO_DIR)/logs
ARE_ECO_HANDOFF ?= build/handoff_eco
ARE_ECO_PATCHES := eco/rtl.patch eco/tb.patch
ARE_ECO_RUNS := +test=bright_rule
ARE_ECO_RTL = $(addprefix $(ARE_ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_ROUTE_ROUNDS ?= 3
export ECO_ROUTE_ROUNDS

.PHONY: eco-source eco-synth eco eco-gds eco-views eco-picture

eco-source: $(ARE_ECO_DIR)/design.json
eco-synth: $(ARE_ECO_DIR)/synth.v
eco: $(ARE_ECO_DIR)/final.odb
eco-gds: $(ARE_ECO_DIR)/final.gds
eco-views: $(ARE_ECO_HANDOFF)/README.txt

$(eval $(call back_stamp,$(ARE_ECO_DIR)/source.inputs,$(ARE_ECO_PATCHES) design.json scripts/eco_design.py $(wildcard rtl/*.v rtl/*.vh tb/*.sv)))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/synth.inputs,flow/are/synth.tcl flow/are/abc.script $(ARE_LIBRARY) $(ARE_ECO_DIR)/design.json $(ARE_VIEWS)/views.inputs))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/gates.inputs,flow/are_eco/gates.tcl eco/bright_gates.v $(ARE_LIBRARY)))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/final.inputs,flow/are_eco/eco.tcl flow/are_eco/leaves.tcl flow/lib/route.tcl flow/lib/clear.tcl flow/lib/finish.tcl flow/are/gds.py $(ARE_CLEAR_SCRIPTS) $(ARE_BUILD_DIR)/clear.settings $(ARE_LIBRARY) $(ARE_SDC) $(ARE_ECO_DIR)/gates.json $(ARE_BUILD_DIR)/final.odb $(ARE_BUILD_DIR)/scan_chains.txt))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/gds.inputs,flow/are/gds.py $(ARE_ECO_DIR)/final.def))
$(eval $(call back_stamp,$(ARE_ECO_HANDOFF)/views.inputs,flow/are/views.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_ECO_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/handoff_timing.inputs,flow/are/handoff_timing.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_ECO_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/handoff_ir.inputs,flow/are/handoff_ir.tcl flow/lib/corner.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_SOURCES) $(ARE_ECO_DIR)/final.odb))
$(eval $(call back_stamp,$(ARE_ECO_DIR)/handoff_congestion.inputs,flow/are/handoff_congestion.tcl flow/lib/route.tcl $(ARE_LIBRARY) $(ARE_SDC) $(ARE_ECO_DIR)/final.odb))

# Patched copy of the RTL and the bench
$(ARE_ECO_DIR)/design.json: $(ARE_ECO_DIR)/source.inputs
	rm -rf $(ARE_ECO_SOURCE)
	mkdir -p $(ARE_ECO_SOURCE)
	cp -r rtl tb design.json $(ARE_ECO_SOURCE)/
	for patch in $(ARE_ECO_PATCHES); do patch -s -d $(ARE_ECO_SOURCE) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ARE_ECO_SOURCE) $@ $(ARE_ECO_RUNS)

# Synthesis of the patched RTL, the netlist that the ECO's final netlist must equal
$(ARE_ECO_DIR)/synth.v: $(ARE_ECO_DIR)/synth.inputs $(ARE_VIEWS)/views.done
	@mkdir -p $(ARE_ECO_LOGS)
	ARE_BUILD_DIR=$(ARE_ECO_DIR) RTL_FILES="$(ARE_ECO_RTL)" $(YOSYS) -c flow/are/synth.tcl > $(ARE_ECO_LOGS)/synth.log 2>&1 \
	    || (tail -20 $(ARE_ECO_LOGS)/synth.log; exit 1)
	@grep -A3 "Chip area for top module" $(ARE_ECO_DIR)/synth_stat.txt

# Gates of the change in the kit's cells
$(ARE_ECO_DIR)/gates.json: $(ARE_ECO_DIR)/gates.inputs
	@mkdir -p $(ARE_ECO_LOGS)
	ARE_ECO_DIR=$(ARE_ECO_DIR) $(YOSYS) -c flow/are_eco/gates.tcl > $(ARE_ECO_LOGS)/gates.log 2>&1 \
	    || (tail -20 $(ARE_ECO_LOGS)/gates.log; exit 1)
	@grep " cells$$" $(ARE_ECO_DIR)/gates_stat.txt

# The change on the routed base, its route, fill and final views
$(ARE_ECO_DIR)/final.odb $(ARE_ECO_DIR)/final.def $(ARE_ECO_DIR)/final.v $(ARE_ECO_DIR)/scan_chains.txt &: $(ARE_ECO_DIR)/final.inputs
	@mkdir -p $(ARE_ECO_LOGS)
	ARE_ECO_DIR=$(ARE_ECO_DIR) $(OPENROAD) flow/are_eco/eco.tcl > $(ARE_ECO_LOGS)/eco.log 2>&1 \
	    || (tail -20 $(ARE_ECO_LOGS)/eco.log; exit 1)
	@grep -h "^eco:" $(ARE_ECO_LOGS)/eco.log

$(ARE_ECO_DIR)/final.gds: $(ARE_ECO_DIR)/gds.inputs
	klayout -zz -rd def_file=$(ARE_ECO_DIR)/final.def -rd out=$@ -r flow/are/gds.py > $(ARE_ECO_LOGS)/gds.log 2>&1 \
	    || (tail -20 $(ARE_ECO_LOGS)/gds.log; exit 1)
	@grep -h "^gds:" $(ARE_ECO_LOGS)/gds.log

# Hand-off views of the ECO revision, each corner in a session of its own as for the base
$(ARE_ECO_HANDOFF)/views.done: $(ARE_ECO_HANDOFF)/views.inputs $(ARE_ECO_DIR)/final.gds
	@mkdir -p $(ARE_ECO_LOGS) $(ARE_ECO_HANDOFF)
	cp $(ARE_ECO_DIR)/final.gds $(ARE_ECO_HANDOFF)/are.gds
	@for mode in func shift; do \
	    ARE_BUILD_DIR=$(ARE_ECO_DIR) ARE_HANDOFF=$(ARE_ECO_HANDOFF) VIEW_MODE=$$mode $(OPENROAD) flow/are/views.tcl \
	        > $(ARE_ECO_LOGS)/views_$$mode.log 2>&1 || { tail -20 $(ARE_ECO_LOGS)/views_$$mode.log; exit 1; }; done
	@for corner in $(ARE_CORNERS); do \
	    ARE_BUILD_DIR=$(ARE_ECO_DIR) ARE_HANDOFF=$(ARE_ECO_HANDOFF) VIEW_CORNER=$$corner $(OPENROAD) flow/are/views.tcl \
	        > $(ARE_ECO_LOGS)/views_$$corner.log 2>&1 || { tail -20 $(ARE_ECO_LOGS)/views_$$corner.log; exit 1; }; done
	@grep -h "^views:" $(ARE_ECO_LOGS)/views*.log
	@touch $@

# Hand-off reports of the ECO revision, as for the base
$(ARE_ECO_HANDOFF)/are.odb: $(ARE_ECO_DIR)/final.odb
	@mkdir -p $(ARE_ECO_HANDOFF)
	cp $< $@

$(ARE_ECO_HANDOFF)/timing/summary.txt: $(ARE_ECO_DIR)/handoff_timing.inputs $(ARE_ECO_HANDOFF)/views.done
	@mkdir -p $(ARE_ECO_LOGS)
	@rm -rf $(ARE_ECO_HANDOFF)/timing
	@for mode in $(ARE_MODES); do for corner in $(ARE_CORNERS); do \
	    ARE_BUILD_DIR=$(ARE_ECO_DIR) ARE_HANDOFF=$(ARE_ECO_HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	        $(OPENROAD) flow/are/handoff_timing.tcl > $(ARE_ECO_LOGS)/handoff_timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(ARE_ECO_LOGS)/handoff_timing_$${mode}_$$corner.log; exit 1; }; done; done
	@ARE_HANDOFF=$(ARE_ECO_HANDOFF) HANDOFF_MODES="$(ARE_MODES)" HANDOFF_CORNERS="$(ARE_CORNERS)" \
	    $(OPENROAD) flow/are/handoff_timing.tcl > $(ARE_ECO_LOGS)/handoff_timing.log 2>&1 \
	    || { tail -20 $(ARE_ECO_LOGS)/handoff_timing.log; exit 1; }
	@grep -h "^handoff_timing:" $(ARE_ECO_LOGS)/handoff_timing*.log

$(ARE_ECO_HANDOFF)/ir.txt: $(ARE_ECO_DIR)/handoff_ir.inputs $(ARE_ECO_HANDOFF)/views.done
	@mkdir -p $(ARE_ECO_LOGS)
	@rm -f $@
	ARE_BUILD_DIR=$(ARE_ECO_DIR) ARE_HANDOFF=$(ARE_ECO_HANDOFF) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/are/handoff_ir.tcl \
	    > $(ARE_ECO_LOGS)/handoff_ir.log 2>&1 || (tail -20 $(ARE_ECO_LOGS)/handoff_ir.log; exit 1)
	@grep -h "^handoff_ir:" $(ARE_ECO_LOGS)/handoff_ir.log

# The ECO keeps no global route of its own, since its script gives the changed nets guides of their own. Its
# usage comes from a global route of its final database in a session of its own, with the wires and fill taken
# out there and nothing saved.
$(ARE_ECO_HANDOFF)/congestion.txt: $(ARE_ECO_DIR)/handoff_congestion.inputs
	@mkdir -p $(ARE_ECO_LOGS) $(ARE_ECO_HANDOFF)
	@rm -f $@
	ARE_BUILD_DIR=$(ARE_ECO_DIR) ARE_HANDOFF=$(ARE_ECO_HANDOFF) HANDOFF_ROUTE_STAGE=final QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) flow/are/handoff_congestion.tcl > $(ARE_ECO_LOGS)/handoff_congestion.log 2>&1 \
	    || (tail -20 $(ARE_ECO_LOGS)/handoff_congestion.log; exit 1)
	@grep -h "^handoff_congestion:" $(ARE_ECO_LOGS)/handoff_congestion.log

$(ARE_ECO_HANDOFF)/README.txt: flow/are/handoff_index.tcl $(ARE_ECO_HANDOFF)/views.done $(ARE_ECO_HANDOFF)/are.odb \
    $(ARE_ECO_HANDOFF)/timing/summary.txt $(ARE_ECO_HANDOFF)/ir.txt $(ARE_ECO_HANDOFF)/congestion.txt
	HANDOFF_MODES="$(ARE_MODES)" HANDOFF_CORNERS="$(ARE_CORNERS)" tclsh flow/are/handoff_index.tcl $(ARE_ECO_HANDOFF) are_eco

# Picture of the change: the new cells in red among the base's, in the window that holds them
ECO_WINDOW ?= eco
eco-picture: $(ARE_ECO_DIR)/final.odb
	klayout -zz -r flow/are/picture.py -rd boxes=$(ARE_ECO_DIR)/eco_boxes.txt -rd window=$(ECO_WINDOW) \
	    -rd out=$(ARE_ECO_DIR)/eco.png
