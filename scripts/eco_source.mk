# ==============================================================================
# eco_source.mk : patched sources and bench of a metal revision
# ==============================================================================

# A metal revision is named on the command line (METAL_ECO=release-1.4.1) and
# consists of eco/NAME.tcl, the change on the routed base, and eco/NAME.patch,
# its RTL, model and case changes.
METAL_ECO   ?=
ECO_DIR     := build/ventoux_mac_eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCH   := eco/$(METAL_ECO).patch
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_TRACKED := $(shell git ls-files rtl model tests tb design.json 2>/dev/null)

.PHONY: eco-source eco-bench

eco-source: $(ECO_SOURCE)/design.json

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/source: FORCE
	@if [ -z "$(METAL_ECO)" ] || [ ! -f "$(ECO_PATCH)" ]; then \
	    echo "no metal revision: name one whose patch is in eco/, as METAL_ECO=NAME"; exit 1; fi
	@mkdir -p $(@D)
	$(call stamp,$(ECO_TRACKED) $(ECO_PATCH) scripts/eco_source.mk,ECO_SOURCE METAL_ECO)

# The copy holds the tracked files alone, so nothing built or cached in the
# working tree reaches it. A patch that needs an offset or fuzz fails, because
# the base it was made for is frozen.
$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/source
	@if [ -z "$(ECO_TRACKED)" ]; then echo "eco-source: no tracked sources, git ls-files found none"; exit 1; fi
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	@echo "copying $(words $(ECO_TRACKED)) tracked files to $(ECO_SOURCE)"
	@cp --parents $(ECO_TRACKED) $(ECO_SOURCE)/

	@echo "patch -p1 < $(ECO_PATCH)"
	@log=$$(patch -p1 -d $(ECO_SOURCE) --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    < $(ECO_PATCH) 2>&1) || { echo "$$log"; echo "eco-source: $(ECO_PATCH) does not apply"; exit 1; }; \
	echo "$$log"; \
	if grep -q -i -E 'offset|fuzz' <<< "$$log"; then echo "eco-source: $(ECO_PATCH) does not apply cleanly"; exit 1; fi

	cd $(ECO_SOURCE) && python3 model/test_model.py
	rm -rf $(ECO_SOURCE)/tests/cases
	cd $(ECO_SOURCE) && python3 model/gen_cases.py

	python3 -c 'import json, sys; \
	    source, target = sys.argv[1:]; \
	    design = json.load(open("design.json")); \
	    bench = design["bench"]; \
	    prefixed = lambda paths: [source + "/" + path for path in paths]; \
	    design.update(files=prefixed(design["files"]), inc=prefixed(design["inc"]), model=source + "/" + design["model"]); \
	    bench.update(files=prefixed(bench["files"]), inc=prefixed(bench["inc"]), data=prefixed(bench["data"])); \
	    bench["plusargs"] = [entry + " +cases=" + source + "/tests/cases" for entry in bench["plusargs"]]; \
	    json.dump(design, open(target, "w"), indent=2)' $(ECO_SOURCE) $@.new
	mv $@.new $@

# ------------------------------------------------------------------------------
# Bench on the patched RTL and cases
# ------------------------------------------------------------------------------

eco-bench: $(ECO_SOURCE)/design.json
	bash tools/run_bench_design.sh $< $(ECO_DIR)/bench
