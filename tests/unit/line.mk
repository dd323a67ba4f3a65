# Line-path unit benches (make -f tests/unit/line.mk unit-line from the repository root)

LINE_BUILD ?= build/rtl-line/unit
LINE_THREADS ?= 4
LINE_SEEDS ?= 1 2 3
PYTHON ?= python3

LINE_VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -j $(LINE_THREADS) \
                  -Wno-fatal -Wno-lint -Wno-style

LINE_VECTORS := $(LINE_BUILD)/vectors/dechirp_looks.hex
MODEL_SOURCES := model/are_model.py tests/unit/line_vectors.py

SRAM_256 := rtl/are_sram_256x32.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
SRAM_512 := rtl/are_sram_512x32.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

DECHIRP_SOURCES := tests/unit/are_dechirp_tb.sv rtl/are_dechirp.v rtl/are_trig_rom.v
INBUF_SOURCES := tests/unit/are_inbuf_tb.sv rtl/are_inbuf.v $(SRAM_512)
LOAD_SOURCES := tests/unit/are_load_tb.sv rtl/are_inbuf.v rtl/are_dechirp.v rtl/are_trig_rom.v $(SRAM_512)
CORR_SOURCES := tests/unit/are_corr_tb.sv rtl/are_corr.v $(SRAM_256)
SEQ_SOURCES := tests/unit/are_seq_tb.sv rtl/are_seq.v

# A run passes when it exits cleanly, prints BENCH PASS and reports no error
define line_run
	@mkdir -p $(LINE_BUILD)/logs
	@$(1) > $(LINE_BUILD)/logs/$(2).log 2>&1; status=$$?; \
	if test $$status -eq 0 && grep -q "^BENCH PASS" $(LINE_BUILD)/logs/$(2).log && \
	   ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $(LINE_BUILD)/logs/$(2).log; then \
		echo "PASS $(2) $$(grep -h '^FIGURE' $(LINE_BUILD)/logs/$(2).log | tr '\n' ' ')"; \
	else \
		echo "FAIL $(2) (see $(LINE_BUILD)/logs/$(2).log)"; exit 1; \
	fi
endef

.PHONY: unit-line unit-dechirp unit-inbuf unit-load unit-corr unit-seq

unit-line: unit-dechirp unit-inbuf unit-load unit-corr unit-seq

$(LINE_VECTORS): $(MODEL_SOURCES)
	$(PYTHON) tests/unit/line_vectors.py $(LINE_BUILD)/vectors

$(LINE_BUILD)/dechirp%/Vare_dechirp_tb: $(DECHIRP_SOURCES)
	@mkdir -p $(@D)
	$(LINE_VERILATOR) -GBUTTERFLIES=$* --Mdir $(@D) --top-module are_dechirp_tb $(DECHIRP_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

$(LINE_BUILD)/inbuf%/Vare_inbuf_tb: $(INBUF_SOURCES)
	@mkdir -p $(@D)
	$(LINE_VERILATOR) -GBUTTERFLIES=$* --Mdir $(@D) --top-module are_inbuf_tb $(INBUF_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

$(LINE_BUILD)/load%/Vare_load_tb: $(LOAD_SOURCES)
	@mkdir -p $(@D)
	$(LINE_VERILATOR) -GBUTTERFLIES=$* --Mdir $(@D) --top-module are_load_tb $(LOAD_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

$(LINE_BUILD)/corr/Vare_corr_tb: $(CORR_SOURCES)
	@mkdir -p $(@D)
	$(LINE_VERILATOR) --Mdir $(@D) --top-module are_corr_tb $(CORR_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

$(LINE_BUILD)/seq/Vare_seq_tb: $(SEQ_SOURCES)
	@mkdir -p $(@D)
	$(LINE_VERILATOR) --Mdir $(@D) --top-module are_seq_tb $(SEQ_SOURCES) > $(@D)/build.log 2>&1 \
		|| (tail -20 $(@D)/build.log; exit 1)

unit-dechirp: $(LINE_BUILD)/dechirp2/Vare_dechirp_tb $(LINE_BUILD)/dechirp1/Vare_dechirp_tb $(LINE_VECTORS)
	$(call line_run,$(LINE_BUILD)/dechirp2/Vare_dechirp_tb +vectors=$(LINE_BUILD)/vectors,dechirp_butterflies2)
	$(call line_run,$(LINE_BUILD)/dechirp1/Vare_dechirp_tb +vectors=$(LINE_BUILD)/vectors,dechirp_butterflies1)

unit-inbuf: $(LINE_BUILD)/inbuf2/Vare_inbuf_tb $(LINE_BUILD)/inbuf1/Vare_inbuf_tb
	@for seed in $(LINE_SEEDS); do \
		$(MAKE) -s -f tests/unit/line.mk LINE_RUN_SEED=$$seed unit-inbuf-seed || exit 1; \
	done

.PHONY: unit-inbuf-seed
unit-inbuf-seed:
	$(call line_run,$(LINE_BUILD)/inbuf2/Vare_inbuf_tb +verilator+seed+$(LINE_RUN_SEED),inbuf2_seed$(LINE_RUN_SEED))
	$(call line_run,$(LINE_BUILD)/inbuf1/Vare_inbuf_tb +verilator+seed+$(LINE_RUN_SEED),inbuf1_seed$(LINE_RUN_SEED))

unit-load: $(LINE_BUILD)/load2/Vare_load_tb $(LINE_BUILD)/load1/Vare_load_tb $(LINE_VECTORS)
	$(call line_run,$(LINE_BUILD)/load2/Vare_load_tb +vectors=$(LINE_BUILD)/vectors,load_butterflies2)
	$(call line_run,$(LINE_BUILD)/load1/Vare_load_tb +vectors=$(LINE_BUILD)/vectors,load_butterflies1)

unit-corr: $(LINE_BUILD)/corr/Vare_corr_tb $(LINE_VECTORS)
	$(call line_run,$(LINE_BUILD)/corr/Vare_corr_tb +vectors=$(LINE_BUILD)/vectors,corr)

unit-seq: $(LINE_BUILD)/seq/Vare_seq_tb
	$(call line_run,$(LINE_BUILD)/seq/Vare_seq_tb,seq)
