# ------------------------------------------------------------------------------
# eco.mk   Patched copy and sign-off of revision 1.2
# ------------------------------------------------------------------------------

ECO_DIR     := build/busia_anc_eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_KEYS    := $(ECO_DIR)/keys
ECO_SIGNOFF := signoff/busia_anc_eco.toml

.PHONY: eco-source eco-synth eco-bench-checks eco-early clean-eco

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Applied in this order, each with patch -p1 in the copy
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/testbench.patch eco/cases.patch

ECO_COPIED  := $(shell find rtl tb tests model -path '*/__pycache__' -prune -o -type f -print | sort) design.json
ECO_JSON    := $(ECO_SOURCE)/design.json

$(ECO_KEYS)/source.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk; echo '$(ECO_PATCHES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sign-off reads design.json's paths from the repository's root, so the
# copy's design.json is made to name the copy. The patched testbench finds
# its cases through +cases. A patch may add bench runs, so this comes last.
ECO_POINT_JSON := python3 -c 'import json, sys; \
    source = sys.argv[1]; \
    path = source + "/design.json"; \
    design = json.load(open(path)); \
    bench = design["bench"]; \
    inside = lambda names: [source + "/" + name for name in names]; \
    design.update(files=inside(design["files"]), inc=inside(design["inc"]), model=source + "/" + design["model"]); \
    bench.update(files=inside(bench["files"]), inc=inside(bench["inc"]), data=inside(bench["data"]), \
                 plusargs=[entry + " +cases=" + source + "/tests/cases/" for entry in bench["plusargs"]]); \
    open(path, "w").write(json.dumps(design, indent=2) + "\n")'

# Patches must apply exactly, without fuzz. A missing patch or a rejected
# hunk removes the copy and fails.
$(ECO_JSON): $(ECO_KEYS)/source.key
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    test -f $$patch || { echo "eco-source: $$patch is missing"; rm -rf $(ECO_SOURCE); exit 1; }; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_SOURCE) -i "$$(realpath $$patch)" || \
	        { echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	@$(ECO_POINT_JSON) $(ECO_SOURCE) || { rm -rf $(ECO_SOURCE); exit 1; }

eco-source: $(ECO_JSON)

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The equivalence reference of the change. It is 1.1's synthesis, with its
# script and settings, run on the patched sources into the ECO's folder. The
# rule stays out of that inner make, which has its own rule for the netlist.
ECO_SYNTH := $(ECO_DIR)/synth.v
ECO_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_JSON)"))["files"]))')

ifneq ($(BUILD_DIR),$(ECO_DIR))
$(ECO_SYNTH): $(ECO_JSON) FORCE
	+@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_SOURCES="$(ECO_RTL)" THREADS=$(THREADS) synth
endif

eco-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Sign-off of revision 1.2
# ------------------------------------------------------------------------------

eco-bench-checks: $(ECO_JSON)
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff_eco_function

# The change's stage writes the DEF beside its database.
eco-early: $(ECO_JSON) $(ECO_DIR)/6_final.odb
	signoff run $(ECO_SIGNOFF) --early $(ECO_DIR)/6_final.def -j $(THREADS) --out build/signoff_eco_early

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

clean: clean-eco

clean-eco:
	rm -rf $(ECO_DIR) build/signoff_eco_function build/signoff_eco_early
