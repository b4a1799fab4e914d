GENEVA16_PATCHES = geneva16/rtl.patch eco/dac_range_tb.patch geneva16/tb.patch
GENEVA16_INPUTS := $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/*/*.v tb/*/*.sv) design.json designs/geneva_tile.json

# The sources of a configuration in a copy of its own, with its patches
# applied in order, and its design descriptions.
# $(call patched_sources,CONFIG,PATCHES,DESIGN_OPTIONS)
define patched_sources
CLEAN_DIRS += build/$(1) build/$(1)_tile build/$(1)_top
.PHONY: $(1)-sources

build/$(1)/stamps/sources: $$(GENEVA16_INPUTS) $(2) geneva16/design.py FORCE
	@$$(call stamp_with,options $(3))

build/$(1)/design.json: build/$(1)/stamps/sources
	rm -rf build/$(1)/src && mkdir -p build/$(1)/src
	cp -r rtl tb build/$(1)/src/
	for patch in $(2); do patch -s -p1 -d build/$(1)/src < $$$$patch || exit 1; done
	$$(PYTHON) geneva16/design.py --source build/$(1)/src/ --top $$@ --tile build/$(1)/tile.json $(3)

build/$(1)/tile.json: build/$(1)/design.json ;
build/$(1)/src/%: build/$(1)/design.json ;

$(1)-sources: build/$(1)/design.json
endef

# Both levels of a configuration through the same flow, in build folders of
# their own, their sign-off, and the layout picture of its top for the
# documents, scaled down from its own.
# $(call configuration_targets,CONFIG)
define configuration_targets
.PHONY: $(1) signoff-$(1)

$(1): $(1)-sources
	$$(MAKE) --no-print-directory CONFIG=$(1) tile top

signoff-$(1): $(1)
	signoff run signoff/$(1)_tile.toml -j 8 $$(SIGNOFF_FLAGS) --out build/signoff-run/$(1)_tile
	signoff run signoff/$(1)_top.toml -j 8 $$(SIGNOFF_FLAGS) --out build/signoff-run/$(1)_top

doc/$(1)_layout.png: build/$(1)_top/final.png
	convert $$< -resize 600x -colors 64 $$@
endef

# the sources with the size, the names and the DAC range changed; the bench
# takes the DAC cases and model of release 1.2 as they are
$(eval $(call patched_sources,geneva16,$(GENEVA16_PATCHES)))
$(eval $(call configuration_targets,geneva16))
