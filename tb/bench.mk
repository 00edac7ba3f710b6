# Bench cases and bench runs at the other sizes

BENCH_BUILD := $(BUILD)/bench
BENCH_CASES := tests/cases
BENCH_SCALE_CASES := all_flagged config readback
BENCH_PERIOD_NS := 8.658

SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MACROS = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
BENCH_MODELS = $(foreach macro,$(BENCH_MACROS),$(SRAM_VERILOG)/$(macro).v) \
	$(wildcard $(SRAM_VERILOG)/*_core_behavioral*.v) $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v

VERILATOR_BENCH_FLAGS := --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps -DFUNCTIONAL --top-module sk_flagger_tb

.PHONY: cases scales

cases:
	$(PYTHON) model/make_cases.py --out $(BENCH_CASES)

# The bench leaves the parameter alone, so each size builds from a copy of it in the
# build folder with NUM_SCALES set on the dut instance.
scales:
	test -n "$(PDK_ROOT)" && test -f $(CELL_VERILOG)/sg13g2_stdcell.v
	$(PYTHON) model/make_cases.py --out $(BENCH_CASES) --scales 3 4 --only $(BENCH_SCALE_CASES)
	set -e; for n in 3 4; do \
	  dir=$(BENCH_BUILD)/scales_$$n; \
	  mkdir -p $$dir; \
	  sed 's/^\(\s*\)sk_flagger dut (/\1sk_flagger #(.NUM_SCALES('$$n')) dut (/' tb/sk_flagger_tb.sv > $$dir/sk_flagger_tb.sv; \
	  grep -q "NUM_SCALES($$n)) dut" $$dir/sk_flagger_tb.sv; \
	  verilator $(VERILATOR_BENCH_FLAGS) -Mdir $$dir/obj $(BENCH_RTL) $(BENCH_MODELS) $$dir/sk_flagger_tb.sv \
	    > $$dir/build.log 2>&1 || { tail -20 $$dir/build.log; exit 1; }; \
	done
	failed=0; for n in 3 4; do \
	  dir=$(BENCH_BUILD)/scales_$$n; \
	  for test in $(BENCH_SCALE_CASES); do \
	    $$dir/obj/Vsk_flagger_tb +test=$$test +scales=$$n +period_ns=$(BENCH_PERIOD_NS) +verilator+quiet \
	      > $$dir/$$test.log 2>&1 || true; \
	    grep "^SUMMARY\|^MISMATCH\|^BENCH" $$dir/$$test.log || true; \
	    test "$$(grep -v '^- ' $$dir/$$test.log | tail -1)" = "BENCH PASS" || failed=1; \
	  done; \
	done; \
	exit $$failed
