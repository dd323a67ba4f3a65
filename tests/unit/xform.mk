# Transform engine unit testbench under Verilator, with both butterfly counts

XFORM_BUILD ?= build/rtl-xform
XFORM_THREADS ?= 4
XFORM_CASES ?= full_scale point_positive zero_block flat_correlation full_block
XFORM_SEEDS ?= 1 2 3

XFORM_SOURCES = \
	rtl/are_xform.v \
	rtl/are_bfly.v \
	rtl/are_trig_rom.v \
	rtl/are_sram_256x32.v \
	tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	tests/unit/are_xform_tb.sv

XFORM_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -j $(XFORM_THREADS) \
	--top-module are_xform_tb

$(XFORM_BUILD)/butterflies%/Vare_xform_tb: $(XFORM_SOURCES)
	@mkdir -p $(@D)
	$(XFORM_VERILATOR) -GBUTTERFLIES=$* -Mdir $(@D) $(XFORM_SOURCES) > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

# Every run must print BENCH PASS and no failure; each run's log stays beside its binary
.PHONY: xform-unit
xform-unit: $(XFORM_BUILD)/butterflies2/Vare_xform_tb $(XFORM_BUILD)/butterflies1/Vare_xform_tb
	@failed=0; \
	for butterflies in 2 1; do \
		folder=$(XFORM_BUILD)/butterflies$$butterflies; \
		runs=""; \
		for name in $(XFORM_CASES); do runs="$$runs case_$$name:+test=case,+case=tests/cases/$$name"; done; \
		for seed in $(XFORM_SEEDS); do runs="$$runs random_$$seed:+test=random,+seed=$$seed"; done; \
		runs="$$runs inverse:+test=inverse,+seed=7 abort:+test=abort,+seed=7"; \
		for run in $$runs; do \
			log=$$folder/$${run%%:*}.log; \
			$$folder/Vare_xform_tb $$(echo $${run#*:} | tr ',' ' ') > $$log 2>&1; \
			if [ $$? -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -qE 'BENCH FAIL|Assertion failed|%Error' $$log; then \
				echo "FAIL butterflies=$$butterflies $${run%%:*} (see $$log)"; failed=1; \
			else \
				echo "PASS butterflies=$$butterflies $${run%%:*} $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
			fi; \
		done; \
	done; \
	exit $$failed
