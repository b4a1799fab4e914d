CLIP_PATCHES = eco/clip_flag_rtl.patch eco/clip_flag_model.patch eco/clip_flag_tb.patch
CLIP_BENCH = eco/clip_flag_bench.txt

# The derivative's sources with the DAC clip flag, and the grade's, whose
# tile name applies last. The bench adds the flag's runs to the released ones.
$(eval $(call patched_sources,geneva16_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES),--bench-list $(CLIP_BENCH)))
$(eval $(call patched_sources,geneva16_165_eco,$(GENEVA16_PATCHES) $(CLIP_PATCHES) geneva16_165/rtl.patch,--tile-module geneva16_165_tile --bench-list $(CLIP_BENCH)))
build/geneva16_eco/stamps/sources build/geneva16_165_eco/stamps/sources: $(CLIP_BENCH)
