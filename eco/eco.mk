ECO = build/geneva_top_eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/dac_range_rtl.patch eco/dac_range_tb.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_BENCH := $(wildcard tb/*.sv tb/*.f)
ECO_ENV = FLOW_LEVEL=top FLOW_RESULTS=$(ECO) TILE_RESULTS=$(TILE)
ECO_VIEWS = $(ECO)/views/geneva_top.lef \
	$(ECO)/views/geneva_top_slow.lib $(ECO)/views/geneva_top_typical.lib $(ECO)/views/geneva_top_fast.lib
ECO_RECORD = runs/eco-01-base.rst
CLEAN_DIRS += $(ECO)

.PHONY: eco eco-sources check-base signoff-eco

eco: $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef $(ECO_VIEWS) $(ECO)/final.png $(ECO)/1_synth.v

# the base's RTL and testbench with the change applied, in a copy, and a
# design description that points at the copy
$(ECO)/stamps/sources: $(TOP_RTL) $(ECO_BENCH) design.json $(ECO_PATCHES) FORCE
	@$(stamp)

$(ECO)/design.json: $(ECO)/stamps/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		d["files"] = [sys.argv[2] + f for f in d["files"]]; \
		d["bench"]["files"] = [sys.argv[2] + f for f in d["bench"]["files"]]; \
		d["model"] = sys.argv[2] + d["model"]; \
		json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)/ $@

eco-sources: $(ECO)/design.json

# synthesis of the changed RTL, the reference that the patched layout must match
$(ECO)/stamps/1_synth: $(ECO)/design.json $(SYNTH_SCRIPT) tools/tools.mk constraints/geneva_top.func.sdc \
		$(TILE)/views/geneva_tile_slow.lib FORCE
	@$(stamp)

$(ECO)/1_synth.v: $(ECO)/stamps/1_synth
	@mkdir -p $(ECO)/logs
	SYNTH_TOP=geneva_top SYNTH_FILES="$(ECO_RTL)" SYNTH_BLACKBOXES=geneva_tile \
	SYNTH_LIBERTY=$(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_BLOCK_LIBERTY="$(TOP_KIT)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TILE)/views/geneva_tile_slow.lib" \
	SYNTH_TECH_LEF=$(TOP_KIT)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
	SYNTH_SDC=constraints/geneva_top.func.sdc SYNTH_STAGES=$(ECO)/synth_stages \
	SYNTH_REPORTS=$(ECO)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(ECO)/logs/1_synth.log 2>&1 || { tail -20 $(ECO)/logs/1_synth.log; exit 1; }

# the base must be the one recorded, bit for bit, at both levels
check-base: $(TOP)/final.def $(TOP)/final.gds $(TILE)/final.def $(TILE)/final.gds
	@grep -E '^ +[0-9a-f]{64}  build/geneva_(tile|top)/final\.(def|gds)$$' $(ECO_RECORD) | sed 's/^ *//' > $(ECO)/base.sha256.new \
		&& test $$(wc -l < $(ECO)/base.sha256.new) -eq 4 \
		|| { echo "check-base: $(ECO_RECORD) does not give the four base hashes"; exit 1; }
	@sha256sum --quiet -c $(ECO)/base.sha256.new \
		|| { echo "check-base: the base differs from $(ECO_RECORD); the ECO starts only from the recorded base"; exit 1; }
	@mv $(ECO)/base.sha256.new $(ECO)/base.sha256
	@echo "check-base: the top and tile DEF and GDS equal the base of $(ECO_RECORD)"

# the patch on named spare cells, routed with every other net held, spliced
# into the base DEF, and finished like any routed layout
$(ECO)/stamps/eco: $(TOP)/final.def $(ECO_RECORD) eco/dac_range.tcl flow/common/def_splice.py \
		flow/common/finish.tcl $(TOP_COMMON) FORCE
	@mkdir -p $(ECO) && $(stamp)

$(ECO)/final.odb: $(ECO)/stamps/eco
	@mkdir -p $(ECO)/logs
	$(MAKE) --no-print-directory check-base
	$(ECO_ENV) ECO_BASE_DEF=$(TOP)/final.def ECO_ROUTED_DEF=$(ECO)/routed.def ECO_TOUCHED=$(ECO)/touched.txt \
		$(PNR_RUN) eco/dac_range.tcl > $(ECO)/logs/eco.log 2>&1 || { tail -30 $(ECO)/logs/eco.log; exit 1; }
	$(PYTHON) flow/common/def_splice.py $(TOP)/final.def $(ECO)/routed.def $(ECO)/touched.txt $(ECO)/final.def
	$(ECO_ENV) FINISH_DEF=$(ECO)/final.def $(PNR_RUN) flow/common/finish.tcl > $(ECO)/logs/final.log 2>&1 \
		|| { tail -30 $(ECO)/logs/final.log; exit 1; }
	@grep -h '^eco: channel\|^eco: [0-9]* \|^def splice\|^final:' $(ECO)/logs/eco.log $(ECO)/logs/final.log

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.odb ;

$(ECO)/final.gds: $(ECO)/final.def $(TILE)/final.gds $(TILE)/views/geneva_tile.lef flow/common/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/gds.py $(ECO)/final.def $@ \
		$(TOP_KIT)/lef/$(TOP_SRAM).lef $(TILE)/views/geneva_tile.lef $(TOP_SRAM_GDS) $(TILE)/final.gds \
		> $(ECO)/logs/gds.log 2>&1 || { tail -20 $(ECO)/logs/gds.log; exit 1; }

$(ECO)/views/geneva_top.sdc: constraints/geneva_top.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(ECO)/views/geneva_top.lef: $(ECO)/final.odb flow/common/views.tcl flow/common/pin_antennas.tcl $(TOP_COMMON)
	$(ECO_ENV) VIEW=abstract $(PNR_RUN) flow/common/views.tcl > $(ECO)/logs/views_abstract.log 2>&1 \
		|| { tail -20 $(ECO)/logs/views_abstract.log; exit 1; }

$(ECO)/views/geneva_top_%.lib: $(ECO)/final.odb $(ECO)/views/geneva_top.sdc flow/common/views.tcl $(TOP_COMMON)
	$(ECO_ENV) VIEW=$* $(PNR_RUN) flow/common/views.tcl > $(ECO)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(ECO)/logs/views_$*.log; exit 1; }

$(ECO)/final.png: $(ECO)/final.def $(TILE)/views/geneva_tile.lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(TOP_KIT)/lef/$(TOP_SRAM).lef $(TILE)/views/geneva_tile.lef" \
		$(OPENROAD) flow/common/picture.tcl > $(ECO)/logs/picture.log 2>&1 \
		|| { tail -5 $(ECO)/logs/picture.log; exit 1; }

signoff-eco: eco
	signoff run signoff/geneva_top_eco.toml -j $(THREADS) --out build/signoff-run/geneva_top_eco

# the patched netlist against the changed RTL, tiles and SRAMs compared at their pins
.PHONY: equiv-eco
equiv-eco: $(ECO)/final.v $(ECO)/design.json
	$(call equiv_check,geneva_top,$(ECO_RTL),$(ECO)/final.v,$(ECO)/equiv,clk_core clk_ring,scan_en scan_mode,scan_out,geneva_tile,$(TOP_KIT)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib)
