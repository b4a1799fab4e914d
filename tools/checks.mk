# programs and inputs
CHECK_THREADS ?= 3
CHECK_PNR ?= laypnr -exit -no_splash -no_init -threads $(CHECK_THREADS)
CHECK_SIM ?= poppy sim -nospecify --seed 1 --threads $(CHECK_THREADS)
CHECK_PYTHON ?= python3

CHECKS ?= build/checks
CHECK_TILE_NAME ?= $(or $(TILE_NAME),geneva_tile)
CHECK_TOP_NAME ?= $(or $(TOP_NAME),geneva_top)
CHECK_TOP_MODULE ?= $(or $(TOP_MODULE),$(CHECK_TOP_NAME))
CHECK_TILE ?= build/$(CHECK_TILE_NAME)
CHECK_TOP ?= build/$(CHECK_TOP_NAME)
CHECK_KIT = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
CHECK_LIBERTY = $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

CHECK_TILE_NETLIST ?= $(CHECK_TILE)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_TILE_STITCH ?= $(CHECK_TILE)/reports/scan_chains.txt
CHECK_TOP_STITCH ?= $(CHECK_TOP)/reports/scan_chains.txt
CHECK_TILE_SPEF_slow ?= $(CHECK_TILE)/final.spef
CHECK_TILE_SPEF_fast ?= $(CHECK_TILE)/final.spef
CHECK_TOP_SPEF_slow ?= $(CHECK_TOP)/final.spef
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP)/final.spef
CHECK_TOP_SDC ?=
CHECK_CAP_SCALE ?=
CHECK_TILE_LEF ?= $(CHECK_TILE)/views/$(CHECK_TILE_NAME).lef
CHECK_TILE_SPEF_typical ?= $(CHECK_TILE)/final.spef
CHECK_TILE_SDC ?= constraints/geneva_tile.func.sdc
CHECK_TILE_VIEW_slow ?= $(CHECK_TILE)/views/$(CHECK_TILE_NAME)_slow.lib
CHECK_TILE_VIEW_typical ?= $(CHECK_TILE)/views/$(CHECK_TILE_NAME)_typical.lib
CHECK_TILE_VIEW_fast ?= $(CHECK_TILE)/views/$(CHECK_TILE_NAME)_fast.lib
CHECK_TOP_VIEW_slow ?= $(CHECK_TOP)/views/$(CHECK_TOP_MODULE)_slow.lib
CHECK_TOP_VIEW_typical ?= $(CHECK_TOP)/views/$(CHECK_TOP_MODULE)_typical.lib
CHECK_TOP_VIEW_fast ?= $(CHECK_TOP)/views/$(CHECK_TOP_MODULE)_fast.lib
CHECK_DATABASE_tile ?= $(CHECK_TILE)/5_place.odb
CHECK_DATABASE_top ?= $(CHECK_TOP)/5_place.odb
CHECK_FINAL_tile ?= $(CHECK_TILE)/final.odb
CHECK_FINAL_top ?= $(CHECK_TOP)/final.odb
CHECK_ABSTRACT_tile ?= $(CHECK_TILE)/views/$(CHECK_TILE_NAME).lef
CHECK_ABSTRACT_top ?= $(CHECK_TOP)/views/$(CHECK_TOP_MODULE).lef
CHECK_LEVELS ?= tile top
CHECK_PENDING ?= signoff/pending
# the derivative's pair mouths take pin-side halos of 5 um (Top-level floorplan, The 16-target derivative)
CHECK_PIN_HALO ?= $(if $(filter geneva16 geneva16_165 geneva8,$(CONFIG)),5.0,10.0)

# module names and flow configuration
CHECK_MODULES = TILE_MODULE=$(CHECK_TILE_NAME) TOP_MODULE=$(CHECK_TOP_MODULE)
CHECK_CONFIG ?= $(CONFIG)

.PHONY: checks check-flat-timing check-clock-tree check-utilization check-floorplan check-scan-shift \
	check-ci-gate check-abstract-antennas compare-views check-drop-in test-checks test-checks-row \
	check-sram-resets test-sram-resets check-sram-timing test-sram-timing

checks: check-flat-timing check-clock-tree check-utilization check-floorplan check-scan-shift check-ci-gate \
	check-abstract-antennas compare-views check-sram-resets check-sram-timing $(if $(filter geneva16_165,$(CONFIG)),check-drop-in)

# flat timing: both netlists linked, each tile's parasitics under its instance
# or, given a fourth argument, each tile by that timing view; one session a mode and corner
flat_session = echo "$(3): $(1) mode, $(2) corner" && \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
	TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) TILE_SPEF=$(CHECK_TILE_SPEF_$(2)) TOP_SDC=$(CHECK_TOP_SDC) TILE_LIBERTY=$(4) \
	CHECK_CAP_SCALE=$(CHECK_CAP_SCALE) \
	CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_RESULTS=$(CHECKS) $(CHECK_MODULES) \
	$(CHECK_PNR) flow/checks/$(subst -,_,$(3)).tcl > $(CHECKS)/$(subst -,_,$(3))/$(1)-$(2).log 2>&1 \
	|| { tail -n 20 $(CHECKS)/$(subst -,_,$(3))/$(1)-$(2).log; exit 1; };

check-flat-timing:
	@rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,$(mode),$(corner),flat-timing)))
	@$(CHECK_PYTHON) flow/checks/flat_summary.py timing \
		$(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/flat_timing/$(mode)-$(corner).tsv))

check-clock-tree:
	@rm -rf $(CHECKS)/clock_tree && mkdir -p $(CHECKS)/clock_tree
	@$(foreach corner,slow fast,$(call flat_session,func,$(corner),clock-tree))
	@$(CHECK_PYTHON) flow/checks/flat_summary.py clock $(CHECKS)/clock_tree/slow.tsv $(CHECKS)/clock_tree/fast.tsv

# the tile's timing views against the tile alone at every corner and against flat timing at the top
view_session = echo "compare-views: $(1) context, $(or $(3),func) mode, $(2) corner" && \
	CHECK_CONTEXT=$(1) CHECK_CORNER=$(2) CHECK_MODE=$(or $(3),func) CHECK_RESULTS=$(CHECKS) \
	TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF_$(2)) TILE_SDC=$(CHECK_TILE_SDC) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) TOP_SDC=$(CHECK_TOP_SDC) \
	TILE_LIBERTY=$(if $(filter model top,$(1)),$(CHECK_TILE_VIEW_$(2))) $(CHECK_MODULES) \
	$(CHECK_PNR) flow/checks/view_timing.tcl > $(CHECKS)/compare_views/$(1)$(if $(3),-$(3))-$(2).log 2>&1 \
	|| { tail -n 20 $(CHECKS)/compare_views/$(1)$(if $(3),-$(3))-$(2).log; exit 1; };

compare-views:
	@rm -rf $(CHECKS)/compare_views && mkdir -p $(CHECKS)/compare_views
	@$(foreach corner,slow typical fast,$(foreach context,netlist model,$(call view_session,$(context),$(corner))))
	@$(foreach corner,slow fast,$(foreach context,flat top,$(call view_session,$(context),$(corner))))
	@$(foreach corner,slow fast,$(foreach context,flat top,$(call view_session,$(context),$(corner),shift)))
	@$(CHECK_PYTHON) flow/checks/view_compare.py --tables $(CHECKS)/compare_views \
		--tile-level $(CHECK_TILE_NAME) --views $(CHECK_TILE_NAME)=$(CHECK_TILE_NAME) $(foreach corner,slow typical fast,$(CHECK_TILE_VIEW_$(corner))) \
		$(if $(CHECK_TOP_VIEW_slow),--views $(CHECK_TOP_NAME)=$(CHECK_TOP_MODULE) $(foreach corner,slow typical fast,$(CHECK_TOP_VIEW_$(corner)))) \
		--out $(CHECKS)/compare_views/differences.tsv

# floorplan facts of each level's placed database
floorplan_facts = CHECK_LEVEL=$(1) CHECK_DATABASE=$(CHECK_DATABASE_$(1)) CHECK_FACTS=$(CHECKS)/floorplan/$(1).facts \
	CHECK_RESULTS=$(CHECKS) TILE_LEF=$(CHECK_TILE_LEF) $(CHECK_MODULES) FLOW_CONFIG=$(CHECK_CONFIG) \
	$(CHECK_PNR) flow/checks/floorplan_facts.tcl > $(CHECKS)/floorplan/$(1).log 2>&1 \
	|| { tail -n 20 $(CHECKS)/floorplan/$(1).log; exit 1; };

check-utilization:
	@rm -rf $(CHECKS)/floorplan && mkdir -p $(CHECKS)/floorplan
	@$(foreach level,$(CHECK_LEVELS),$(call floorplan_facts,$(level)))
	@$(CHECK_PYTHON) flow/checks/floorplan.py utilization $(foreach level,$(CHECK_LEVELS),$(CHECKS)/floorplan/$(level).facts) \
		--tile-module $(CHECK_TILE_NAME) --top-module $(CHECK_TOP_MODULE) --top-level $(CHECK_TOP_NAME)

check-floorplan:
	@rm -rf $(CHECKS)/floorplan && mkdir -p $(CHECKS)/floorplan
	@$(foreach level,$(CHECK_LEVELS),$(call floorplan_facts,$(level)))
	@$(CHECK_PYTHON) flow/checks/floorplan.py targets $(foreach level,$(CHECK_LEVELS),$(CHECKS)/floorplan/$(level).facts) \
		--interface doc/interface.rst --liberty $(CHECK_LIBERTY) --tile-module $(CHECK_TILE_NAME) --top-module $(CHECK_TOP_MODULE) --top-level $(CHECK_TOP_NAME) \
		--pin-halo $(CHECK_PIN_HALO)

# scan shift through every chain of the final netlists
scan_shift = $(CHECK_PYTHON) flow/checks/scan_shift.py --level $(1) --tile-netlist $(CHECK_TILE_NETLIST) \
	--top-netlist $(CHECK_TOP_NETLIST) --tile-stitch=$(CHECK_TILE_STITCH) --top-stitch=$(CHECK_TOP_STITCH) \
	--liberty $(CHECK_LIBERTY) --tile-module $(CHECK_TILE_NAME) --top-module $(CHECK_TOP_MODULE) --out $(CHECKS)/scan_shift/$(1) \
	&& { $(CHECK_SIM) -f $(CHECKS)/scan_shift/$(1)/files.f --top scan_shift_tb > $(CHECKS)/scan_shift/$(1)/sim.log 2>&1; \
	status=$$?; grep -h "^scan shift\|ERROR\|Error" $(CHECKS)/scan_shift/$(1)/sim.log | head -n 40; \
	test $$status -eq 0 && grep -q "scan shift: PASS" $(CHECKS)/scan_shift/$(1)/sim.log; } \
	|| { echo "scan-shift: FAIL, $(1) level"; exit 1; };

check-scan-shift:
	@rm -rf $(CHECKS)/scan_shift
	@$(foreach level,$(CHECK_LEVELS),$(call scan_shift,$(level)))

check-ci-gate:
	@$(CHECK_PYTHON) flow/checks/ci_gate.py $(CHECK_TILE_NAME)=$(CHECK_TILE)/reports $(CHECK_TOP_NAME)=$(CHECK_TOP)/reports \
		--pending $(CHECK_PENDING)

# The grade takes the derivative's place on the chip, so its top's pins and
# TopMetal1 straps must equal those of the derivative's abstract.
CHECK_DROP_IN_REFERENCE ?= build/geneva16_top/views/geneva16_top.lef
CHECK_DROP_IN_MACRO ?= geneva16_top

check-drop-in:
	@$(CHECK_PYTHON) flow/checks/pin_compare.py $(CHECK_DROP_IN_REFERENCE) $(CHECK_ABSTRACT_top) --macro $(CHECK_DROP_IN_MACRO)

# Every register behind an SRAM input pin, up to the ports, the macros, the
# ring domain and the reset synchronizer, is reset by the clocked table reset
# or not at all, so that a core reset moves no SRAM pin between clock edges.
CHECK_SRAM_RESETS_NETLIST ?= $(CHECK_TOP_NETLIST)
CHECK_SRAM_RESETS_LIBERTY ?= $(CHECK_LIBERTY) $(CHECK_TILE_VIEW_slow)

check-sram-resets:
	@mkdir -p $(CHECKS)/sram_resets
	@$(CHECK_PYTHON) flow/checks/sram_resets.py $(CHECK_SRAM_RESETS_NETLIST) --liberty $(CHECK_SRAM_RESETS_LIBERTY) \
		--top-module $(CHECK_TOP_MODULE) --block $(CHECK_TILE_NAME) --registers $(CHECKS)/sram_resets/registers.tsv

# Every input pin of the table SRAMs but the clocks, timed with the clear and
# preset arcs on, so that a reset assertion that a register passes on to an
# SRAM pin is timed. The tiles are linked by their timing views, since none
# drives an SRAM pin.
check-sram-timing:
	@rm -rf $(CHECKS)/sram_timing && mkdir -p $(CHECKS)/sram_timing
	@$(foreach mode,func shift,$(foreach corner,slow fast,$(call flat_session,$(mode),$(corner),sram-timing,$(CHECK_TILE_VIEW_$(corner)))))
	@$(CHECK_PYTHON) flow/checks/sram_timing.py \
		$(foreach mode,func shift,$(foreach corner,slow fast,$(CHECKS)/sram_timing/$(mode)-$(corner).tsv))

# antenna figures of each level's abstract against the cells behind its pins
abstract_antennas = CHECK_LEVEL=$(1) CHECK_DATABASE=$(CHECK_FINAL_$(1)) CHECK_ABSTRACT=$(CHECK_ABSTRACT_$(1)) \
	CHECK_RESULTS=$(CHECKS) TILE_LEF=$(CHECK_TILE_LEF) \
	$(CHECK_PNR) flow/checks/abstract_antennas.tcl > $(CHECKS)/abstract_antennas/$(1).log 2>&1 \
	&& tail -n 1 $(CHECKS)/abstract_antennas/$(1).log \
	|| { tail -n 20 $(CHECKS)/abstract_antennas/$(1).log; exit 1; };

check-abstract-antennas:
	@rm -rf $(CHECKS)/abstract_antennas && mkdir -p $(CHECKS)/abstract_antennas
	@$(foreach level,$(CHECK_LEVELS),$(call abstract_antennas,$(level)))

# each bad input under tests/cases must fail its check with the message given
CHECK_CASES = tests/cases

define expect_failure
	@echo "case $(1): $(2) on its bad input"
	@if $(MAKE) --no-print-directory -f tools/checks.mk $(2) CHECKS=$(CHECKS)/cases/$(1) $(3) > $(CHECKS)/cases/$(1).log 2>&1; then \
		tail -n 20 $(CHECKS)/cases/$(1).log; echo "case $(1): FAIL, the check passed"; exit 1; fi
	@grep -q -F -e "$(4)" $(CHECKS)/cases/$(1).log \
		|| { tail -n 20 $(CHECKS)/cases/$(1).log; echo "case $(1): FAIL, the check did not say '$(4)'"; exit 1; }
	@echo "case $(1): caught: $$(grep -m 1 -F -e "$(4)" $(CHECKS)/cases/$(1).log)"
endef

flat_case = CHECK_TOP_NETLIST=$(CHECK_CASES)/flat_design/geneva_top.v \
	CHECK_TILE_NETLIST=$(CHECK_CASES)/flat_design/geneva_tile.v \
	$(foreach corner,slow fast,CHECK_TOP_SPEF_$(corner)=$(CHECK_CASES)/flat_design/geneva_top.spef \
	CHECK_TILE_SPEF_$(corner)=$(CHECK_CASES)/flat_design/geneva_tile.spef) \
	CHECK_TOP_SDC=$(CHECK_CASES)/flat_design/geneva_top.sdc

view_case = CHECK_TILE_NETLIST=$(CHECK_CASES)/compare_views/geneva_tile.v \
	CHECK_TOP_NETLIST=$(CHECK_CASES)/compare_views/geneva_top.v \
	$(foreach corner,slow typical fast,CHECK_TILE_SPEF_$(corner)=$(CHECK_CASES)/compare_views/geneva_tile.spef \
	CHECK_TOP_SPEF_$(corner)=$(CHECK_CASES)/compare_views/geneva_top.spef \
	CHECK_TILE_VIEW_$(corner)=$(CHECK_CASES)/compare_views/geneva_tile_$(corner).lib CHECK_TOP_VIEW_$(corner)=) \
	CHECK_TILE_SDC=$(CHECK_CASES)/compare_views/geneva_tile.sdc CHECK_TOP_SDC=$(CHECK_CASES)/compare_views/geneva_top.sdc

test-checks:
	@rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	$(call expect_failure,flat-timing-missed,check-flat-timing,$(flat_case),setup -)
	$(call expect_failure,flat-timing-missing,check-flat-timing,$(flat_case) \
		CHECK_TOP_NETLIST=$(CHECK_CASES)/flat_design/absent.v,is missing or empty)
	$(call expect_failure,flat-timing-mean,check-flat-timing,$(flat_case) \
		CHECK_TOP_SDC=$(CHECK_CASES)/flat_design/geneva_top_mean.sdc,cannot be moved to the clock source)
	$(call expect_failure,clock-tree-insertion,check-clock-tree,$(flat_case),is over 4.6 ns)
	$(call expect_failure,clock-tree-skew,check-clock-tree,$(flat_case),is over 0.7 ns)
	$(call expect_failure,utilization,check-utilization,CHECK_LEVELS=tile \
		CHECK_DATABASE_tile=$(CHECK_CASES)/floorplan/geneva_tile.def,off the 68% target)
	$(call expect_failure,floorplan-pins,check-floorplan,CHECK_LEVELS=tile \
		CHECK_DATABASE_tile=$(CHECK_CASES)/floorplan/geneva_tile.def,advance is on the north edge)
	$(call expect_failure,scan-shift-broken-chain,check-scan-shift,CHECK_LEVELS=tile \
		CHECK_TILE_NETLIST=$(CHECK_CASES)/scan_shift/geneva_tile.v CHECK_TILE_STITCH=,scan shift: FAIL)
	$(call expect_failure,scan-shift-unreadable,check-scan-shift,CHECK_LEVELS=tile \
		CHECK_TILE_NETLIST=$(CHECK_CASES)/scan_shift/truncated.v CHECK_TILE_STITCH=,the netlist ends early)
	$(call expect_failure,ci-gate-drc,check-ci-gate,CHECK_TILE=$(CHECK_CASES)/ci_gate CHECK_TOP=$(CHECK_CASES)/ci_gate \
		CHECK_PENDING=$(CHECK_CASES)/ci_gate/pending,geneva_tile-route-drc is 2)
	$(call expect_failure,ci-gate-missing,check-ci-gate,CHECK_TILE=$(CHECK_CASES)/ci_gate/absent \
		CHECK_TOP=$(CHECK_CASES)/ci_gate/absent CHECK_PENDING=$(CHECK_CASES)/ci_gate/pending,no DRC report)
	$(call expect_failure,abstract-antennas-untraced,check-abstract-antennas,CHECK_LEVELS=tile \
		CHECK_FINAL_tile=$(CHECK_CASES)/abstract_antennas/geneva_tile.def \
		CHECK_ABSTRACT_tile=$(CHECK_CASES)/abstract_antennas/geneva_tile.lef,its net strobe reaches no cell)
	$(call expect_failure,abstract-antennas-blind,check-abstract-antennas,CHECK_LEVELS=tile \
		CHECK_FINAL_tile=$(CHECK_CASES)/abstract_antennas/geneva_tile.def \
		CHECK_ABSTRACT_tile=$(CHECK_CASES)/abstract_antennas/geneva_tile_blind.lef,advance has no ANTENNAGATEAREA)
	$(call expect_failure,compare-views-fast-view,compare-views,$(view_case),the fast view is not the fastest)
	$(call expect_failure,compare-views-missing,compare-views,$(view_case) \
		CHECK_TILE_VIEW_typical=$(CHECK_CASES)/compare_views/absent.lib,is missing or empty)
	$(call expect_failure,compare-views-mean,compare-views,$(view_case) \
		CHECK_TOP_SDC=$(CHECK_CASES)/compare_views/geneva_top_mean.sdc,cannot be moved to the clock source)
	$(call expect_failure,floorplan-halo,check-floorplan,CHECK_LEVELS=top \
		FLOW_SETTINGS=$(CHECK_CASES)/floorplan/top_wide_halo.tcl,cells lie in the halo)
	$(call expect_failure,drop-in-moved-pin,check-drop-in,CHECK_DROP_IN_REFERENCE=$(CHECK_CASES)/pin_compare/reference.lef \
		CHECK_ABSTRACT_top=$(CHECK_CASES)/pin_compare/moved.lef,pin dac_i[0] is at Metal3)
	@echo "test-checks: every bad input was caught"

# the row of tiles over a grid of pairs, on the 8-target derivative's placed top
test-checks-row:
	@rm -rf $(CHECKS)/cases && mkdir -p $(CHECKS)/cases
	$(call expect_failure,floorplan-south-pins,check-floorplan,CHECK_LEVELS=tile \
		CHECK_DATABASE_tile=$(CHECK_CASES)/floorplan/geneva_tile.def \
		FLOW_SETTINGS=$(CHECK_CASES)/floorplan/tile_south_pins.tcl,advance is on the north edge, not the south)
	$(call expect_failure,floorplan-row-order,check-floorplan,CHECK_LEVELS=top CONFIG=geneva8 CHECK_CONFIG=geneva8 \
		CHECK_TILE_NAME=geneva8_tile CHECK_TOP_NAME=geneva8_top \
		FLOW_SETTINGS=$(CHECK_CASES)/floorplan/top_row_order.tcl,u_tile1 is in R0, not MY)
	@echo "test-checks-row: every bad input was caught"

# The clean case must pass, and each sed edit of it must fail: a register on
# the core reset, a register cleared by the clocked reset on its clear pin, a
# clock gate opened by the core reset and one by its port, the ring-in-reset
# flag taken without its delay flops, a cell that no library has and a stray
# statement.
sram_resets_case = CHECK_SRAM_RESETS_NETLIST=$(1) CHECK_TILE_VIEW_slow= CHECK_TOP_MODULE=geneva_top CHECK_TILE_NAME=geneva_tile

sram_resets_edit = sed -f $(CHECK_CASES)/sram_resets/$(1).sed $(CHECK_CASES)/sram_resets/geneva_top.v \
	> $(CHECKS)/cases/sram_resets/$(1).v;

test-sram-resets:
	@rm -rf $(CHECKS)/cases/sram_resets $(CHECKS)/cases/sram-resets-* && mkdir -p $(CHECKS)/cases/sram_resets
	@$(foreach edit,core-reset clocked-clear gate-enable port-enable ring-flag unknown-cell unparsed,$(call sram_resets_edit,$(edit)))
	@echo "case sram-resets-clean: check-sram-resets on the clean case"
	@$(MAKE) --no-print-directory -f tools/checks.mk check-sram-resets CHECKS=$(CHECKS)/cases/sram-resets-clean \
		$(call sram_resets_case,$(CHECK_CASES)/sram_resets/geneva_top.v) > $(CHECKS)/cases/sram-resets-clean.log 2>&1 \
		|| { tail -n 20 $(CHECKS)/cases/sram-resets-clean.log; echo "case sram-resets-clean: FAIL, the clean case did not pass"; exit 1; }
	@echo "case sram-resets-clean: $$(tail -n 1 $(CHECKS)/cases/sram-resets-clean.log)"
	$(call expect_failure,sram-resets-core-reset,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/core-reset.v),offender u_sequencer.write_valid)
	$(call expect_failure,sram-resets-clocked-clear,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/clocked-clear.v),is reset asynchronously from u_core_reset_sync.g_clocked.assert_second)
	$(call expect_failure,sram-resets-gate-enable,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/gate-enable.v),offender u_sequencer.u_play_gate.u_cell takes u_core_reset_sync.release_second)
	$(call expect_failure,sram-resets-port-enable,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/port-enable.v),offender u_sequencer.u_play_gate.u_cell takes port rst_core_n)
	$(call expect_failure,sram-resets-ring-flag,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/ring-flag.v),takes the crossing u_core_port.u_ring_reset_release.release_second)
	$(call expect_failure,sram-resets-unknown-cell,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/unknown-cell.v),unknown cell sg13g2_buf_9)
	$(call expect_failure,sram-resets-unparsed,check-sram-resets,$(call sram_resets_case,$(CHECKS)/cases/sram_resets/unparsed.v),expected 'module')
	$(call expect_failure,sram-resets-missing,check-sram-resets,$(call sram_resets_case,$(CHECK_CASES)/sram_resets/absent.v),No such file or directory)
	@echo "test-sram-resets: every bad input was caught"

# The clean case must pass, its SRAM pins open in shift mode only under the
# scan case analysis, and so must its mended form, with no SRAM pin behind the
# clocked reset's flops. Each other sed edit of it must fail: the table reset
# through a chain of delay cells, which the SRAM pins see only through the
# clear arcs, the second assertion flop renamed, the SRAM taken out, and a
# missing netlist.
sram_timing_case = CHECK_TOP_NETLIST=$(1) CHECK_TOP_SDC=$(CHECK_CASES)/sram_timing/geneva_top.sdc \
	CHECK_TOP_MODULE=geneva_top CHECK_TILE_NAME=geneva_tile \
	$(foreach corner,slow fast,CHECK_TOP_SPEF_$(corner)=$(CHECK_CASES)/flat_design/geneva_top.spef \
	CHECK_TILE_VIEW_$(corner)=$(CHECK_CASES)/compare_views/geneva_tile_$(corner).lib)

sram_timing_edit = sed -f $(CHECK_CASES)/sram_timing/$(1).sed $(CHECK_CASES)/sram_timing/geneva_top.v \
	> $(CHECKS)/cases/sram_timing/$(1).v;

define expect_pass
	@echo "case $(1): $(2) on its good input"
	@$(MAKE) --no-print-directory -f tools/checks.mk $(2) CHECKS=$(CHECKS)/cases/$(1) $(3) > $(CHECKS)/cases/$(1).log 2>&1 \
		|| { tail -n 20 $(CHECKS)/cases/$(1).log; echo "case $(1): FAIL, the good input did not pass"; exit 1; }
	@grep -q -F -e "$(4)" $(CHECKS)/cases/$(1).log \
		|| { tail -n 20 $(CHECKS)/cases/$(1).log; echo "case $(1): FAIL, the check did not say '$(4)'"; exit 1; }
	@echo "case $(1): $$(tail -n 1 $(CHECKS)/cases/$(1).log)"
endef

test-sram-timing:
	@rm -rf $(CHECKS)/cases/sram_timing $(CHECKS)/cases/sram-timing-* && mkdir -p $(CHECKS)/cases/sram_timing
	@$(foreach edit,mended late-clear no-assert no-sram,$(call sram_timing_edit,$(edit)))
	$(call expect_pass,sram-timing-clean,check-sram-timing,\
		$(call sram_timing_case,$(CHECK_CASES)/sram_timing/geneva_top.v),shift slow: 3 pins have no setup or no hold check under the scan case analysis)
	$(call expect_pass,sram-timing-mended,check-sram-timing,\
		$(call sram_timing_case,$(CHECKS)/cases/sram_timing/mended.v),func slow: the clocked reset's flops reach no SRAM input pin)
	$(call expect_failure,sram-timing-late-clear,check-sram-timing,\
		$(call sram_timing_case,$(CHECKS)/cases/sram_timing/late-clear.v),SRAM input pins that the clocked reset's flops reach are late)
	$(call expect_failure,sram-timing-no-assert,check-sram-timing,\
		$(call sram_timing_case,$(CHECKS)/cases/sram_timing/no-assert.v),0 registers named u_core_reset_sync.g_clocked.assert_second)
	$(call expect_failure,sram-timing-no-sram,check-sram-timing,\
		$(call sram_timing_case,$(CHECKS)/cases/sram_timing/no-sram.v),no RM_IHPSG13_1P_256x64_c2_bm_bist instance)
	$(call expect_failure,sram-timing-missing,check-sram-timing,\
		$(call sram_timing_case,$(CHECK_CASES)/sram_timing/absent.v),is missing or empty)
	@echo "test-sram-timing: every bad input was caught"
