CLIP_PATCHES = eco/clip_flag_rtl.patch eco/clip_flag_model.patch eco/clip_flag_tb.patch eco/clip_event_register.patch

# The derivative's sources with the DAC clip flag, and the grade's, whose
# tile name applies last. The bench keeps the released runs; the flag's own
# runs stand in the sign-off configurations as a further bench.
$(eval $(call patched_sources,geneva16_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES)))
$(eval $(call patched_sources,geneva16_165_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES) geneva16_165/rtl.patch,--tile-module geneva16_165_tile --core-period $(CORE_PERIOD_geneva16_165)))

# Each 16-target top with the flag is laid out from its own sources through
# the top's flow, beside its configuration's top and with its tile. The flag's
# metal-only ECO scripts, with which release 1.5 was made, run at the commit
# that the release note names.
CLIP_LEVELS = geneva16_top_eco geneva16_165_top_eco

# $(call clip_level,LEVEL,CONFIG)
define clip_level
.PHONY: $(1) $(1)-layout equiv-$(1) signoff-$(1)

$(1)_MAKE = CONFIG=$(2) TOP_NAME=$(1) TOP_SRC=build/$(2)_eco/src/
$(1)_RTL = $$(addprefix build/$(2)_eco/src/,$$(shell $$(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# the configuration's tile is built first
$(1):
	$$(MAKE) --no-print-directory $(2)
	$$(MAKE) --no-print-directory $(1)-layout

$(1)-layout: $(2)_eco-sources
	$$(MAKE) --no-print-directory $$($(1)_MAKE) top

equiv-$(1): $(2)_eco-sources
	$$(MAKE) --no-print-directory $$($(1)_MAKE) equiv-top

signoff-$(1): $(1)
	signoff run signoff/$(1).toml -j $$(THREADS) $$(SIGNOFF_FLAGS) --out build/signoff-run/$(1)
endef

$(eval $(call clip_level,geneva16_top_eco,geneva16))
$(eval $(call clip_level,geneva16_165_top_eco,geneva16_165))
