# Top-level testbench of are under Verilator: make -f tb/bench.mk bench-all, or bench-NAME for one run

BENCH_DIR ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 12.5

BENCH_RUNS := workload scene_positive scene_negative stalls registers core_reset apb_reset both_resets \
              framing stop_rules map_read

bench_args_stalls := +test=stalls +seed=7
bench_args_both_resets := +test=both_resets +seed=3
bench_args = $(or $(bench_args_$(1)),+test=$(1))

# The design's files come from design.json, so that the bench builds what sign-off builds
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
            tb/are_tb_apb.sv tb/are_tb_stream.sv tb/are_tb.sv

# The kit's cell models, read in place, serve the clock-gate cell
BENCH_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -j $(BENCH_THREADS) \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
               -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
               --top-module are_tb --Mdir $(BENCH_DIR)/obj -o are_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

BENCH_PROGRAM := $(BENCH_DIR)/obj/are_tb

.PHONY: bench bench-all $(addprefix bench-,$(BENCH_RUNS))

bench: $(BENCH_PROGRAM)

$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_TB) design.json
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_RTL) $(BENCH_TB) $(BENCH_CELLS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(BENCH_DIR)/build.log; echo "bench build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# A run passes when its last line is BENCH PASS and nothing printed %Error
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_PROGRAM)
	@start=$$(date +%s.%N); \
	$(BENCH_PROGRAM) +verilator+seed+1 $(call bench_args,$*) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	code=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' $(BENCH_DIR)/$*.log | grep -v '^ *$$' | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e '%Error' -e 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	    printf '%-16s PASS  %6.1f s\n' $* $$seconds; \
	else \
	    printf '%-16s FAIL  %6.1f s  %s\n' $* $$seconds "$$(grep -m 1 -e ERROR -e '%Error' $(BENCH_DIR)/$*.log)"; \
	    exit 1; \
	fi; \
	grep '^FIGURE ' $(BENCH_DIR)/$*.log || true

bench-all: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    $(MAKE) -s -f tb/bench.mk bench-$$run || failed=1; \
	done; \
	exit $$failed
