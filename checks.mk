# ------------------------------------------------------------------------------
# checks.mk   Floorplan and reset checks
# ------------------------------------------------------------------------------

PLACED_DEF  ?= build/busia_anc/3_3_place.def
PLACED_DB   ?= $(PLACED_DEF:.def=.odb)
CHECK_DIR   ?= build/checks

# The project keeps one list of open items, in signoff/ or in tb/.
PENDING     ?= $(firstword $(wildcard signoff/pending tb/pending) /dev/null)

# The views that the flow placed with
FLOORPLAN_LEFS ?= $(TECH_LEF) $(CELL_LEFS)

FLOORPLAN_CHECK = openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl

# Faults planted in a copy of the placed design and of the settings.
FLOORPLAN_FAULTS = macros/rows macros/halo pads/edges scan/chains settings/halo

.PHONY: check-floorplan check-floorplan-fault tools-check

# Every command that CI runs must be on the path.
tools-check:
	for tool in signoff openroad verilator klayout $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool || { echo "missing: $$tool"; exit 1; }; done

check-floorplan: $(PLACED_DB)
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" \
	FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_PENDING=$(PENDING) \
	$(FLOORPLAN_CHECK)

check-floorplan-fault: $(PLACED_DB)
	mkdir -p $(CHECK_DIR)
	FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" FAULT_DIR=$(CHECK_DIR) \
	openroad -exit -no_init -no_splash tests/floorplan_faults.tcl
	if FLOORPLAN_DEF=$(CHECK_DIR)/faults.def FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" \
	    FLOORPLAN_SETTINGS=$(CHECK_DIR)/faults_settings.tcl FLOORPLAN_PENDING=/dev/null \
	    $(FLOORPLAN_CHECK) > $(CHECK_DIR)/faults.log 2>&1; then \
	    echo "the planted faults were not caught"; exit 1; fi
	for item in $(FLOORPLAN_FAULTS); do \
	    grep "^FAIL *$$item:" $(CHECK_DIR)/faults.log || { echo "missed: $$item"; exit 1; }; done

include tools/reset_check.mk

# ------------------------------------------------------------------------------
# IR drop maps
# ------------------------------------------------------------------------------

# Maps and worst instances of each rail, from a sign-off run's drop analysis.
IR_RUN   ?= build/signoff
IR_MAPS  ?= build/ir_maps
IR_DIE   ?= $(shell awk '/^DIEAREA/ {print $$7 / 1000; exit}' build/busia_anc/6_final.def)

.PHONY: ir-maps
ir-maps:
	mkdir -p $(IR_MAPS)
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv --rail VDD --die-um $(IR_DIE) \
	    --png $(IR_MAPS)/VDD.png | tee $(IR_MAPS)/VDD.txt
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv --rail VSS --ground --die-um $(IR_DIE) \
	    --png $(IR_MAPS)/VSS.png | tee $(IR_MAPS)/VSS.txt
