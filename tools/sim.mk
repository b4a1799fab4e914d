SHELL := /bin/bash
SIM ?= poppy
VERILATOR ?= verilator
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SIM_OUT ?= $(if $(CONFIG),build/$(CONFIG)/bench,build/bench)
BENCH_FILES := $(CONFIG_SRC)tb/geneva_tb.f
BENCH_TOP := geneva_tb
BENCH_BIN := $(SIM_OUT)/verilator/V$(BENCH_TOP)
XCHECK_TOP := geneva_xcheck_tb
XCHECK_SEED ?= 1
SIZES ?= 2 5

# the runs and the core clock period come from design.json, as sign-off takes them
design_field = $(PYTHON) -c 'import json, sys; d = json.load(open("$(firstword $(BENCH_DESIGNS))")); print(eval(sys.argv[1]))'

.PHONY: test bench-runs xcheck elab-sizes bench-build check-sram-pins test-sram-pins
BENCH_EXTRA ?=

bench-build:
	@mkdir -p $(SIM_OUT)/verilator
	@$(VERILATOR) --binary --timing -Wno-fatal -j 3 -f $(BENCH_FILES) --top-module $(BENCH_TOP) \
		-Mdir $(SIM_OUT)/verilator > $(SIM_OUT)/verilator/build.log 2>&1 \
		|| { tail -n 30 $(SIM_OUT)/verilator/build.log; echo "bench build failed, see $(SIM_OUT)/verilator/build.log"; exit 1; }

# The runs of both levels' sign-off benches, and the power-up start from more
# random states than the sign-off's bench has room for.
BENCH_DESIGNS = $(if $(CONFIG),build/$(CONFIG)/design.json build/$(CONFIG)/tile.json,design.json designs/geneva_tile.json)
POWER_UP_STARTS ?= 2 8 9

# both configurations, the derivative from its patched copy
test: bench-runs
ifeq ($(CONFIG),)
	@$(MAKE) --no-print-directory geneva16-sources
	@$(MAKE) --no-print-directory bench-runs CONFIG=geneva16
endif

# one line per run; a run passes on exit 0 with BENCH PASS, no BENCH FAIL and no error. A run that
# gives Verilator's random start plusargs starts the design from the same kind of state here.
bench-runs:
	@mkdir -p $(SIM_OUT)/runs
	@period=$$($(design_field) 'd["clocks"][0]["period_ns"]'); \
	top=$$($(design_field) 'd["top"]'); \
	runs=$$($(PYTHON) -c 'import json, sys; runs = []; \
		[runs.append(run) for name in sys.argv[1:] for run in json.load(open(name))["bench"]["plusargs"] if run not in runs]; \
		print("\n".join(runs))' $(BENCH_DESIGNS)); \
	for start in $(POWER_UP_STARTS); do \
		runs="$$runs"$$'\n'"+test=power_up +seed=12 +verilator+rand+reset+2 +verilator+seed+$$start"; done; \
	failed=0; total=0; started=$$(date +%s.%N); \
	while IFS= read -r args; do \
		[ -n "$$args" ] || continue; \
		name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
		log=$(SIM_OUT)/runs/$$(echo "$$name" | tr '=,' '-_').log; \
		start=; \
		if echo "$$args" | grep -q '+verilator+rand+reset+2'; then \
			start=$$(echo "$$args" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
			start="--two-state=random:$${start:-0} --two-state-module $$top"; \
		fi; \
		begin=$$(date +%s.%N); \
		$(SIM) sim -f $(BENCH_FILES) $(BENCH_EXTRA) --top $(BENCH_TOP) $$start $$args +period_ns=$$period > $$log 2>&1; code=$$?; \
		took=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
		if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $$log; then \
			verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		total=$$((total + 1)); \
		counts=$$(grep -m1 '^checked ' $$log | sed 's/^checked [^:]*: //'); \
		reason=$$( [ $$verdict = FAIL ] && grep -m1 'BENCH FAIL\|%Error\|^ERROR' $$log | cut -c1-160 ); \
		printf '%-4s %-40s %6.2f s  %s\n' $$verdict "$$name" $$took "$${reason:-$$counts}"; \
	done <<< "$$runs"; \
	printf '%s bench: %d of %d runs passed, %.1f s in all\n' $(TOP_NAME) $$((total - failed)) $$total $$(awk "BEGIN { print $$(date +%s.%N) - $$started }"); \
	[ $$failed -eq 0 ]

xcheck:
	@mkdir -p $(SIM_OUT)/xcheck
	@$(SIM) sim -f $(BENCH_FILES) $(CONFIG_SRC)tb/$(XCHECK_TOP).sv --top $(XCHECK_TOP) --seed $(XCHECK_SEED) \
		> $(SIM_OUT)/xcheck/xcheck.log 2>&1; code=$$?; \
	grep -E 'XCHECK|^xcheck' $(SIM_OUT)/xcheck/xcheck.log; \
	[ $$code -eq 0 ] && grep -q '^XCHECK PASS' $(SIM_OUT)/xcheck/xcheck.log

# a copy of the package at each size; the package in rtl/ is never touched
elab-sizes:
	@for size in $(SIZES); do \
		dir=$(SIM_OUT)/size$$size; mkdir -p $$dir; \
		sed -E 's/(SCATTERERS_PER_TILE *= *)[0-9]+/\1'$$size'/' rtl/geneva_pkg.sv > $$dir/geneva_pkg.sv; \
		grep -q "SCATTERERS_PER_TILE = $$size;" $$dir/geneva_pkg.sv || { echo "size $$size: package not rewritten"; exit 1; }; \
		sed "s#^rtl/geneva_pkg.sv\$$#$$dir/geneva_pkg.sv#" $(BENCH_FILES) > $$dir/files.f; \
		$(SIM) elab -f $$dir/files.f --top $(BENCH_TOP) > $$dir/elab.log 2>&1 \
			|| { tail -n 20 $$dir/elab.log; echo "size $$size: elaboration failed"; exit 1; }; \
		$(VERILATOR) --lint-only --timing -Wno-fatal -Wno-lint -Wno-style -f $$dir/files.f --top-module $(BENCH_TOP) \
			> $$dir/lint.log 2>&1 || { tail -n 20 $$dir/lint.log; echo "size $$size: lint failed"; exit 1; }; \
		echo "size $$size: RTL and bench elaborate"; \
	done

# Every bench run again with a checker bound into each table SRAM: its write
# data and mask pins stay 0 unless it is written, and its data outside the
# written half stay 0 when it is (design review, P-3; specification, Commands to the core). Each run must also
# print the checker's line for all eight SRAMs.
SRAM_PINS_CHECKER := tests/geneva_sram_pins.sv
SRAM_PINS_OUT ?= $(SIM_OUT)/sram_pins

check-sram-pins:
	@rm -rf $(SRAM_PINS_OUT) && mkdir -p $(SRAM_PINS_OUT)
	@$(MAKE) --no-print-directory bench-runs SIM_OUT=$(SRAM_PINS_OUT) BENCH_EXTRA=$(SRAM_PINS_CHECKER)
	@logs=$$(ls $(SRAM_PINS_OUT)/runs/*.log); \
	for log in $$logs; do \
		lines=$$(grep -c '^sram pins: .*, 0 misses$$' $$log); \
		[ "$$lines" -eq 8 ] || { echo "check-sram-pins: FAIL, $$log has $$lines clean lines of 8 SRAMs"; exit 1; }; \
	done; \
	writes=$$(cat $$logs | sed -n 's/^sram pins: .* cycles, \([0-9]*\) writes, .*/\1/p' | awk '{ n += $$1 } END { print n + 0 }'); \
	[ "$$writes" -gt 0 ] || { echo "check-sram-pins: FAIL, no SRAM was written in any run"; exit 1; }; \
	echo "check-sram-pins: PASS, $$(echo "$$logs" | wc -w) runs, 8 SRAMs each, $$writes functional writes"

# the check on three table pairs that break it, each made by a sed script under
# tests/cases/sram_pins: one drives the data pins of every SRAM, one the half
# that is not written, and one masks both halves
sram_pins_case = dir=$(SRAM_PINS_OUT)/cases/$(1); mkdir -p $$dir; \
	sed -f tests/cases/sram_pins/$(1).sed rtl/geneva_table_pair.sv > $$dir/geneva_table_pair.sv; \
	! cmp -s rtl/geneva_table_pair.sv $$dir/geneva_table_pair.sv || { echo "case $(1): FAIL, the table pair was not changed"; exit 1; }; \
	sed "s\#^rtl/geneva_table_pair.sv\$$\#$$dir/geneva_table_pair.sv\#" $(BENCH_FILES) > $$dir/files.f; \
	if $(SIM) sim -f $$dir/files.f $(SRAM_PINS_CHECKER) --top $(BENCH_TOP) +test=workload +seed=1 \
		+period_ns=$$($(design_field) 'd["clocks"][0]["period_ns"]') > $$dir/sim.log 2>&1 \
		&& ! grep -q '^ERROR' $$dir/sim.log; then echo "case $(1): FAIL, the check passed"; exit 1; fi; \
	grep -q 'SRAM PINS FAIL' $$dir/sim.log || { tail -n 20 $$dir/sim.log; echo "case $(1): FAIL, no SRAM PINS FAIL"; exit 1; }; \
	echo "case $(1): caught: $$(grep -m 1 'SRAM PINS FAIL' $$dir/sim.log | cut -c1-200)";

test-sram-pins:
	@rm -rf $(SRAM_PINS_OUT)/cases
	@$(call sram_pins_case,idle-data)
	@$(call sram_pins_case,other-half)
	@$(call sram_pins_case,whole-mask)
	@echo "test-sram-pins: every bad input was caught"
