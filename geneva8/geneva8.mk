# the derivative's sources and the DAC clip flag as ordinary RTL, at two
# scatterers per tile, with the names of both levels changed, and the bench's
# runs that assumed four or more scatterers per tile made to hold at two
GENEVA8_PATCHES = $(GENEVA16_PATCHES) $(CLIP_PATCHES) geneva8/rtl.patch geneva8/tb.patch

$(eval $(call patched_sources,geneva8,$(GENEVA8_PATCHES),--tile-module geneva8_tile --top-module geneva8_top))
$(eval $(call configuration_targets,geneva8))
