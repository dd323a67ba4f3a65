# Unit benches of are_peak, are_regs and are_apb (make -f tests/unit/ctrl.mk from the repository root)

CTRL_BUILD ?= build/rtl-ctrl
CTRL_THREADS ?= 4

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CTRL_KIT := -DFUNCTIONAL -DUNIT_DELAY=\#0 $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
CTRL_VERILATOR := verilator --binary --timing --assert -j $(CTRL_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-TIMESCALEMOD

PEAK_SOURCES := tests/unit/are_peak_tb.sv rtl/are_peak.v rtl/are_clock_gate.v
APB_REGS_SOURCES := tests/unit/are_apb_regs_tb.sv rtl/are_apb.v rtl/are_regs.v rtl/are_sync.v rtl/are_reset_sync.v \
                    rtl/are_sram_256x32.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v

# A run passes when it exits cleanly, prints BENCH PASS and reports no error
define ctrl_run
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1; status=$$?; cat $(2); \
	test $$status -eq 0 && grep -qx "BENCH PASS" $(2) && ! grep -q "BENCH FAIL\|ERROR\|%Error\|Assertion failed" $(2)
endef

.PHONY: unit-ctrl unit-peak unit-apb-regs

unit-ctrl: unit-peak unit-apb-regs

$(CTRL_BUILD)/peak/Vare_peak_tb: $(PEAK_SOURCES)
	@mkdir -p $(CTRL_BUILD)/peak
	$(CTRL_VERILATOR) --Mdir $(CTRL_BUILD)/peak --top-module are_peak_tb -o Vare_peak_tb $(PEAK_SOURCES) $(CTRL_KIT)

$(CTRL_BUILD)/apb_regs/Vare_apb_regs_tb: $(APB_REGS_SOURCES)
	@mkdir -p $(CTRL_BUILD)/apb_regs
	$(CTRL_VERILATOR) --Mdir $(CTRL_BUILD)/apb_regs --top-module are_apb_regs_tb -o Vare_apb_regs_tb \
		$(APB_REGS_SOURCES)

unit-peak: $(CTRL_BUILD)/peak/Vare_peak_tb
	$(call ctrl_run,$< +seed=1 +verilator+seed+1,$(CTRL_BUILD)/logs/peak_seed1.log)
	$(call ctrl_run,$< +seed=7 +verilator+seed+7,$(CTRL_BUILD)/logs/peak_seed7.log)

unit-apb-regs: $(CTRL_BUILD)/apb_regs/Vare_apb_regs_tb
	$(call ctrl_run,$< +seed=1 +verilator+seed+1,$(CTRL_BUILD)/logs/apb_regs_seed1.log)
	$(call ctrl_run,$< +seed=5 +verilator+seed+5,$(CTRL_BUILD)/logs/apb_regs_seed5.log)
	$(call ctrl_run,$< +seed=3 +verilator+seed+3 +clk_ns=45,$(CTRL_BUILD)/logs/apb_regs_slow_core.log)
