GENEVA16 = build/geneva16
GENEVA16_SRC = $(GENEVA16)/src
GENEVA16_PATCHES = geneva16/rtl.patch eco/dac_range_tb.patch geneva16/tb.patch
GENEVA16_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*/*.v tb/*/*.sv) design.json designs/geneva_tile.json
CLEAN_DIRS += $(GENEVA16) build/geneva16_tile build/geneva16_top

.PHONY: geneva16 geneva16-sources signoff-geneva16

# the sources with the size, the names and the DAC range changed, in a copy;
# the bench takes the DAC cases and model of release 1.2 as they are
$(GENEVA16)/stamps/sources: $(GENEVA16_INPUTS) $(GENEVA16_PATCHES) geneva16/design.py FORCE
	@$(stamp)

$(GENEVA16)/design.json: $(GENEVA16)/stamps/sources
	rm -rf $(GENEVA16_SRC) && mkdir -p $(GENEVA16_SRC)
	cp -r rtl tb $(GENEVA16_SRC)/
	for patch in $(GENEVA16_PATCHES); do patch -s -p1 -d $(GENEVA16_SRC) < $$patch || exit 1; done
	$(PYTHON) geneva16/design.py --source $(GENEVA16_SRC)/ --top $@ --tile $(GENEVA16)/tile.json

$(GENEVA16)/tile.json: $(GENEVA16)/design.json ;
$(GENEVA16_SRC)/%: $(GENEVA16)/design.json ;

geneva16-sources: $(GENEVA16)/design.json

# both levels through the same flow, in build folders of their own
geneva16: geneva16-sources
	$(MAKE) --no-print-directory CONFIG=geneva16 tile top

signoff-geneva16: geneva16
	signoff run signoff/geneva16_tile.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff-run/geneva16_tile
	signoff run signoff/geneva16_top.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff-run/geneva16_top

# the README's layout picture, the derivative top's, scaled down from its own
doc/geneva16_layout.png: build/geneva16_top/final.png
	convert $< -resize 600x -colors 64 $@
