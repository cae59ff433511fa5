# ------------------------------------------------------------------------------
# grade_paths.mk   Setup paths of the core clock by group
# ------------------------------------------------------------------------------

# The setup endpoints of clk by group, the SRAM reads and enables, and the
# path groups, on a routed layout at the slow corner in func and bist, one
# session a mode. GRADE_DEF and GRADE_SPEF may name another layout and its
# slow-corner parasitics, and GRADE_PERIOD the other grade's 8.695 ns.
GRADE_DIR     ?= $(BUILD_DIR)
GRADE_DEF     ?= $(GRADE_DIR)/6_final.def
GRADE_SPEF    ?= $(GRADE_DIR)/views/$(DESIGN)_slow_1p08V_125C.spef
GRADE_PERIOD  ?= 7.692
GRADE_LIMIT   ?= 0.50
GRADE_MODES   ?= func bist
GRADE_THREADS ?= 4
GRADE_OUT_DIR ?= build/grade_paths
GRADE_NAME    ?= grade_paths

.PHONY: grade-paths $(GRADE_MODES:%=grade-paths-%)

grade-paths: $(GRADE_MODES:%=grade-paths-%)

$(GRADE_MODES:%=grade-paths-%): grade-paths-%:
	@mkdir -p $(GRADE_OUT_DIR)
	@GRADE_LEFS="$(TECH_LEF) $(CELL_LEFS)" GRADE_LIBS="$(SLOW_LIBS)" GRADE_SDC=constraints/$*.sdc \
	GRADE_DEF=$(GRADE_DEF) GRADE_SPEF=$(GRADE_SPEF) CORE_PERIOD_NS=$(GRADE_PERIOD) GRADE_LIMIT=$(GRADE_LIMIT) \
	GRADE_OUT=$(GRADE_OUT_DIR)/$(GRADE_NAME)_$*.txt \
	openroad -no_init -no_splash -threads $(GRADE_THREADS) -exit scripts/grade_paths.tcl \
	    > $(GRADE_OUT_DIR)/$(GRADE_NAME)_$*.log 2>&1 || \
	    { tail -5 $(GRADE_OUT_DIR)/$(GRADE_NAME)_$*.log; \
	      echo "grade-paths failed in $*, log in $(GRADE_OUT_DIR)/$(GRADE_NAME)_$*.log"; exit 1; }
	@cat $(GRADE_OUT_DIR)/$(GRADE_NAME)_$*.txt
