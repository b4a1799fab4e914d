TOP_NAME = $(CONFIG_NAME)_top
TOP_MODULE = $(CONFIG_TOP_MODULE)
TOP = build/$(TOP_NAME)
TOP_SRC ?= $(CONFIG_SRC)
TOP_RTL := $(addprefix $(TOP_SRC),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
TOP_COMMON = flow/common/setup.tcl flow/top/settings.tcl constraints/geneva_top.func.sdc tools/layout.tcl \
	$(wildcard flow/top/$(CONFIG_NAME).tcl) $(if $(filter geneva16_165,$(CONFIG)),flow/top/geneva16.tcl)
TOP_ENV = FLOW_LEVEL=top FLOW_RESULTS=$(TOP) FLOW_CONFIG=$(CONFIG) FLOW_TOP_MODULE=$(TOP_MODULE) TILE_RESULTS=$(TILE)
TOP_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(TOP_SRAM).gds
TOP_TILE_VIEWS = $(TILE_VIEWS)
TOP_VIEWS = $(TOP)/views/$(TOP_MODULE).lef \
	$(TOP)/views/$(TOP_MODULE)_slow.lib $(TOP)/views/$(TOP_MODULE)_typical.lib $(TOP)/views/$(TOP_MODULE)_fast.lib
CLEAN_DIRS += $(TOP)

.PHONY: signoff-top early-top timing-top

top: $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP_VIEWS) $(TOP)/final.png

# synthesis, with the tile a black box timed by its own slow view
$(TOP)/stamps/1_synth: $(TOP_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/geneva_top.func.sdc \
		$(TILE)/views/$(TILE_NAME)_slow.lib FORCE
	@$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/logs
	SYNTH_TOP=$(TOP_MODULE) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=$(TILE_NAME) \
	SYNTH_LIBERTY=$(TOP_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	SYNTH_BLOCK_LIBERTY="$(TOP_KIT)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(TILE)/views/$(TILE_NAME)_slow.lib" \
	SYNTH_TECH_LEF=$(TOP_KIT)/lef/sg13g2_tech.lef \
	SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*" \
	SYNTH_SDC=constraints/geneva_top.func.sdc SYNTH_STAGES=$(TOP)/synth_stages \
	SYNTH_REPORTS=$(TOP)/reports SYNTH_NETLIST=$@ \
	$(SYNTH_RUN) > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

# layout stages, each from the database of the one before
define top_stage
$(TOP)/stamps/$(1): $(2) $(3) $(TOP_COMMON) FORCE
	@$$(stamp)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(PNR_RUN) $(firstword $(2)) > $(TOP)/logs/$(1).log 2>&1 || { tail -30 $(TOP)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_floorplan,flow/common/floorplan.tcl flow/top/floorplan.tcl flow/top/floorplan_parts.tcl flow/top/floorplan_row.tcl,$(TOP)/1_synth.v $(TOP_TILE_VIEWS)))
$(eval $(call top_stage,3_scan,flow/common/scan.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call top_stage,4_pdn,flow/top/pdn.tcl flow/top/strips.tcl,$(TOP)/3_scan.odb))
$(eval $(call top_stage,5_place,flow/common/place.tcl flow/common/spares.tcl flow/common/spare_sites.py \
	flow/top/bist_repeaters.tcl,$(TOP)/4_pdn.odb))
$(eval $(call top_stage,6_cts,flow/common/cts.tcl flow/top/clock.tcl,$(TOP)/5_place.odb))
$(eval $(call top_stage,7_groute,flow/common/groute.tcl flow/top/mouth_capacity.tcl flow/top/mouth_stacks.tcl flow/top/tile_input_diodes.tcl \
	flow/top/sram_pin_buffers.tcl,$(TOP)/6_cts.odb))
$(eval $(call top_stage,8_droute,flow/common/droute.tcl,$(TOP)/7_groute.odb))
$(eval $(call top_stage,9_eco,flow/top/eco.tcl,$(TOP)/8_droute.odb))
$(eval $(call top_stage,final,flow/common/finish.tcl,$(TOP)/9_eco.odb))

# written beside the database by the same stage; the empty recipe has make
# look at their dates again, so that the GDS and the views follow them
$(TOP)/5_place.def: $(TOP)/5_place.odb ;
$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

# layout merged with the cells, the SRAMs and the tile
$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds $(TILE)/views/$(TILE_NAME).lef flow/common/gds.py
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/gds.py $(TOP)/final.def $@ \
		$(TOP_KIT)/lef/$(TOP_SRAM).lef $(TILE)/views/$(TILE_NAME).lef $(TOP_SRAM_GDS) $(TILE)/final.gds \
		> $(TOP)/logs/gds.log 2>&1 || { tail -20 $(TOP)/logs/gds.log; exit 1; }

# hand-off views: the abstract, and one timing model per corner, each in a session of its own
$(TOP)/views/$(TOP_MODULE).sdc: constraints/geneva_top.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP)/views/$(TOP_MODULE).lef: $(TOP)/final.odb flow/common/views.tcl flow/common/pin_antennas.tcl $(TOP_COMMON)
	$(TOP_ENV) VIEW=abstract $(PNR_RUN) flow/common/views.tcl > $(TOP)/logs/views_abstract.log 2>&1 \
		|| { tail -20 $(TOP)/logs/views_abstract.log; exit 1; }

$(TOP)/views/$(TOP_MODULE)_%.lib: $(TOP)/final.odb $(TOP)/views/$(TOP_MODULE).sdc flow/common/views.tcl $(TOP_COMMON)
	$(TOP_ENV) VIEW=$* $(PNR_RUN) flow/common/views.tcl > $(TOP)/logs/views_$*.log 2>&1 \
		|| { tail -20 $(TOP)/logs/views_$*.log; exit 1; }

# each mode and corner of a stage timed in a session of its own, with the mode's constraints
TOP_TIMING_STAGE ?= final
timing-top: $(TOP)/$(TOP_TIMING_STAGE).odb
	@for mode in func shift; do for corner in slow fast; do \
		$(TOP_ENV) STAGE=$(TOP_TIMING_STAGE) MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/common/timing.tcl \
			> $(TOP)/logs/timing_$(TOP_TIMING_STAGE)_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(TOP)/logs/timing_$(TOP_TIMING_STAGE)_$${mode}_$$corner.log; exit 1; }; \
		grep '^timing:' $(TOP)/logs/timing_$(TOP_TIMING_STAGE)_$${mode}_$$corner.log; \
	done; done

# layout picture
$(TOP)/final.png: $(TOP)/final.def $(TILE)/views/$(TILE_NAME).lef flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_LEFS="$(TOP_KIT)/lef/$(TOP_SRAM).lef $(TILE)/views/$(TILE_NAME).lef" \
		$(OPENROAD) flow/common/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
		|| { tail -5 $(TOP)/logs/picture.log; exit 1; }

# sign-off
signoff-top: top
	signoff run signoff/$(TOP_NAME).toml -j $(THREADS) --out build/signoff-run/$(TOP_NAME)

early-top: $(TOP)/5_place.def
	signoff run signoff/$(TOP_NAME).toml -j $(THREADS) --early $(TOP)/5_place.def --out build/signoff-run/$(TOP_NAME)-early

# the routed netlist against the RTL, tiles and SRAMs compared at their pins
.PHONY: equiv-top
equiv-top: $(TOP)/final.v
	$(call equiv_check,$(TOP_MODULE),$(TOP_RTL),$(TOP)/final.v,$(TOP)/equiv,clk_core clk_ring,scan_en scan_mode,scan_out,$(TILE_NAME),$(TOP_KIT)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib)

# nets at the mouths of the pair strips, at a stage of the layout
TOP_MOUTH_STAGE ?= 7_groute
.PHONY: mouths-top
mouths-top: $(TOP)/$(TOP_MOUTH_STAGE).odb
	$(TOP_ENV) STAGE=$(TOP_MOUTH_STAGE) $(PNR_RUN) flow/top/mouths.tcl 2>&1 | grep '^mouths:'

# the worst setup path of each class of the top's paths, at the slow corner of a stage; a report, not a check
.PHONY: path-classes-top
path-classes-top: $(TOP)/$(TOP_TIMING_STAGE).odb
	@$(TOP_ENV) STAGE=$(TOP_TIMING_STAGE) MODE=func CORNER=slow TIMING_REPORT=flow/top/path_classes.tcl \
		$(PNR_RUN) flow/common/timing.tcl 2>&1 | grep '^path class:\|rror'

# the worst SRAM read of each pair, at both corners of a stage; a report, not a check
.PHONY: sram-reads
sram-reads: $(TOP)/$(TOP_TIMING_STAGE).odb
	@for corner in slow fast; do \
		$(TOP_ENV) STAGE=$(TOP_TIMING_STAGE) MODE=func CORNER=$$corner TIMING_REPORT=flow/top/sram_reads.tcl \
			$(PNR_RUN) flow/common/timing.tcl 2>&1 | grep '^sram reads:\|^sram inputs:\|rror' || exit 1; \
	done
