SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := tile

# configuration: the released 20-target block, the 16-target derivative or
# its 165 MHz grade, both of which build from a patched copy of the sources
CONFIG ?=
CONFIG_NAME = $(or $(CONFIG),geneva)
CONFIG_SRC = $(if $(CONFIG),build/$(CONFIG)/src/)

# The grade keeps the derivative's top module, so that it drops into the
# derivative's place, while its tile and its folders carry the grade's name.
CONFIG_TOP_MODULE = $(if $(filter geneva16_165,$(CONFIG)),geneva16_top,$(CONFIG_NAME)_top)

# The constraints read the functional period from the environment. It is set
# on every make, so that a sub-make of another configuration never inherits it.
CORE_PERIOD_geneva16_165 = 6.06
export CORE_PERIOD := $(CORE_PERIOD_$(CONFIG_NAME))

include tools/tools.mk
-include tools/sim.mk
-include flow/tile/tile.mk
-include flow/top/top.mk
-include eco/eco.mk
-include geneva16/geneva16.mk
-include geneva16_165/geneva16_165.mk
-include eco/clip_flag.mk
-include geneva8/geneva8.mk
include tools/checks.mk

PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
OPENROAD ?= openroad -exit -no_splash -no_init -threads $(THREADS)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT THREADS

# A stamp holds the sums of its inputs and keeps its date while they stay the
# same, so that a stage is redone only when what it reads has changed. Each
# make writes its own new sums, since CI's lanes may look at one stamp at once.
stamp = mkdir -p $(@D) && sha256sum $(filter-out FORCE,$^) > $@.new.$$$$ && \
	{ cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@; }

# the same with a line of options, which counts as an input too
stamp_with = mkdir -p $(@D) && { sha256sum $(filter-out FORCE,$^) && echo '$(1)'; } > $@.new.$$$$ && \
	{ cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@; }

.PHONY: tile top test xcheck signoff-tile early-tile clean FORCE

signoff-tile: tile
	signoff run signoff/$(TILE_NAME).toml -j $(THREADS) --out build/signoff-run/$(TILE_NAME)

early-tile: $(TILE)/5_place.def
	signoff run signoff/$(TILE_NAME).toml -j $(THREADS) --early $(TILE)/5_place.def --out build/signoff-run/$(TILE_NAME)-early

clean:
	rm -rf $(CLEAN_DIRS) build/signoff-run

FORCE:

# hand-off views of both levels, from the final routed database of each,
# into a folder of the configuration's own
HANDOFF_geneva = build/handoff
HANDOFF_geneva16 = build/handoff16
HANDOFF_geneva16_165 = build/handoff165
HANDOFF = $(or $(HANDOFF_$(CONFIG_NAME)),build/handoff-$(CONFIG_NAME))
HANDOFF_TITLE_geneva = Geneva-RTS hand-off
HANDOFF_TITLE_geneva16 = Geneva-RTS 16-target hand-off
HANDOFF_TITLE_geneva16_165 = Geneva-RTS 16-target hand-off, 165 MHz grade
HANDOFF_LEVELS = $(TILE_NAME) $(TOP_NAME)
HANDOFF_CORNERS = slow typical fast
HANDOFF_SPREAD_slow = 1.12
HANDOFF_SPREAD_typical = 1.0
HANDOFF_SPREAD_fast = 0.88
# the 20-target top is handed off with the DAC range, the derivative's and the grade's as built
HANDOFF_SOURCE_$(TILE_NAME) = $(TILE)
HANDOFF_SOURCE_geneva_top = $(ECO)
HANDOFF_SOURCE_geneva16_top = $(TOP)
HANDOFF_SOURCE_geneva16_165_top = $(TOP)
.PHONY: handoff handoff-geneva16 handoff-geneva16_165 handoff-geneva16_top_eco handoff-geneva16_165_top_eco

# tile or top, from the level's name, and the module that the level builds
handoff_kind = $(lastword $(subst _, ,$(1)))
handoff_module = $(if $(filter top,$(call handoff_kind,$(1))),$(TOP_MODULE),$(1))

# The manifest must name a commit that holds every input, so a work tree that
# differs from HEAD (untracked files too) is refused before anything is built;
# HANDOFF_DIRTY=1 builds from it on purpose, "with uncommitted changes".
HANDOFF_DIRTY ?=
handoff_changes = $(shell git status --porcelain --untracked-files=all 2>&1 || echo "git status failed")
ifneq ($(filter handoff handoff-geneva16 handoff-geneva16_165 handoff-geneva16_top_eco handoff-geneva16_165_top_eco,$(MAKECMDGOALS)),)
ifneq ($(HANDOFF_DIRTY),1)
ifneq ($(handoff_changes),)
$(error handoff: the work tree differs from HEAD (see git status); commit everything first, or set HANDOFF_DIRTY=1 to build the views from it on purpose)
endif
endif
endif

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v .pins .straps .figures .func.sdc .shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_SOURCE_$(1))/final.gds
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF_SOURCE_$(1))/final.v
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1)).lef
	@mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_%.lib
	@mkdir -p $$(@D) && cp $$< $$@

# The session that writes a corner's timing view also writes the extraction
# it timed, with that corner's capacitance spread. The copy is refused if the
# spread is missing, since the scaling would otherwise fail without a word.
$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_%.lib
	@mkdir -p $$(@D)
	@head -20 $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_$$*.spef | grep -q -x -F "*C_UNIT $$(HANDOFF_SPREAD_$$*) PF" \
		|| { echo "handoff: $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_$$*.spef lacks *C_UNIT $$(HANDOFF_SPREAD_$$*) PF"; exit 1; }
	cp $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_$$*.spef $$@

# Written back from the final database, and read again to see the same worst
# slacks as the source. The derivative is timed with the 20-target block's
# constraint files as they are, as its flow and checks read them.
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_SOURCE_$(1))/final.odb $(HANDOFF_SOURCE_$(1))/views/$(call handoff_module,$(1))_slow.lib \
		constraints/geneva_$(call handoff_kind,$(1)).%.sdc flow/common/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_SOURCE_$(1))/logs
	FLOW_LEVEL=$(call handoff_kind,$(1)) FLOW_CONFIG=$(CONFIG) FLOW_TOP_MODULE=$(TOP_MODULE) FLOW_RESULTS=$(HANDOFF_SOURCE_$(1)) TILE_RESULTS=$(TILE) \
		SDC_SOURCE=constraints/geneva_$(call handoff_kind,$(1)).$$*.sdc SDC_WRITE=$$@.new \
		$(PNR_RUN) flow/common/handoff_sdc.tcl > $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*.log; exit 1; }
	FLOW_LEVEL=$(call handoff_kind,$(1)) FLOW_CONFIG=$(CONFIG) FLOW_TOP_MODULE=$(TOP_MODULE) FLOW_RESULTS=$(HANDOFF_SOURCE_$(1)) TILE_RESULTS=$(TILE) \
		SDC_SOURCE=$$@.new \
		$(PNR_RUN) flow/common/handoff_sdc.tcl > $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*_read.log 2>&1 \
		|| { tail -20 $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*_read.log; exit 1; }
	@grep -h "^handoff slacks:" $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*.log $(HANDOFF_SOURCE_$(1))/logs/handoff_$$*_read.log | uniq -c \
		| awk '$$$$1 == 2 { found = 1; print "$(1) $$*:", $$$$0 } END { exit !found }' \
		|| { echo "handoff: $$@ times differently from its source"; exit 1; }
	@mv $$@.new $$@

$(HANDOFF)/$(1)/$(1).pins: $(HANDOFF_SOURCE_$(1))/final.def flow/common/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) flow/common/pin_order.py $$< $$@

$(HANDOFF)/$(1)/$(1).straps $(HANDOFF)/$(1)/$(1).figures &: $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pins \
		$(HANDOFF)/$(1)/$(1).gds $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
		flow/common/handoff_facts.py flow/common/timing_view.py
	$(PYTHON_EXE) flow/common/handoff_facts.py $(call handoff_module,$(1)) $(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).pins \
		--views $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
		--gds $(HANDOFF)/$(1)/$(1).gds --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		--straps $(HANDOFF)/$(1)/$(1).straps > $(HANDOFF)/$(1)/$(1).figures
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# Files left over from an earlier hand-off are removed, so that the folder
# holds what the manifest names. The tree is looked at again when the manifest
# is written, since the build could have changed it.
handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort \
		| comm -23 - <(printf '%s\n' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) | sort) | xargs -r rm -v
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain --untracked-files=all) \
		&& if [ -z "$$changes" ]; then state="work tree clean at commit $$commit"; \
		elif [ "$(HANDOFF_DIRTY)" = 1 ]; then state="commit $$commit with uncommitted changes"; \
		else rm -f $(HANDOFF)/MANIFEST; echo "handoff: the work tree differs from HEAD; no manifest written"; exit 1; fi \
		&& { echo "# $(HANDOFF_TITLE_$(CONFIG_NAME)), $$state"; \
		cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); } > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/$(TOP_NAME)/$(TOP_NAME).figures
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed with their checksums in $(HANDOFF)/MANIFEST"

# the 16-target derivative's views, into build/handoff16
handoff-geneva16: geneva16-sources
	$(MAKE) --no-print-directory CONFIG=geneva16 handoff

# the 165 MHz grade's views, into build/handoff165
handoff-geneva16_165: geneva16_165-sources
	$(MAKE) --no-print-directory CONFIG=geneva16_165 handoff

# release 1.5: each 16-target top with the DAC clip flag, handed off beside
# its release's tile, into build/handoff16-eco and build/handoff165-eco
handoff-geneva16_top_eco: geneva16-sources geneva16_top_eco
	$(MAKE) --no-print-directory CONFIG=geneva16 handoff HANDOFF=$(or $(HANDOFF_ECO),build/handoff16-eco) \
		HANDOFF_SOURCE_geneva16_top=build/geneva16_top_eco \
		HANDOFF_TITLE_geneva16="Geneva-RTS 16-target hand-off with the DAC clip flag"

handoff-geneva16_165_top_eco: geneva16_165-sources geneva16_165_top_eco
	$(MAKE) --no-print-directory CONFIG=geneva16_165 handoff HANDOFF=$(or $(HANDOFF_ECO),build/handoff165-eco) \
		HANDOFF_SOURCE_geneva16_165_top=build/geneva16_165_top_eco \
		HANDOFF_TITLE_geneva16_165="Geneva-RTS 16-target hand-off, 165 MHz grade, with the DAC clip flag"

# sign-off of every level from RTL, then the project's own checks
.PHONY: signoff

# the project's checks of the top with the DAC range
ECO_CHECKS = CHECK_TOP=$(ECO)

# Every level and both configurations' checks run even where one fails, so
# that one run gives every miss; the target fails at the end if any did.
SIGNOFF_LEVELS = geneva_tile geneva_top geneva_top_eco geneva16_tile geneva16_top geneva16_165_tile geneva16_165_top \
	geneva16_top_eco geneva16_165_top_eco geneva8_tile geneva8_top

# the project's checks of the tops with the clip flag, whose pins must be
# those of their configurations' tops
CLIP_CHECKS_geneva16_top_eco = CONFIG=geneva16 CHECK_DROP_IN_REFERENCE=build/geneva16_top/views/geneva16_top.lef
CLIP_CHECKS_geneva16_165_top_eco = CONFIG=geneva16_165 CHECK_DROP_IN_REFERENCE=build/geneva16_165_top/views/geneva16_top.lef
clip_checks = $(CLIP_CHECKS_$(1)) CHECK_TOP=build/$(1) CHECKS=build/checks-$(1)
.PHONY: checks-clip

checks-clip: geneva16_top_eco geneva16_165_top_eco
	@failed=; \
	$(MAKE) --no-print-directory checks check-drop-in $(call clip_checks,geneva16_top_eco) \
		|| failed="$$failed geneva16_top_eco-checks"; \
	$(MAKE) --no-print-directory checks check-drop-in $(call clip_checks,geneva16_165_top_eco) \
		|| failed="$$failed geneva16_165_top_eco-checks"; \
	$(MAKE) --no-print-directory xcheck CONFIG=geneva16 CONFIG_SRC=build/geneva16_eco/src/ SIM_OUT=build/geneva16_eco/bench \
		|| failed="$$failed clip-xcheck"; \
	if [ -n "$$failed" ]; then echo "checks-clip: failed:$$failed"; exit 1; fi

signoff: tile top eco geneva16 geneva16_165 geneva16_top_eco geneva16_165_top_eco geneva8
	@failed=; \
	for level in $(SIGNOFF_LEVELS); do \
		signoff run signoff/$$level.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff-run/$$level || failed="$$failed $$level"; \
	done; \
	$(MAKE) --no-print-directory checks xcheck $(ECO_CHECKS) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check-sram-timing CHECKS=build/checks-base || failed="$$failed base-checks"; \
	$(MAKE) --no-print-directory checks xcheck CONFIG=geneva16 || failed="$$failed geneva16-checks"; \
	$(MAKE) --no-print-directory checks xcheck CONFIG=geneva16_165 || failed="$$failed geneva16_165-checks"; \
	$(MAKE) --no-print-directory checks-clip || failed="$$failed clip-checks"; \
	$(MAKE) --no-print-directory checks xcheck CONFIG=geneva8 CHECKS=build/checks8 || failed="$$failed geneva8-checks"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi

# the quarter-wave tables against their formula
QUARTER_WAVE ?= rtl/geneva_quarter_wave.sv
.PHONY: check-tables

check-tables:
	$(PYTHON) rtl/gen/quarter_wave_tables.py | diff - $(QUARTER_WAVE)

# Continuous integration. The views of the derivative and of its grade are
# built into the CI folder from whatever the work tree holds, and their
# manifests say so. Once every configuration's sources stand, the layouts
# (eight threads, the release runs' count, at which the bases of the ECO
# levels repeat their recorded hashes) run beside three lanes of the
# sign-off's function checks (four threads each). The layouts are mostly
# single-threaded, so the four lanes keep the load under the cores.
CI = build/ci
CI_SIGNOFF = signoff run -j 4
.PHONY: ci ci-sources ci-function-block ci-function-16 ci-function-8 ci-layout

ci:
	$(MAKE) ci-sources
	$(MAKE) -j 4 --output-sync=recurse ci-layout ci-function-block ci-function-16 ci-function-8

ci-sources:
	$(MAKE) geneva16-sources geneva16_165-sources geneva16_eco-sources geneva16_165_eco-sources geneva8-sources

ci-function-block:
	$(MAKE) test
	$(MAKE) check-sram-pins test-sram-pins test-sram-resets test-sram-timing prove-mutants
	$(CI_SIGNOFF) signoff/geneva_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function-top
	$(CI_SIGNOFF) signoff/geneva_tile.toml --only lock,design --out $(CI)/function-tile
	$(CI_SIGNOFF) signoff/geneva_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI)/function-eco
	$(CI_SIGNOFF) signoff/geneva16_165_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/function165-tile

ci-function-16:
	$(CI_SIGNOFF) signoff/geneva16_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function16-top
	$(CI_SIGNOFF) signoff/geneva16_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/function16-tile
	$(CI_SIGNOFF) signoff/geneva16_top_eco.toml --only lock,design,bench,coverage,mutants --out $(CI)/function16-eco
	$(CI_SIGNOFF) signoff/geneva16_165_top_eco.toml --only lock,design --out $(CI)/function165-eco

ci-function-8:
	$(CI_SIGNOFF) signoff/geneva16_165_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function165-top
	$(CI_SIGNOFF) signoff/geneva8_top.toml --only lock,design,bench,coverage,mutants --out $(CI)/function8-top
	$(CI_SIGNOFF) signoff/geneva8_tile.toml --only lock,design,bench,coverage,mutants --out $(CI)/function8-tile

ci-layout:
	$(MAKE) tile top
	$(MAKE) early-ci
	$(MAKE) equiv-tile equiv-top
	$(MAKE) check-floorplan check-ci-gate check-sram-resets check-sram-timing test-checks check-tables
	$(MAKE) eco
	$(MAKE) equiv-eco
	$(MAKE) check-ci-gate check-sram-resets check-sram-timing $(ECO_CHECKS)
	$(MAKE) geneva16
	$(MAKE) CONFIG=geneva16 early-ci equiv-tile equiv-top check-floorplan check-ci-gate check-sram-resets check-sram-timing
	$(MAKE) handoff-geneva16 HANDOFF_DIRTY=1 HANDOFF_geneva16=$(CI)/handoff16
	$(MAKE) geneva16_165
	$(MAKE) CONFIG=geneva16_165 early-ci equiv-tile equiv-top check-floorplan check-ci-gate check-drop-in check-sram-resets check-sram-timing
	$(MAKE) handoff-geneva16_165 HANDOFF_DIRTY=1 HANDOFF_geneva16_165=$(CI)/handoff165
	$(MAKE) geneva16_top_eco geneva16_165_top_eco
	$(MAKE) equiv-geneva16_top_eco equiv-geneva16_165_top_eco
	$(MAKE) check-ci-gate check-drop-in check-sram-resets check-sram-timing $(call clip_checks,geneva16_top_eco)
	$(MAKE) check-ci-gate check-drop-in check-sram-resets check-sram-timing $(call clip_checks,geneva16_165_top_eco)
	$(MAKE) geneva8
	$(MAKE) CONFIG=geneva8 CHECKS=build/checks8 early-ci equiv-tile equiv-top check-floorplan check-ci-gate check-sram-resets check-sram-timing test-checks-row

# the early sign-off on each level's placed design, into the CI folder
.PHONY: early-ci
early-ci:
	signoff run signoff/$(TILE_NAME).toml --early $(TILE)/5_place.def -j 4 --out $(CI)/early-$(TILE_NAME)
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/5_place.def -j 4 --out $(CI)/early-$(TOP_NAME)

# Proofs that tile mutants 106 and 110 change no output of the scatterer,
# with mutant 100 as the bad input that the same miter must refute by a real
# trace, and a cover that a boundary is reached after the reset. SymbiYosys
# with Yices; each job takes seconds.
FORMAL = build/formal
.PHONY: prove-mutants

prove-mutants:
	@rm -rf $(FORMAL) && mkdir -p $(FORMAL)
	@$(PYTHON) tests/formal/scatterer_mutants.py --root . --out $(FORMAL)
	@cd $(FORMAL) && for job in prove_110 prove_106 cover; do \
		sby -f $$job.sby > $$job.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' $$job.log; then \
			grep -h 'summary\|ERROR' $$job.log | tail -n 5; echo "prove-mutants: FAIL, $$job did not pass"; exit 1; fi; \
		echo "prove-mutants: $$job: $$(grep -m 1 -o 'successful proof by k-induction\|all cover statements were reached\|Reached cover statement[^(]*' $$job.log || echo passed)"; \
	done; \
	sby -f prove_100.sby > prove_100.log 2>&1; \
	if ! grep -q 'returned FAIL for basecase' prove_100.log; then \
		grep -h 'summary\|ERROR' prove_100.log | tail -n 5; echo "prove-mutants: FAIL, mutant 100 was not refuted by a trace from the reset"; exit 1; fi; \
	echo "prove-mutants: prove_100 refuted as it must be: $$(grep -m 1 -o 'failed assertion.*step [0-9]*' prove_100.log)"; \
	echo "prove-mutants: PASS, mutants 106 and 110 change no output of the scatterer"

# the release 1.2 layout picture of the release note, scaled down from the ECO top's own
doc/layout.png: $(ECO)/final.png
	convert $< -resize 600x -colors 64 $@

# power by unit and class, and clock gating by unit, from the sign-off's power
# tables of both levels; a report, not a check
POWER_RUNS ?= build/signoff-run
POWER_REPORT ?= build/power-report.rst
POWER_TILE ?= geneva_tile
POWER_TOP ?= geneva_top_eco
POWER_FLAGS ?=
.PHONY: power-report

power-report:
	$(PYTHON) flow/common/power_report.py --tile $(POWER_RUNS)/$(POWER_TILE) --top $(POWER_RUNS)/$(POWER_TOP) \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		$(wildcard $(POWER_RUNS)/$(POWER_TOP)/power/macro*.lib) $(POWER_FLAGS) > $(POWER_REPORT).new
	@mv $(POWER_REPORT).new $(POWER_REPORT)
	@cat $(POWER_REPORT)

# the buffers between the core reset synchronizer and the top's reset pins; a report, not a check
RESET_RESULTS ?= $(TOP)
.PHONY: reset-depth

reset-depth:
	@FLOW_LEVEL=top FLOW_RESULTS=$(RESET_RESULTS) TILE_RESULTS=$(TILE) RESET_SOURCE='u_core_reset_sync.release_second$$_DFF_PN0_' \
		$(PNR_RUN) flow/common/reset_depth.tcl 2>&1 | grep '^reset depth\|rror'

# the worst setup and hold paths of each level, quoted from the sign-off's
# timing reports as reStructuredText for a run record; a report, not a check
PATH_RUNS ?= build/signoff-run
PATH_TILE ?= geneva_tile
PATH_TOP ?= geneva_top_eco
.PHONY: path-excerpts

path-excerpts:
	@$(PYTHON) flow/common/path_excerpts.py --tile $(PATH_RUNS)/$(PATH_TILE) --top $(PATH_RUNS)/$(PATH_TOP)

# coupled capacitance of the top's clock nets in its final extraction; a report, not a check
COUPLING_LAYOUT ?= $(TOP)
.PHONY: clock-coupling

clock-coupling: $(COUPLING_LAYOUT)/final.def $(COUPLING_LAYOUT)/final.spef
	@$(PYTHON) flow/common/clock_coupling.py $(COUPLING_LAYOUT)/final.def $(COUPLING_LAYOUT)/final.spef

# the layers in which a changed copy of the top's GDS, such as a metal-only
# ECO, differs from it in the top cell's own shapes, as a report and not a check
LAYER_BASE ?= $(TOP)/final.gds
LAYER_CHANGED ?=
LAYER_KEEP ?= Metal5 TopMetal1
.PHONY: layer-changes

layer-changes:
	@test -n "$(LAYER_CHANGED)" || { echo "layer-changes: name the changed GDS as LAYER_CHANGED"; exit 1; }
	@$(PYTHON_EXE) flow/common/layer_changes.py $(LAYER_BASE) $(LAYER_CHANGED) geneva_top \
		$(if $(LAYER_KEEP),--keep $(LAYER_KEEP))
