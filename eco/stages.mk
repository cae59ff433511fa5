# ------------------------------------------------------------------------------
# stages.mk   Change stage of revision 1.2 and its proofs
# ------------------------------------------------------------------------------

# ECO_DIR, ECO_SOURCE, ECO_KEYS and ECO_SIGNOFF come from eco.mk.
ECO_BASE_DIR := build/$(DESIGN)

.PHONY: eco eco-stage eco-select eco-views

# The flow's own rules build the change's GDS and views in a make of their
# own with BUILD_DIR set to the change's folder, which needs none of these.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# ------------------------------------------------------------------------------
# Change stage
# ------------------------------------------------------------------------------

# The stage starts from release 1.1's final database, which make rebuilds
# with the unchanged flow where it is missing.
KEY_FILES_8_1_eco  := $(FLOW_COMMON) $(CORNER_FILES) eco/eco.tcl eco/netlist.tcl $(SDC_INPUTS) \
                      $(ECO_BASE_DIR)/6_final.odb $(ECO_BASE_DIR)/spare_map.txt
KEY_VALUES_8_1_eco := $(PNR_VALUES) $(FAST_LIBS)

$(ECO_KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_FILES_$*); echo '$(KEY_VALUES_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-stage: $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_final.odb: private BUILD_DIR := $(ECO_DIR)
$(ECO_DIR)/6_final.odb: $(ECO_KEYS)/8_1_eco.key $(ECO_BASE_DIR)/6_final.odb
	@rm -f $(ECO_DIR)/reports/6_final_summary.rpt
	$(call run_stage,8_1_eco,ECO_BASE_DIR=$(ECO_BASE_DIR) $(PNR_RUN) eco/eco.tcl)
	@cat $(ECO_DIR)/reports/6_final_summary.rpt

# GDS, picture and hand-off views of the change come from the flow's own
# rules, run on the change's folder with its database taken as built.
ECO_MAKE = $(MAKE) -j 1 --no-print-directory BUILD_DIR=$(ECO_DIR) SIGNOFF=$(ECO_SIGNOFF) \
           -o $(ECO_DIR)/6_final.odb

# That make takes the database as it stands, so the GDS and views are
# removed first whenever the database's content has changed.
eco-views: $(ECO_DIR)/6_final.odb
	@sha256sum $(ECO_DIR)/6_final.odb > $(ECO_KEYS)/database.key.new
	@if ! cmp -s $(ECO_KEYS)/database.key.new $(ECO_KEYS)/database.key; then \
	    rm -f $(ECO_DIR)/6_final.gds $(ECO_DIR)/views/files.txt $(ECO_DIR)/6_final.png; \
	    mv $(ECO_KEYS)/database.key.new $(ECO_KEYS)/database.key; \
	else rm $(ECO_KEYS)/database.key.new; fi
	@$(ECO_MAKE) gds views
	@cp $(ECO_DIR)/eco_changes.txt $(ECO_DIR)/views/$(DESIGN)_changes.txt

eco: eco-views

# ------------------------------------------------------------------------------
# New paths
# ------------------------------------------------------------------------------

# The new registers' clock arrival beside the register unit's, and the setup
# and hold of every path through a net of the change, in func and bist at the
# slow and fast corners, on the change's hand-off parasitics.
ECO_VIEWS      := $(ECO_DIR)/views
NEW_PATHS_DIR  ?= build/eco_new_paths

.PHONY: eco-new-paths

eco-new-paths: eco-views
	@rm -rf $(NEW_PATHS_DIR)
	@mkdir -p $(NEW_PATHS_DIR)
	@for entry in slow_1p08V_125C:SLOW_LIBS fast_1p32V_m40C:FAST_LIBS; do \
	    corner=$${entry%%:*}; \
	    if [ $${entry#*:} = SLOW_LIBS ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    for mode in func bist; do \
	        REPORT_DB=$(ECO_DIR)/6_final.odb REPORT_SPEF=$(ECO_VIEWS)/$(DESIGN)_$$corner.spef \
	        REPORT_LIBS="$$libs" REPORT_CORNER=$$corner REPORT_MODE=$$mode \
	        REPORT_OUT=$(NEW_PATHS_DIR)/$${mode}_$$corner.txt \
	        $(PNR_RUN) eco/new_paths.tcl > $(NEW_PATHS_DIR)/$${mode}_$$corner.log 2>&1 || \
	            { tail -5 $(NEW_PATHS_DIR)/$${mode}_$$corner.log; echo "eco-new-paths: $$mode $$corner failed"; exit 1; }; \
	        grep '^new paths:' $(NEW_PATHS_DIR)/$${mode}_$$corner.log; \
	    done; \
	done

# ------------------------------------------------------------------------------
# Limit select
# ------------------------------------------------------------------------------

# The select of the gain update's G_MAX arm, found in release 1.1's final
# netlist, is proved equal to the patched RTL's limit with the restart taken
# out. The RTL side is the patched RTL with that term as one more output and
# its registers cut into inputs; the netlist side is the select's fan-in up to
# the same registers. The fault run inverts the netlist side.
SELECT_DIR     := $(ECO_DIR)/select
SELECT_SOURCES  = $(filter-out $(ECO_SOURCE)/rtl/busia_anc.sv,$(addprefix $(ECO_SOURCE)/,$(RTL_SOURCES)))
SELECT_OUTPUTS := smp_out_valid smp_out_data ring_dout ring_irq scan_out

.PHONY: eco-select eco-select-fault

eco-select eco-select-fault: private BUILD_DIR := $(ECO_DIR)
eco-select eco-select-fault: $(ECO_BASE_DIR)/6_final.odb $(ECO_SOURCE)/design.json
	@rm -rf $(SELECT_DIR)
	@mkdir -p $(SELECT_DIR)/in $(SELECT_DIR)/logs
	$(call run_stage,8_2_select_top,tclsh eco/select_top.tcl $(ECO_SOURCE)/rtl/busia_anc.sv \
	    $(SELECT_DIR)/busia_anc_select.sv)
	$(call run_stage,8_3_select_reference,$(SYNTH_REF) $(addprefix --remove-port ,$(SELECT_OUTPUTS)) \
	    -o $(SELECT_DIR)/reference_full.v $(SELECT_SOURCES) $(SELECT_DIR)/busia_anc_select.sv)
	@cp $(SELECT_DIR)/reference_full.v.boxes $(SELECT_DIR)/in/reference.v.boxes
	$(call run_stage,8_4_select_cut,tclsh eco/cut_registers.tcl $(SELECT_DIR)/reference_full.v \
	    $(SELECT_DIR)/in/reference.v $(SELECT_DIR)/registers.txt $(DESIGN))
	$(call run_stage,8_5_select_cone,ECO_BASE_DIR=$(ECO_BASE_DIR) SELECT_DIR=$(SELECT_DIR) \
	    SELECT_REFERENCE=$(SELECT_DIR)/in/reference.v SELECT_REGISTERS=$(SELECT_DIR)/registers.txt \
	    $(PNR_RUN) eco/select_probe.tcl)
	@mv $(SELECT_DIR)/cone.v $(SELECT_DIR)/in/cone.v
	@head -3 $(SELECT_DIR)/select.txt
	$(call run_stage,8_6_select_prepare,EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/cone_equiv_prepare.tcl $(SELECT_DIR))
	@if [ $@ = eco-select-fault ]; then \
	    sed -i 's/^\(  assign gain_limit_select = \)\(~\?\)/\1~\2/; s/= ~~/= /' $(SELECT_DIR)/in/cone.v; \
	    grep '^  assign gain_limit_select' $(SELECT_DIR)/in/cone.v; fi
	@status=0; (cd $$(realpath $(SELECT_DIR)) && $(EQUIV_RUN) job.yaml) > $(SELECT_DIR)/logs/equiv.log 2>&1 || status=$$?; \
	tail -1 $(SELECT_DIR)/logs/equiv.log; \
	if [ $@ = eco-select ]; then \
	    test $$status -eq 0 && echo "eco-select: the select equals the patched RTL's limit" || \
	        { echo "eco-select: no proof (exit $$status)"; exit 1; }; \
	else \
	    test $$status -eq 1 && echo "eco-select-fault: the inverted select was caught" || \
	        { echo "eco-select-fault: the inverted select was not caught (exit $$status)"; exit 1; }; \
	fi

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

# The changed GDS may differ from the base on Metal1 to Metal5 and Via1 to
# Via4 only. Every layer that differs goes into the mask change list.
BASE_GDS       ?= $(ECO_BASE_DIR)/6_final.gds
ECO_GDS        ?= $(ECO_DIR)/6_final.gds
MASK_LIST      ?= $(ECO_DIR)/views/$(DESIGN)_mask_changes.txt
BASE_LAYER_DIR ?= build/base_layers
LAYER_NAMES     = $(KLAYOUT_TECH)/tech/sg13g2.lyp
COMPARE_LAYERS  = klayout -b -r scripts/compare_layers.py -rd layer_names=$(LAYER_NAMES) -rd threads=4
PLANT_SHAPE     = klayout -b -r tests/plant_shape.py -rd layer_names=$(LAYER_NAMES)

# Planted copies of the base GDS, each LAYER:CELL:OUTCOME:RULE. The shape goes
# into CELL (top for the top cell), and the list must show RULE for LAYER.
BASE_LAYER_FAULTS := TopMetal1:top:fail:compared Activ:top:fail:compared \
                     GatPoly:sg13g2_inv_1:fail:compared Metal3:top:pass:allowed 250/0:top:fail:-

.PHONY: check-base-layers check-base-layers-fault

check-base-layers: eco-views
	$(COMPARE_LAYERS) -rd base=$(BASE_GDS) -rd changed=$(ECO_GDS) -rd out=$(MASK_LIST)

check-base-layers-fault: $(ECO_BASE_DIR)/6_final.gds
	mkdir -p $(BASE_LAYER_DIR)
	rm -f $(BASE_LAYER_DIR)/missing.gds
	if $(COMPARE_LAYERS) -rd base=$(BASE_GDS) -rd changed=$(BASE_LAYER_DIR)/missing.gds \
	    -rd out=$(BASE_LAYER_DIR)/missing.txt > $(BASE_LAYER_DIR)/missing.log 2>&1; then \
	    echo "a missing GDS was not caught"; exit 1; fi
	grep "^BASE LAYERS FAIL: cannot read" $(BASE_LAYER_DIR)/missing.log
	for fault in $(BASE_LAYER_FAULTS); do \
	    IFS=: read layer cell outcome rule <<< "$$fault"; \
	    name=$$(tr / _ <<< "$$layer"); copy=$(BASE_LAYER_DIR)/$$name.gds; \
	    [ $$cell = top ] && cell=; \
	    $(PLANT_SHAPE) -rd source=$(BASE_GDS) -rd out=$$copy -rd layer=$$layer -rd size=0.2 -rd cell=$$cell || exit 1; \
	    if $(COMPARE_LAYERS) -rd base=$(BASE_GDS) -rd changed=$$copy -rd out=$(BASE_LAYER_DIR)/$$name.txt \
	        > $(BASE_LAYER_DIR)/$$name.log 2>&1; then result=pass; else result=fail; fi; \
	    tail -1 $(BASE_LAYER_DIR)/$$name.log; \
	    [ $$result = $$outcome ] || { echo "$$layer: the check gave $$result, not $$outcome"; exit 1; }; \
	    if [ $$rule = - ]; then \
	        grep -q "^BASE LAYERS FAIL: layers unknown to the kit: $$layer$$" $(BASE_LAYER_DIR)/$$name.log || \
	            { echo "$$layer: not reported as unknown"; exit 1; }; \
	    else \
	        grep -E "^$$layer +[^ ]+ +[0-9/]+ +$$rule " $(BASE_LAYER_DIR)/$$name.txt || \
	            { echo "$$layer: not listed as $$rule"; exit 1; }; \
	    fi; \
	done
	@echo "check-base-layers-fault: every planted case gave its outcome"

# ------------------------------------------------------------------------------
# Sign-off of the change
# ------------------------------------------------------------------------------

# The change's own checks, and the project's checks of the final database run
# on the change's database, each into a folder of its own.
ECO_CHECKS    := eco-select eco-select-fault eco-new-paths check-base-layers check-base-layers-fault \
                 eco-ir-steady eco-overflow
ECO_DB_CHECKS := scan-shift reset-check-final check-floorplan-final clock-report check-outline
ECO_DB_DIRS   := SCAN_SHIFT_DIR=build/eco_scan_shift RESET_CHECK_DIR=build/eco_reset_check \
                 CLOCK_REPORT_DIR=build/eco_clock_report OUTLINE_DIR=build/eco_outline CHECK_DIR=build/eco_checks

.PHONY: eco-db-checks signoff-eco eco-equiv eco-ir-steady eco-overflow

# Overflow of a fresh global route of the changed netlist, judged as the
# flow's global-route stage judges its own.
eco-overflow: private BUILD_DIR := $(ECO_DIR)
eco-overflow: $(ECO_DIR)/6_final.odb
	$(call run_stage,8_7_overflow,$(PNR_RUN) eco/overflow.tcl)
	@$(ROUTE_OVERFLOW) $(ECO_DIR)/logs/8_7_overflow.log $(ECO_DIR)/reports/6_eco_overflow.rpt
	@cat $(ECO_DIR)/reports/6_eco_overflow.rpt

# Power and drop of the steady-state functional step on the change's layout,
# as make ir-steady gives them for 1.1.
eco-ir-steady: eco-views
	signoff run $(ECO_SIGNOFF) -j $(THREADS) --only power,ir --out build/eco_ir_steady \
	    -D "power_workload=test=workload,cases= +case=steady" \
	    -D power_mode=func -D power_window=window

# Sign-off's own equivalence of the changed netlist with the patched RTL's
# synthesis, which CI runs without the rest of sign-off.
eco-equiv: eco-synth $(ECO_DIR)/6_final.odb
	signoff run $(ECO_SIGNOFF) --only equiv -j $(THREADS) --out build/signoff_eco_equiv

eco-db-checks: eco-views
	@$(ECO_MAKE) -k $(ECO_DB_CHECKS) $(ECO_DB_DIRS)

signoff-eco: eco-synth eco-views
	status=0; signoff run $(ECO_SIGNOFF) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff_eco || status=$$?; \
	$(MAKE) -j 1 -k $(ECO_CHECKS) eco-db-checks || status=1; \
	exit $$status

endif
