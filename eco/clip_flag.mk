CLIP_PATCHES = eco/clip_flag_rtl.patch eco/clip_flag_model.patch eco/clip_flag_tb.patch

# The derivative's sources with the DAC clip flag, and the grade's, whose
# tile name applies last. The bench keeps the released runs; the flag's own
# runs stand in the sign-off configurations as a further bench.
$(eval $(call patched_sources,geneva16_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES)))
$(eval $(call patched_sources,geneva16_165_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES) geneva16_165/rtl.patch,--tile-module geneva16_165_tile --core-period $(CORE_PERIOD_geneva16_165)))

# The flag as a metal-only ECO on each 16-target top, from the routed base of
# its release, which must equal the recorded one.
CLIP_RECORD = runs/eco-03-clip-bases.rst
CLIP_LEVELS = geneva16_top_eco geneva16_165_top_eco
CLIP_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
CLIP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# $(call clip_level,LEVEL,CONFIG)
define clip_level
CLEAN_DIRS += build/$(1)
.PHONY: $(1) $(1)-layout check-base-$(1) equiv-$(1) signoff-$(1)

$(1)_BASE = build/$(2)_top
$(1)_TILE = build/$(2)_tile
$(1)_ENV = FLOW_LEVEL=top FLOW_RESULTS=build/$(1) FLOW_CONFIG=$(2) FLOW_TOP_MODULE=geneva16_top \
	TILE_RESULTS=build/$(2)_tile CORE_PERIOD=$$(CORE_PERIOD_$(2))
$(1)_COMMON = flow/common/setup.tcl flow/top/settings.tcl constraints/geneva_top.func.sdc tools/layout.tcl \
	$$(wildcard flow/top/$(2).tcl) $$(if $$(filter geneva16_165,$(2)),flow/top/geneva16.tcl)
$(1)_RTL = $$(addprefix build/$(2)_eco/src/,$$(shell $$(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# the base is built through its own configuration first
$(1):
	$$(MAKE) --no-print-directory $(2)
	$$(MAKE) --no-print-directory $(1)-layout

$(1)-layout: build/$(1)/final.gds build/$(1)/final.v build/$(1)/final.spef build/$(1)/final.png build/$(1)/1_synth.v \
	build/$(1)/views/geneva16_top.lef build/$(1)/views/geneva16_top_slow.lib \
	build/$(1)/views/geneva16_top_typical.lib build/$(1)/views/geneva16_top_fast.lib

# the changed RTL synthesized at the level's period, which the layout must match
build/$(1)/stamps/1_synth: build/$(2)_eco/design.json $$(SYNTH_SCRIPT) tools/tools.mk constraints/geneva_top.func.sdc \
		build/$(2)_tile/views/$(2)_tile_slow.lib FORCE
	@$$(stamp)

build/$(1)/1_synth.v: build/$(1)/stamps/1_synth
	@mkdir -p build/$(1)/logs
	CORE_PERIOD=$$(CORE_PERIOD_$(2)) SYNTH_TOP=geneva16_top SYNTH_FILES="$$($(1)_RTL)" SYNTH_BLACKBOXES=$(2)_tile \
	SYNTH_LIBERTY=$$(CLIP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_BLOCK_LIBERTY="$$(CLIP_KIT)/lib/$$(CLIP_SRAM)_slow_1p08V_125C.lib build/$(2)_tile/views/$(2)_tile_slow.lib" \
	SYNTH_TECH_LEF=$$(CLIP_KIT)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
	SYNTH_SDC=constraints/geneva_top.func.sdc SYNTH_STAGES=build/$(1)/synth_stages \
	SYNTH_REPORTS=build/$(1)/reports SYNTH_NETLIST=$$@ \
	$$(SYNTH_RUN) > build/$(1)/logs/1_synth.log 2>&1 || { tail -20 build/$(1)/logs/1_synth.log; exit 1; }

# the base must be the released one, bit for bit, at both levels
check-base-$(1): build/$(2)_top/final.def build/$(2)_top/final.gds build/$(2)_tile/final.def build/$(2)_tile/final.gds
	@mkdir -p build/$(1)
	@grep -E '^ +[0-9a-f]{64}  build/$(2)_(tile|top)/final\.(def|gds)$$$$' $$(CLIP_RECORD) | sed 's/^ *//' > build/$(1)/base.sha256.new \
		&& test $$$$(wc -l < build/$(1)/base.sha256.new) -eq 4 \
		|| { echo "check-base: $$(CLIP_RECORD) does not give the four hashes of $(2)"; exit 1; }
	@sha256sum --quiet -c build/$(1)/base.sha256.new \
		|| { echo "check-base: $(2) differs from $$(CLIP_RECORD); the ECO starts only from the released base"; exit 1; }
	@mv build/$(1)/base.sha256.new build/$(1)/base.sha256
	@echo "check-base: the top and tile DEF and GDS of $(2) equal the released ones"

# nets of the base that carry the tapped signals
build/$(1)/taps.txt: build/$(2)_top/final.v eco/clip_taps.py
	@mkdir -p build/$(1)
	$$(PYTHON) eco/clip_taps.py $$< $$(CLIP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$@

# the change on named spare cells, routed with every other net held, spliced
# into the base DEF, and finished like any routed layout
build/$(1)/stamps/eco: build/$(2)_top/final.def build/$(2)_top/final.spef build/$(2)_top/reports/scan_chains.txt \
		build/$(1)/taps.txt $$(CLIP_RECORD) eco/clip_flag.tcl eco/clip_route.tcl eco/fixed_nets.py flow/common/def_splice.py \
		flow/common/finish.tcl \
		$$($(1)_COMMON) FORCE
	@mkdir -p build/$(1) && $$(stamp)

build/$(1)/final.odb: build/$(1)/stamps/eco
	@mkdir -p build/$(1)/logs build/$(1)/reports
	$$(MAKE) --no-print-directory check-base-$(1)
	rm -f build/$(1)/avoid.txt
	@# a spare pin that the held wiring shuts in stops the router, and the next attempt leaves that cell out
	for attempt in 1 2 3 4 5; do rm -f build/$(1)/logs/eco_route.log; \
		$$($(1)_ENV) ECO_BASE_DEF=build/$(2)_top/final.def ECO_BASE_SPEF=build/$(2)_top/final.spef \
		ECO_TAPS=build/$(1)/taps.txt ECO_BASE_STITCH=build/$(2)_top/reports/scan_chains.txt \
		ECO_STITCH=build/$(1)/reports/scan_chains.txt ECO_MAPPED_DEF=build/$(1)/mapped.def \
		ECO_TOUCHED=build/$(1)/touched.txt ECO_EXTENDED=build/$(1)/extended.txt ECO_AVOID=build/$(1)/avoid.txt \
		$$(PNR_RUN) eco/clip_flag.tcl > build/$(1)/logs/eco.log 2>&1 \
		&& $$(PYTHON) eco/fixed_nets.py build/$(2)_top/final.def build/$(1)/mapped.def build/$(1)/extended.txt \
			build/$(1)/fixed.def \
		&& $$($(1)_ENV) ECO_FIXED_DEF=build/$(1)/fixed.def ECO_ROUTED_DEF=build/$(1)/routed.def \
		$$(PNR_RUN) eco/clip_route.tcl > build/$(1)/logs/eco_route.log 2>&1 && break; \
		shut=$$$$(cat build/$(1)/logs/eco.log build/$(1)/logs/eco_route.log 2>/dev/null | $$(PNR_SHUT_INSTANCE)); \
		[ -n "$$$$shut" ] || { tail -30 build/$(1)/logs/eco.log build/$(1)/logs/eco_route.log 2>/dev/null; exit 1; }; \
		echo "eco: $$$$shut has a pin that the held wiring shuts in; attempt $$$$attempt avoids it"; \
		echo "$$$$shut" >> build/$(1)/avoid.txt; \
		[ $$$$attempt -lt 5 ] || exit 1; \
	done
	$$(PYTHON) flow/common/def_splice.py build/$(2)_top/final.def build/$(1)/routed.def build/$(1)/touched.txt \
		build/$(1)/final.def --extended build/$(1)/extended.txt
	$$($(1)_ENV) FINISH_DEF=build/$(1)/final.def $$(PNR_RUN) flow/common/finish.tcl > build/$(1)/logs/final.log 2>&1 \
		|| { tail -30 build/$(1)/logs/final.log; exit 1; }
	cp build/$(1)/reports/final_drc.rpt build/$(1)/reports/8_droute_drc.rpt
	@grep -h '^eco: \|^def splice\|^final:' build/$(1)/logs/eco.log build/$(1)/logs/final.log

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/reports/scan_chains.txt: build/$(1)/final.odb ;

build/$(1)/final.gds: build/$(1)/final.def build/$(2)_tile/final.gds build/$(2)_tile/views/$(2)_tile.lef flow/common/gds.py
	QT_QPA_PLATFORM=offscreen $$(PYTHON_EXE) flow/common/gds.py build/$(1)/final.def $$@ \
		$$(CLIP_KIT)/lef/$$(CLIP_SRAM).lef build/$(2)_tile/views/$(2)_tile.lef $$(TOP_SRAM_GDS) build/$(2)_tile/final.gds \
		> build/$(1)/logs/gds.log 2>&1 || { tail -20 build/$(1)/logs/gds.log; exit 1; }

build/$(1)/views/geneva16_top.sdc: constraints/geneva_top.func.sdc
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

build/$(1)/views/geneva16_top.lef: build/$(1)/final.odb flow/common/views.tcl flow/common/pin_antennas.tcl $$($(1)_COMMON)
	$$($(1)_ENV) VIEW=abstract $$(PNR_RUN) flow/common/views.tcl > build/$(1)/logs/views_abstract.log 2>&1 \
		|| { tail -20 build/$(1)/logs/views_abstract.log; exit 1; }

build/$(1)/views/geneva16_top_%.lib: build/$(1)/final.odb build/$(1)/views/geneva16_top.sdc flow/common/views.tcl $$($(1)_COMMON)
	$$($(1)_ENV) VIEW=$$* $$(PNR_RUN) flow/common/views.tcl > build/$(1)/logs/views_$$*.log 2>&1 \
		|| { tail -20 build/$(1)/logs/views_$$*.log; exit 1; }

build/$(1)/final.png: build/$(1)/final.def build/$(2)_tile/views/$(2)_tile.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE=$$@ \
		PICTURE_LEFS="$$(CLIP_KIT)/lef/$$(CLIP_SRAM).lef build/$(2)_tile/views/$(2)_tile.lef" \
		$$(OPENROAD) flow/common/picture.tcl > build/$(1)/logs/picture.log 2>&1 \
		|| { tail -5 build/$(1)/logs/picture.log; exit 1; }

# the patched netlist against the changed RTL, tiles and SRAMs compared at their pins
equiv-$(1): build/$(1)/final.v build/$(2)_eco/design.json
	$$(call equiv_check,geneva16_top,$$($(1)_RTL),build/$(1)/final.v,build/$(1)/equiv,clk_core clk_ring,scan_en scan_mode,scan_out,$(2)_tile,$$(CLIP_KIT)/lib/$$(CLIP_SRAM)_slow_1p08V_125C.lib)

signoff-$(1): $(1)
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS) --out build/signoff-run/$(1)
endef

$(eval $(call clip_level,geneva16_top_eco,geneva16))
$(eval $(call clip_level,geneva16_165_top_eco,geneva16_165))

# the tapped nets and the new registers at the slow and fast corners, from
# the sign-off's parasitics of the base and of the ECO
# $(call clip_paths,LEVEL,CONFIG,REGISTERS)
define clip_paths
.PHONY: paths-$(1)
paths-$(1): build/$(1)/extended.txt
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		for side in base eco; do \
			if [ $$$$side = base ]; then def=build/$(2)_top/final.def; spef=build/signoff-run/$(2)_top/parasitics/$$$$corner.spef; \
			else def=build/$(1)/final.def; spef=build/signoff-run/$(1)/parasitics/$$$$corner.spef; fi; \
			echo "paths: $(1), $$$$side, $$$$corner"; \
			$$($(1)_ENV) PATHS_CORNER=$$$${corner%%_*} PATHS_DEF=$$$$def PATHS_SPEF=$$$$spef \
				PATHS_NETS=build/$(1)/extended.txt PATHS_REGISTERS="$(3)" \
				$$(PNR_RUN) eco/clip_paths.tcl 2>&1 | grep '^paths:' || exit 1; \
		done; \
	done
endef

$(eval $(call clip_paths,geneva16_top_eco,geneva16,spare_38_sdfrbpq_1_0 spare_83_sdfrbpq_1_0 spare_84_sdfrbpq_1_0))
$(eval $(call clip_paths,geneva16_165_top_eco,geneva16_165,spare_38_sdfrbpq_1_0 spare_84_sdfrbpq_1_0 spare_51_sdfrbpq_1_0))
