GRADE_PATCHES = $(GENEVA16_PATCHES) geneva16_165/rtl.patch

# the derivative's sources with the grade's tile name on top, through the
# derivative's flow at the grade's period
$(eval $(call patched_sources,geneva16_165,$(GRADE_PATCHES),--tile-module geneva16_165_tile --core-period $(CORE_PERIOD_geneva16_165)))
$(eval $(call configuration_targets,geneva16_165))
