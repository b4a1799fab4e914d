GRADE_PATCHES = $(GENEVA16_PATCHES) geneva16_165/rtl.patch

.PHONY: geneva16_165 signoff-geneva16_165

# the derivative's sources with the grade's tile name and timing changes on top
$(eval $(call patched_sources,geneva16_165,$(GRADE_PATCHES),--tile-module geneva16_165_tile))

# both levels through the derivative's flow at the grade's period
geneva16_165: geneva16_165-sources
	$(MAKE) --no-print-directory CONFIG=geneva16_165 tile top

signoff-geneva16_165: geneva16_165
	signoff run signoff/geneva16_165_tile.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff-run/geneva16_165_tile
	signoff run signoff/geneva16_165_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff-run/geneva16_165_top

# the README's layout picture, the grade top's, scaled down from its own
doc/geneva16_165_layout.png: build/geneva16_165_top/final.png
	convert $< -resize 600x -colors 64 $@
