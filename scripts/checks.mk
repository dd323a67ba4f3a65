# are: scan shift, four-state and clock tree checks, each with the planted faults it must catch

THREADS ?= 4
OPENROAD ?= openroad -no_splash -exit
CHECKS_BUILD ?= build/checks
export THREADS

# Databases
# The stitched placement serves until the flow writes its final database, which then takes its place here.
CHECK_FINAL_DB ?= $(ARE_BUILD_DIR)/scan_stitch.odb
SCAN_DB ?= $(CHECK_FINAL_DB)
SCAN_CHAINS ?= $(ARE_BUILD_DIR)/scan_chains.txt
FOUR_STATE_NETLISTS ?= $(ARE_BUILD_DIR)/synth.v $(CHECK_FINAL_DB)
CLOCK_DB ?= $(ARE_BUILD_DIR)/cts.odb
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# SPEF of the clock database, {corner} for each corner's file; empty estimates the wires from placement
CLOCK_SPEF ?=
CLOCK_NO_TREE_DB ?= $(ARE_BUILD_DIR)/scan_stitch.odb

.PHONY: check-scan check-scan-fault check-four-state check-four-state-fault check-clock-tree check-clock-tree-fault
.PHONY: checks checks-fault

# Results of a run: its log, its verdict lines, and its exit status
define checks_run
$(1) > $(2) 2>&1; result=$$?; grep -E "^(MISS|PASS|FAIL|REPORT|FIGURE)" $(2); test $$result -eq 0
endef

# A planted fault: the run must fail, and name every key listed in its case
define checks_fault
mkdir -p $(dir $(2)); \
if $(1) > $(2) 2>&1; then echo "$(3): passed, but must fail"; exit 1; fi; \
for key in $(4); do grep -q "^MISS $$key:" $(2) || { echo "$(3): $$key not caught, see $(2)"; exit 1; }; done; \
echo "$(3): caught $(4)"
endef

check-scan: $(SCAN_DB) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS_BUILD)/scan
	@$(call checks_run,SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(CHECKS_BUILD)/scan \
	    $(OPENROAD) scripts/scan_shift.tcl,$(CHECKS_BUILD)/scan/scan_shift.log)

# make check-scan-fault: a chain cut in a copy of the design, and a flip-flop that loses its scan enable
SCAN_FAULTS := tests/cases/scan_chain_cut.tcl tests/cases/scan_enable_lost.tcl
check-scan-fault: $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_FAULTS)
	@for case in $(SCAN_FAULTS); do \
	    name=$$(basename $$case .tcl); \
	    $(call checks_fault,SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_BUILD=$(CHECKS_BUILD)/scan_fault/$$name \
	        SCAN_CASE=$$case $(OPENROAD) scripts/scan_shift.tcl,$(CHECKS_BUILD)/scan_fault/$$name.log,$$name, \
	        $$(sed -n 's/^# expect: //p' $$case)) || exit 1; \
	done

check-four-state: $(FOUR_STATE_NETLISTS)
	@status=0; for netlist in $(FOUR_STATE_NETLISTS); do \
	    name=$$(basename $$netlist | tr . _); \
	    mkdir -p $(CHECKS_BUILD)/four_state/$$name; \
	    echo "four_state: $$netlist"; \
	    $(call checks_run,FOUR_STATE_NETLIST=$$netlist FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state/$$name \
	        $(OPENROAD) scripts/four_state.tcl,$(CHECKS_BUILD)/four_state/$$name/four_state.log) || status=1; \
	done; exit $$status

# make check-four-state-fault: in_ready forced unknown after the reset, on the synthesized netlist
FOUR_STATE_FAULT := tests/cases/four_state_in_ready_x.v
check-four-state-fault: $(ARE_BUILD_DIR)/synth.v $(FOUR_STATE_FAULT)
	@$(call checks_fault,FOUR_STATE_NETLIST=$(ARE_BUILD_DIR)/synth.v FOUR_STATE_BUILD=$(CHECKS_BUILD)/four_state_fault \
	    FOUR_STATE_FAULT=$(FOUR_STATE_FAULT) $(OPENROAD) scripts/four_state.tcl, \
	    $(CHECKS_BUILD)/four_state_fault/four_state.log,four_state_in_ready_x,$$(sed -n 's/^\/\/ expect: //p' $(FOUR_STATE_FAULT)))

# Every mode at every corner, each in a session of its own
check-clock-tree: $(CLOCK_DB)
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	    $(call checks_run,CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	        CLOCK_BUILD=$(CHECKS_BUILD)/clock $(OPENROAD) scripts/clock_tree.tcl, \
	        $(CHECKS_BUILD)/clock/$$mode.$$corner.log) || status=1; \
	done; done; exit $$status

# make check-clock-tree-fault: an SRAM clock pin moved to the unbuffered root, a clock-path slew limit that no
# tree meets, and a database without a tree
CLOCK_FAULT_CASE := tests/cases/clock_sram_unbuffered.tcl
CLOCK_FAULT_SDC := tests/cases/clock_slew_limit.sdc
CLOCK_FAULT_RUN := CLOCK_MODE=func CLOCK_CORNER=ss_100C_1v60 CLOCK_BUILD=$(CHECKS_BUILD)/clock_fault
check-clock-tree-fault: $(CLOCK_DB) $(CLOCK_NO_TREE_DB) $(CLOCK_FAULT_CASE) $(CLOCK_FAULT_SDC)
	@$(call checks_fault,$(CLOCK_FAULT_RUN) CLOCK_DB=$(CLOCK_DB) CLOCK_CASE=$(CLOCK_FAULT_CASE) \
	    $(OPENROAD) scripts/clock_tree.tcl,$(CHECKS_BUILD)/clock_fault/sram_unbuffered.log,clock_sram_unbuffered, \
	    $$(sed -n 's/^# expect: //p' $(CLOCK_FAULT_CASE)))
	@$(call checks_fault,$(CLOCK_FAULT_RUN) CLOCK_DB=$(CLOCK_DB) CLOCK_EXTRA_SDC=$(CLOCK_FAULT_SDC) \
	    $(OPENROAD) scripts/clock_tree.tcl,$(CHECKS_BUILD)/clock_fault/slew_limit.log,clock_slew_limit, \
	    $$(sed -n 's/^# expect: //p' $(CLOCK_FAULT_SDC)))
	@$(call checks_fault,$(CLOCK_FAULT_RUN) CLOCK_DB=$(CLOCK_NO_TREE_DB) \
	    $(OPENROAD) scripts/clock_tree.tcl,$(CHECKS_BUILD)/clock_fault/no_tree.log,no_tree,clock_tree)

# The GDS against the kit's rules where sign-off reads cells and SRAMs as their LEF views: partial antenna
# ratios with the metal and gates inside them, and the back-end rules at the SRAMs
PYTHON_EXE ?= python3
GDS_CHECK ?= $(ARE_BUILD_DIR)/final.gds
GDS_DEF ?= $(ARE_BUILD_DIR)/final.def
GDS_TOP ?= are
GDS_TLEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_LEFS ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(wildcard build/views/*.lef)
GDS_THREADS ?= $(THREADS)
.PHONY: check-gds-antenna check-gds-antenna-fault check-gds-macros check-gds-macros-fault
check-gds-antenna: $(GDS_CHECK) $(GDS_DEF)
	@mkdir -p $(CHECKS_BUILD)/gds_antenna
	@$(call checks_run,$(PYTHON_EXE) scripts/check_gds_antenna.py --gds $(GDS_CHECK) --top $(GDS_TOP) --tlef $(GDS_TLEF) \
	    --def $(GDS_DEF) --lef $(GDS_LEFS) --threads $(GDS_THREADS),$(CHECKS_BUILD)/gds_antenna/check.log)

# make check-gds-antenna-fault: a bare gate on a long met1 wire, and one whose diode joins it only through met2
GDS_ANTENNA_CASE := tests/cases/gds_antenna_case.py
check-gds-antenna-fault: $(GDS_ANTENNA_CASE)
	@mkdir -p $(CHECKS_BUILD)/gds_antenna_fault
	@$(PYTHON_EXE) $(GDS_ANTENNA_CASE) $(abspath $(CHECKS_BUILD))/gds_antenna_fault/case.gds > /dev/null
	@$(call checks_fault,$(PYTHON_EXE) scripts/check_gds_antenna.py --gds $(CHECKS_BUILD)/gds_antenna_fault/case.gds \
	    --top case --tlef $(GDS_TLEF),$(CHECKS_BUILD)/gds_antenna_fault/check.log,gds_antenna_case, \
	    $$(sed -n 's/^# expect: //p' $(GDS_ANTENNA_CASE)))

check-gds-macros: $(GDS_CHECK)
	@mkdir -p $(CHECKS_BUILD)/gds_macros
	@$(call checks_run,$(PYTHON_EXE) scripts/check_gds_macros.py --gds $(GDS_CHECK) --top $(GDS_TOP) \
	    --work $(abspath $(CHECKS_BUILD))/gds_macros --threads $(GDS_THREADS) --check-kit,$(CHECKS_BUILD)/gds_macros/check.log)

# make check-gds-macros-fault: a via3 of the block's 0.05 um from a via3 inside the 1 KB SRAM
GDS_MACRO_CASE := tests/cases/gds_macro_via3.py
check-gds-macros-fault: $(GDS_MACRO_CASE)
	@mkdir -p $(CHECKS_BUILD)/gds_macros_fault
	@$(PYTHON_EXE) $(GDS_MACRO_CASE) $(abspath $(CHECKS_BUILD))/gds_macros_fault/case.gds > /dev/null
	@$(call checks_fault,$(PYTHON_EXE) scripts/check_gds_macros.py --gds $(CHECKS_BUILD)/gds_macros_fault/case.gds \
	    --top case --work $(abspath $(CHECKS_BUILD))/gds_macros_fault/work --threads $(GDS_THREADS), \
	    $(CHECKS_BUILD)/gds_macros_fault/check.log,gds_macro_via3,$$(sed -n 's/^# expect: //p' $(GDS_MACRO_CASE)))

checks: check-scan check-four-state check-clock-tree check-gds-antenna check-gds-macros
checks-fault: check-scan-fault check-four-state-fault check-clock-tree-fault check-gds-antenna-fault check-gds-macros-fault

# Track budget of the macro faces and channels, on the grid's database unless BUDGET_DB names another
# (a placement, or the global route with its guides)
BUDGET_DB ?= $(ARE_BUILD_DIR)/pdn.odb
.PHONY: track-budget
track-budget: $(BUDGET_DB)
	@mkdir -p $(CHECKS_BUILD)/track_budget
	@BUDGET_DB=$(BUDGET_DB) $(OPENROAD) scripts/track_budget.tcl > $(CHECKS_BUILD)/track_budget/$(basename $(notdir $(BUDGET_DB))).log 2>&1; \
	    status=$$?; grep -v "^\[INFO" $(CHECKS_BUILD)/track_budget/$(basename $(notdir $(BUDGET_DB))).log; exit $$status
