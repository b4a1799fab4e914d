TILE_NAME = $(CONFIG_NAME)_tile
TILE = build/$(TILE_NAME)
TILE_RTL := $(addprefix $(CONFIG_SRC),$(shell python3 -c 'import json; print(" ".join(json.load(open("designs/geneva_tile.json"))["files"]))'))
TILE_COMMON = flow/common/setup.tcl flow/tile/settings.tcl constraints/geneva_tile.func.sdc tools/tools.mk tools/layout.tcl \
	$(if $(CONFIG),flow/tile/$(CONFIG).tcl) $(if $(filter geneva16_165,$(CONFIG)),flow/tile/geneva16.tcl)
TILE_ENV = FLOW_LEVEL=tile FLOW_RESULTS=$(TILE) FLOW_CONFIG=$(CONFIG)
TILE_VIEWS = $(TILE)/views/$(TILE_NAME).lef \
	$(TILE)/views/$(TILE_NAME)_slow.lib $(TILE)/views/$(TILE_NAME)_typical.lib $(TILE)/views/$(TILE_NAME)_fast.lib
CLEAN_DIRS += $(TILE)

tile: $(TILE)/final.gds $(TILE)/final.v $(TILE)/final.spef $(TILE_VIEWS) $(TILE)/final.png

# synthesis
$(TILE)/stamps/1_synth: $(TILE_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/geneva_tile.func.sdc FORCE
	@$(stamp)

$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	@mkdir -p $(TILE)/logs
	SYNTH_TOP=$(TILE_NAME) SYNTH_FILES="$(TILE_RTL)" SYNTH_BLACKBOXES= SYNTH_BLOCK_LIBERTY= \
	SYNTH_LIBERTY=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
	SYNTH_SDC=constraints/geneva_tile.func.sdc SYNTH_STAGES=$(TILE)/synth_stages \
	SYNTH_REPORTS=$(TILE)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(TILE)/logs/1_synth.log 2>&1 || { tail -20 $(TILE)/logs/1_synth.log; exit 1; }

# layout stages, each from the database of the one before
define tile_stage
$(TILE)/stamps/$(1): $(2) $(3) $(TILE_COMMON) FORCE
	@$$(stamp)

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	@mkdir -p $(TILE)/logs
	$(TILE_ENV) $(PNR_RUN) $(firstword $(2)) > $(TILE)/logs/$(1).log 2>&1 || { tail -30 $(TILE)/logs/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,2_floorplan,flow/common/floorplan.tcl flow/tile/floorplan.tcl,$(TILE)/1_synth.v))
$(eval $(call tile_stage,3_scan,flow/common/scan.tcl,$(TILE)/2_floorplan.odb))
$(eval $(call tile_stage,4_pdn,flow/tile/pdn.tcl,$(TILE)/3_scan.odb))
$(eval $(call tile_stage,5_place,flow/common/place.tcl flow/common/spares.tcl flow/common/spare_sites.py,$(TILE)/4_pdn.odb))
$(eval $(call tile_stage,6_cts,flow/common/cts.tcl,$(TILE)/5_place.odb))
$(eval $(call tile_stage,7_groute,flow/common/groute.tcl flow/tile/input_diodes.tcl,$(TILE)/6_cts.odb))
$(eval $(call tile_stage,8_droute,flow/common/droute.tcl,$(TILE)/7_groute.odb))
$(eval $(call tile_stage,final,flow/common/finish.tcl,$(TILE)/8_droute.odb))

# written beside the database by the same stage; the empty recipe has make
# look at their dates again, so that the GDS and the views follow them
$(TILE)/5_place.def: $(TILE)/5_place.odb ;
$(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef: $(TILE)/final.odb ;

# layout merged with the cells
$(TILE)/final.gds: $(TILE)/final.def flow/common/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/gds.py $(TILE)/final.def $@ > $(TILE)/logs/gds.log 2>&1 \
		|| { tail -20 $(TILE)/logs/gds.log; exit 1; }

# hand-off views: the abstract, and one timing model per corner, each in a session of its own
$(TILE)/views/$(TILE_NAME).sdc: constraints/geneva_tile.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TILE)/views/$(TILE_NAME).lef: $(TILE)/final.odb flow/common/views.tcl flow/common/pin_antennas.tcl $(TILE_COMMON)
	$(TILE_ENV) VIEW=abstract $(PNR_RUN) flow/common/views.tcl > $(TILE)/logs/views_abstract.log 2>&1 \
		|| { tail -20 $(TILE)/logs/views_abstract.log; exit 1; }

$(TILE)/views/$(TILE_NAME)_%.lib: $(TILE)/final.odb $(TILE)/views/$(TILE_NAME).sdc flow/common/views.tcl $(TILE_COMMON)
	$(TILE_ENV) VIEW=$* $(PNR_RUN) flow/common/views.tcl > $(TILE)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(TILE)/logs/views_$*.log; exit 1; }

# the worst setup path of each class of the tile's paths, at the slow corner of a stage; a report, not a check
TILE_TIMING_STAGE ?= final
.PHONY: path-classes-tile
path-classes-tile: $(TILE)/$(TILE_TIMING_STAGE).odb
	@$(TILE_ENV) STAGE=$(TILE_TIMING_STAGE) MODE=func CORNER=slow TIMING_REPORT=flow/tile/path_classes.tcl \
		$(PNR_RUN) flow/common/timing.tcl 2>&1 | grep '^path class:\|rror'

# the routed netlist against the RTL
.PHONY: equiv-tile
equiv-tile: $(TILE)/final.v
	$(call equiv_check,$(TILE_NAME),$(TILE_RTL),$(TILE)/final.v,$(TILE)/equiv,clk_core,scan_en,scan_out)

# layout picture
$(TILE)/final.png: $(TILE)/final.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) flow/common/picture.tcl > $(TILE)/logs/picture.log 2>&1 \
		|| { tail -5 $(TILE)/logs/picture.log; exit 1; }

# the tile's final database extracted with each of the kit's other rule sets, against the flow's extraction
TILE_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
.PHONY: extraction-rules
extraction-rules: $(TILE)/final.odb $(TILE)/final.spef
	@mkdir -p $(TILE)/extraction
	@for corner in min nom max; do \
		$(TILE_ENV) EXTRACTION_RULES=$(TILE_RCX)/ihp-sg13g2.$$corner.magic.rules \
		EXTRACTION_SPEF=$(TILE)/extraction/$$corner.spef $(PNR_RUN) flow/common/extraction.tcl \
		> $(TILE)/extraction/$$corner.log 2>&1 || { tail -20 $(TILE)/extraction/$$corner.log; exit 1; }; \
	done
	@$(PYTHON) flow/common/spef_totals.py $(TILE)/final.spef $(foreach corner,min nom max,$(TILE)/extraction/$(corner).spef)
