ECO = build/geneva_top_eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/dac_range_rtl.patch eco/dac_range_tb.patch
ECO_BENCH := $(wildcard tb/*.sv tb/*.f)
CLEAN_DIRS += $(ECO)

.PHONY: eco eco-sources signoff-eco equiv-eco

# The top with the DAC range is laid out from its own sources through the
# top's flow, beside the base and with its tile. The range's metal-only ECO
# script, with which release 1.2 was made, runs at the commit that the
# release note names.
ECO_MAKE = TOP_NAME=geneva_top_eco TOP_SRC=$(ECO_SRC)/

eco: eco-sources
	$(MAKE) --no-print-directory $(ECO_MAKE) top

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

signoff-eco: eco
	signoff run signoff/geneva_top_eco.toml -j $(THREADS) --out build/signoff-run/geneva_top_eco

# the netlist against the changed RTL, tiles and SRAMs compared at their pins
equiv-eco: eco-sources
	$(MAKE) --no-print-directory $(ECO_MAKE) equiv-top
