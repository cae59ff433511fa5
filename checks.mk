# ------------------------------------------------------------------------------
# checks.mk   Floorplan and reset checks
# ------------------------------------------------------------------------------

PLACED_DEF  ?= build/busia_anc/3_4_place.def
CHECK_DIR   ?= build/checks

# The project keeps one list of open items, in signoff/ or in tb/.
PENDING     ?= $(firstword $(wildcard signoff/pending tb/pending) /dev/null)

# The views that the flow placed with
FLOORPLAN_LEFS ?= $(TECH_LEF) $(CELL_LEFS)

# The design checked, the placed one unless named
FLOORPLAN_DEF    ?= $(PLACED_DEF)
FLOORPLAN_SPARES ?= $(BUILD_DIR)/spare_map.txt

FLOORPLAN_CHECK = FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" FLOORPLAN_SPARES=$(FLOORPLAN_SPARES) \
                  openroad -exit -no_init -no_splash -threads 2 scripts/check_floorplan.tcl

# Faults planted in copies of the design and of the settings, each caught by
# its own item: faults.def holds them all, spares.def only the functional
# register left out of the chains and the spare group removed.
FLOORPLAN_FAULTS = faults:macros/rows faults:macros/halo faults:pads/edges faults:scan/chains \
                   faults:settings/halo faults:scan/spares \
                   spares:scan/registers spares:spares/spread spares:spares/map

.PHONY: check-floorplan check-floorplan-final check-floorplan-fault tools-check route-overflow-fault clock-report

# The overflow check of global routing, on planted bad logs.
route-overflow-fault:
	$(ROUTE_OVERFLOW_FAULT)

# Every command that CI runs must be on the path.
tools-check:
	for tool in signoff openroad verilator klayout $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool || { echo "missing: $$tool"; exit 1; }; done

check-floorplan: $(FLOORPLAN_DEF:.def=.odb)
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_PENDING=$(PENDING) \
	$(FLOORPLAN_CHECK)

# The final design, whose chains were reordered after the clock tree and
# carry hold buffers
check-floorplan-final: $(BUILD_DIR)/6_final.odb
	FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_STAGE=final FLOORPLAN_SETTINGS=flow/settings.tcl FLOORPLAN_PENDING=$(PENDING) \
	$(FLOORPLAN_CHECK)

check-floorplan-fault: $(FLOORPLAN_DEF:.def=.odb)
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/faults.def $(CHECK_DIR)/spares.def
	FLOORPLAN_DEF=$(FLOORPLAN_DEF) FLOORPLAN_LEFS="$(FLOORPLAN_LEFS)" FLOORPLAN_SPARES=$(FLOORPLAN_SPARES) \
	FAULT_DIR=$(CHECK_DIR) openroad -exit -no_init -no_splash tests/floorplan_faults.tcl
	if FLOORPLAN_DEF=$(CHECK_DIR)/faults.def FLOORPLAN_SETTINGS=$(CHECK_DIR)/faults_settings.tcl \
	    FLOORPLAN_PENDING=/dev/null $(FLOORPLAN_CHECK) > $(CHECK_DIR)/faults.log 2>&1; then \
	    echo "the faults planted in faults.def were not caught"; exit 1; fi
	if FLOORPLAN_DEF=$(CHECK_DIR)/spares.def FLOORPLAN_SETTINGS=flow/settings.tcl \
	    FLOORPLAN_PENDING=/dev/null $(FLOORPLAN_CHECK) > $(CHECK_DIR)/spares.log 2>&1; then \
	    echo "the faults planted in spares.def were not caught"; exit 1; fi
	for fault in $(FLOORPLAN_FAULTS); do \
	    grep "^FAIL *$${fault#*:}:" $(CHECK_DIR)/$${fault%%:*}.log || { echo "missed: $$fault"; exit 1; }; done

include tools/reset_check.mk

# ------------------------------------------------------------------------------
# IR drop maps
# ------------------------------------------------------------------------------

# Maps, worst instances, power and pad currents of both workloads at each
# grade, each from a sign-off run of the power and drop checks on the final
# DEF. IR_RUN holds the power virus (the configuration's own workload, the
# BIST march) and IR_STEADY_RUN one steady-state step of the functional
# workload, and the _130 runs hold the same at the fast grade.
IR_RUN            ?= build/signoff
IR_RUN_130        ?= build/signoff_130
IR_STEADY_RUN     ?= build/ir_steady
IR_STEADY_RUN_130 ?= build/ir_steady_130
IR_MAPS           ?= build/ir_maps
IR_MAPS_130       ?= build/ir_maps_130
IR_DEF            ?= build/busia_anc/6_final.def
IR_STEADY_VARS    := -D "power_run=workload +case=steady" -D power_mode=func -D power_window=window
IR_MAP             = python3 scripts/ir_map.py --def $(IR_DEF) --lef $(CELL_LEFS) --spec doc/specification.rst

.PHONY: ir-maps ir-maps-fault ir-steady

# The steady-state case simulates 140 frames on the final netlist, and the run
# takes about 17 minutes on two cores, so make signoff draws the virus alone.
# Both grades run side by side.
ir-steady:
	@status=0; \
	$(call signoff_grades,--only power$(comma)ir $(IR_STEADY_VARS),$(DESIGN):$(IR_STEADY_RUN) $(DESIGN)_130:$(IR_STEADY_RUN_130)); \
	exit $$status

# The maps are drawn with matplotlib, which a new machine's Python lacks.
ir-maps:
	python3 -c 'import matplotlib' 2>/dev/null || python3 -m pip install --quiet matplotlib
	$(IR_MAP) $(IR_RUN) --label "Power virus (BIST march)" --out $(IR_MAPS)/virus
	$(IR_MAP) $(IR_RUN_130) --label "Power virus (BIST march), 130 MHz" --out $(IR_MAPS_130)/virus
ifeq ($(strip $(IR_STEADY_RUN)),)
	@echo "ir-maps: the steady-state step is not drawn, since IR_STEADY_RUN is empty"
else
	$(IR_MAP) $(IR_STEADY_RUN) --label "Steady-state step" --virus-run $(IR_RUN) --out $(IR_MAPS)/steady
	$(IR_MAP) $(IR_STEADY_RUN_130) --label "Steady-state step, 130 MHz" --virus-run $(IR_RUN_130) \
	    --out $(IR_MAPS_130)/steady
endif

# Copies of the virus run without the VSS voltages, and without the drop
# check in its report, must both fail.
IR_FAULTS := $(IR_MAPS)/faults

ir-maps-fault:
	rm -rf $(IR_FAULTS)
	mkdir -p $(IR_FAULTS)/no_voltages/ir $(IR_FAULTS)/no_ir_check
	ln -s $(abspath $(IR_RUN))/report.json $(IR_FAULTS)/no_voltages/report.json
	ln -s $(abspath $(IR_RUN))/ir/VDD.voltage.csv $(abspath $(IR_RUN))/ir/VDD.current.csv \
	    $(abspath $(IR_RUN))/ir/VSS.current.csv $(IR_FAULTS)/no_voltages/ir/
	ln -s $(abspath $(IR_RUN))/ir $(IR_FAULTS)/no_ir_check/ir
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	    json.dump(report, open(sys.argv[2], "w"))' $(IR_RUN)/report.json $(IR_FAULTS)/no_ir_check/report.json
	if $(IR_MAP) $(IR_FAULTS)/no_voltages --label fault --out $(IR_FAULTS)/no_voltages/maps \
	    > $(IR_FAULTS)/no_voltages.log 2>&1; then echo "a run without VSS voltages was drawn"; exit 1; fi
	grep 'IR FAIL: .*VSS.voltage.csv is missing' $(IR_FAULTS)/no_voltages.log
	if $(IR_MAP) $(IR_FAULTS)/no_ir_check --label fault --out $(IR_FAULTS)/no_ir_check/maps \
	    > $(IR_FAULTS)/no_ir_check.log 2>&1; then echo "a run without the drop check was drawn"; exit 1; fi
	grep 'IR FAIL: .*has no ir check' $(IR_FAULTS)/no_ir_check.log

# ------------------------------------------------------------------------------
# Clock report
# ------------------------------------------------------------------------------

# Insertion delay and skew of each clock, SRAM clock arrivals, the sample
# clock at the output registers, port slack and the share of gated registers,
# one corner and mode to a session, on the final database with the hand-off
# parasitics. Each grade's figures go to a folder of their own, read with the
# core period of that grade.
CLOCK_REPORT_DIR     ?= build/clock_report
CLOCK_REPORT_DIR_130 ?= build/clock_report_130

# The sample clock reaches the 17 sample output registers within this at the
# slow corner (specification, section 6.1). The report of that corner fails
# above it in func and bist.
SMP_OUT_INSERTION_NS ?= 2.075

# $(call clock_report_corner,corner,libraries[,insertion limit])
define clock_report_corner
	@for entry in $(CLOCK_REPORT_DIR):$(PERIOD_NS_$(DESIGN)) $(CLOCK_REPORT_DIR_130):$(PERIOD_NS_$(DESIGN)_130); do \
	    folder=$${entry%%:*}; \
	    for mode in func shift bist; do \
	        CORE_PERIOD_NS=$${entry#*:} REPORT_DB=$(BUILD_DIR)/6_final.odb REPORT_SPEF=$(VIEWS_DIR)/$(DESIGN)_$1.spef \
	        REPORT_LIBS="$2" REPORT_CORNER=$1 REPORT_MODE=$$mode REPORT_INSERTION_LIMIT_NS="$3" \
	        REPORT_OUT=$$folder/$${mode}_$1.txt \
	        $(PNR_RUN) scripts/clock_report.tcl > $$folder/$${mode}_$1.log 2>&1 || \
	            { tail -5 $$folder/$${mode}_$1.log; echo "clock-report: $$mode $1 in $$folder failed"; exit 1; }; \
	        cat $$folder/$${mode}_$1.txt; \
	    done; \
	done
endef

# The Makefile names the views and the final DEF only after it includes this
# file, so the rules here spell their paths out.
clock-report: $(BUILD_DIR)/views/files.txt
	@rm -rf $(CLOCK_REPORT_DIR) $(CLOCK_REPORT_DIR_130)
	@mkdir -p $(CLOCK_REPORT_DIR) $(CLOCK_REPORT_DIR_130)
	$(call clock_report_corner,slow_1p08V_125C,$(SLOW_LIBS),$(SMP_OUT_INSERTION_NS))
	$(call clock_report_corner,typ_1p20V_25C,$(TYP_LIBS))
	$(call clock_report_corner,fast_1p32V_m40C,$(FAST_LIBS))

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The flow's clock slew check, which each stage that changes a clock tree
# runs, on the final database with one leaf buffer made the kit's weakest.
# It must fail on that leaf's net.
# CLOCK_SLEW_DIR of the clock-slew target below names the build to read, so
# the fault's own folder has a name of its own.
CLOCK_SLEW_FAULT_DIR ?= build/clock_slew

.PHONY: clock-slew-fault

clock-slew-fault: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CLOCK_SLEW_FAULT_DIR)
	@if CLOCK_SLEW_DIR=$(CLOCK_SLEW_FAULT_DIR) $(PNR_RUN) tests/clock_slew_fault.tcl > $(CLOCK_SLEW_FAULT_DIR)/fault.log 2>&1; then \
	    tail -5 $(CLOCK_SLEW_FAULT_DIR)/fault.log; echo "clock-slew-fault: the weakened leaf was not caught"; exit 1; fi
	@net=$$(sed -n 's/^clock slew fault: \([^ ]*\) from .*/\1/p' $(CLOCK_SLEW_FAULT_DIR)/fault.log); \
	test -n "$$net" || { tail -5 $(CLOCK_SLEW_FAULT_DIR)/fault.log; echo "clock-slew-fault: no leaf was weakened"; exit 1; }; \
	grep -E '^(clock slew|FLOW FAIL)' $(CLOCK_SLEW_FAULT_DIR)/fault.log; \
	grep -qF "clock slew over: $$net (" $(CLOCK_SLEW_FAULT_DIR)/fault.log || \
	    { echo "clock-slew-fault: the check failed without naming $$net"; exit 1; }; \
	echo "clock-slew-fault: the weakened leaf $$net was caught"

# ------------------------------------------------------------------------------
# Scan shift power
# ------------------------------------------------------------------------------

include tools/shift_power.mk

# Power of shift mode at the typical corner, averaged over the whole scan shift
# run on the routed netlist with the hand-off parasitics. Sign-off measures
# power on the bench only, which has no shift run. The dump takes about 2 GB
# and is removed once read.
SHIFT_POWER_DIR ?= build/shift_power

.PHONY: shift-power

shift-power: scan-shift
	@mkdir -p $(SHIFT_POWER_DIR)
	@for view in $(VIEWS_DIR)/$(DESIGN)_shift.sdc $(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.spef; do \
	    test -s $$view || { echo "shift-power: $$view is missing, make views first"; exit 1; }; done
	@lengths=$$($(SCAN_SHIFT_LENGTHS)) || { echo "shift-power: $(SCAN_SHIFT_CHAINS) does not list four chains"; exit 1; }; \
	$(call SHIFT_POWER_SIM,$(SHIFT_POWER_DIR)/shift.vcd) $$lengths > $(SHIFT_POWER_DIR)/simulation.log 2>&1; \
	grep -qx 'SCAN SHIFT PASS' $(SHIFT_POWER_DIR)/simulation.log || \
	    { tail -5 $(SHIFT_POWER_DIR)/simulation.log; echo "shift-power: the simulation failed"; exit 1; }
	@$(call SHIFT_POWER_VCD_FIX,$(SHIFT_POWER_DIR)/shift.vcd)
	@status=0; \
	POWER_LEFS="$(TECH_LEF) $(CELL_LEFS)" POWER_LIBS="$(TYP_LIBS)" POWER_NETLIST=$(SCAN_SHIFT_NETLIST) \
	POWER_SDC=$(VIEWS_DIR)/$(DESIGN)_shift.sdc POWER_SPEF=$(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.spef \
	POWER_VCD=$(SHIFT_POWER_DIR)/shift.vcd \
	openroad -no_init -no_splash -threads 2 -exit scripts/shift_power.tcl > $(SHIFT_POWER_DIR)/power.log 2>&1 || status=1; \
	rm -f $(SHIFT_POWER_DIR)/shift.vcd; \
	sed -n '/^vcd /,$$p' $(SHIFT_POWER_DIR)/power.log; \
	grep -q '^shift power:' $(SHIFT_POWER_DIR)/power.log || status=1; \
	if [ $$status -ne 0 ]; then echo "shift-power failed, log in $(SHIFT_POWER_DIR)/power.log"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock network power
# ------------------------------------------------------------------------------

# Power of the clock network and its share of the functional steady-state step
# at the typical corner, on the final DEF with the hand-off parasitics and the
# pin activity that the steady-state power run (make ir-steady) counted. It
# needs both runs made first and fails when an input is missing. Where the
# activity was counted on another layout of the same netlist, such as the one
# before the ECO stage, CLOCK_POWER_ACTIVITY_DEF names that layout's DEF, and
# the cells that it lacks take the activity of their nets. The clock runs at
# the standard grade's period unless CORE_PERIOD_NS names another, and the
# fast grade's figure takes CORE_PERIOD_NS=7.692 with its own steady-state run
# (IR_STEADY_RUN=build/ir_steady_130).
CLOCK_POWER_DIR          ?= build/clock_power
CLOCK_POWER_ACTIVITY_DEF ?=

.PHONY: clock-power

clock-power:
	@mkdir -p $(CLOCK_POWER_DIR)
	@echo "clock-power: func with clk at $(period_note), activity of $(IR_STEADY_RUN)"
	@status=0; \
	POWER_LEFS="$(TECH_LEF) $(CELL_LEFS)" POWER_LIBS="$(TYP_LIBS)" POWER_DEF=$(FINAL_DEF) \
	CORE_PERIOD_NS=$(CORE_PERIOD_NS) POWER_SDC=constraints/func.sdc POWER_SPEF=$(VIEWS_DIR)/$(DESIGN)_typ_1p20V_25C.spef \
	POWER_ACTIVITY=$(IR_STEADY_RUN)/activity/activity.tcl POWER_ACTIVITY_DEF=$(CLOCK_POWER_ACTIVITY_DEF) \
	openroad -no_init -no_splash -threads 2 -exit scripts/clock_power.tcl > $(CLOCK_POWER_DIR)/power.log 2>&1 || status=1; \
	grep -q '^clock power:' $(CLOCK_POWER_DIR)/power.log || status=1; \
	if [ $$status -eq 0 ]; then sed -n '/^activity:/,$$p' $(CLOCK_POWER_DIR)/power.log; \
	else tail -5 $(CLOCK_POWER_DIR)/power.log; echo "clock-power failed, log in $(CLOCK_POWER_DIR)/power.log"; fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Power breakdown
# ------------------------------------------------------------------------------

# Sign-off's power of each power run by component of the layout, from its own
# figure for each instance, on the DEF that the run read: the virus and the
# steady-state step of both grades, each beside the same workload of run 9,
# release 1.4's sign-off at 115 MHz, with the difference of each component.
BREAKDOWN_DEF       ?= $(FINAL_DEF)
BREAKDOWN_DIR       ?= build/power_breakdown
BREAKDOWN_REFERENCE ?= runs/r09_power_breakdown.tsv
BREAKDOWN_RUN       ?= $(IR_STEADY_RUN)
BREAKDOWN_FAULTS    ?= $(BREAKDOWN_DIR)/faults

POWER_BREAKDOWN = POWER_LEFS="$(TECH_LEF) $(CELL_LEFS)" POWER_LIBS="$(TYP_LIBS)" \
                  openroad -no_init -no_splash -threads 1 -exit scripts/power_breakdown.tcl

.PHONY: power-breakdown power-breakdown-fault

# Each entry is run:table:column of the reference.
power-breakdown:
	@mkdir -p $(BREAKDOWN_DIR)
	@status=0; \
	for entry in $(IR_RUN):virus:virus_mw $(IR_STEADY_RUN):steady:steady_mw \
	             $(IR_RUN_130):virus_130:virus_mw $(IR_STEADY_RUN_130):steady_130:steady_mw; do \
	    IFS=: read -r run table column <<< "$$entry"; \
	    echo "=== power-breakdown $$table: $$run"; \
	    POWER_DEF=$(BREAKDOWN_DEF) POWER_RUN=$$run POWER_OUT=$(BREAKDOWN_DIR)/$$table.tsv \
	    POWER_REFERENCE=$(BREAKDOWN_REFERENCE) POWER_REFERENCE_COLUMN=$$column \
	    $(POWER_BREAKDOWN) > $(BREAKDOWN_DIR)/$$table.log 2>&1 || \
	        { tail -5 $(BREAKDOWN_DIR)/$$table.log; \
	          echo "power-breakdown $$table failed, log in $(BREAKDOWN_DIR)/$$table.log"; status=1; continue; }; \
	    sed -n '/^row /,$$p' $(BREAKDOWN_DIR)/$$table.log; \
	done; \
	exit $$status

# Copies of the run with one instance's line removed, and with one line cut
# short, must both fail.
power-breakdown-fault:
	rm -rf $(BREAKDOWN_FAULTS)
	mkdir -p $(BREAKDOWN_FAULTS)/missing/power $(BREAKDOWN_FAULTS)/cut/power
	ln -s $(abspath $(BREAKDOWN_RUN))/report.json $(BREAKDOWN_FAULTS)/missing/report.json
	ln -s $(abspath $(BREAKDOWN_RUN))/report.json $(BREAKDOWN_FAULTS)/cut/report.json
	sed '2d' $(BREAKDOWN_RUN)/power/instances.tsv > $(BREAKDOWN_FAULTS)/missing/power/instances.tsv
	sed '2s/\t[^\t]*$$//' $(BREAKDOWN_RUN)/power/instances.tsv > $(BREAKDOWN_FAULTS)/cut/power/instances.tsv
	if POWER_DEF=$(BREAKDOWN_DEF) POWER_RUN=$(BREAKDOWN_FAULTS)/missing POWER_OUT=$(BREAKDOWN_FAULTS)/missing.tsv \
	    $(POWER_BREAKDOWN) > $(BREAKDOWN_FAULTS)/missing.log 2>&1; then \
	    echo "a run without one instance was broken down"; exit 1; fi
	grep 'POWER BREAKDOWN FAIL: 1 instances of the design are not in' $(BREAKDOWN_FAULTS)/missing.log
	if POWER_DEF=$(BREAKDOWN_DEF) POWER_RUN=$(BREAKDOWN_FAULTS)/cut POWER_OUT=$(BREAKDOWN_FAULTS)/cut.tsv \
	    $(POWER_BREAKDOWN) > $(BREAKDOWN_FAULTS)/cut.log 2>&1; then \
	    echo "a run with a line cut short was broken down"; exit 1; fi
	grep 'POWER BREAKDOWN FAIL: unparsed line 2 ' $(BREAKDOWN_FAULTS)/cut.log

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Hold buffers of the final layout by the pins that they serve, with the
# length of the scan hops and the count of lock-up latches.
.PHONY: hold-buffers
hold-buffers: $(BUILD_DIR)/6_final.odb
	@HOLD_DEF=$(FINAL_DEF) HOLD_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	openroad -exit -no_init -no_splash -threads 2 scripts/hold_buffers.tcl > $(BUILD_DIR)/logs/hold_buffers.log 2>&1 || \
	    { tail -5 $(BUILD_DIR)/logs/hold_buffers.log; echo "hold-buffers failed"; exit 1; }
	@grep -E '^(hold buffers|scan hops):' $(BUILD_DIR)/logs/hold_buffers.log

# ------------------------------------------------------------------------------
# Pad table
# ------------------------------------------------------------------------------

# The pad list of the integration notes, with bond-pad centres, from the final
# DEF.
.PHONY: pad-table
pad-table: $(BUILD_DIR)/6_final.odb
	@PAD_DEF=$(FINAL_DEF) PAD_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	openroad -exit -no_init -no_splash -threads 2 scripts/pad_table.tcl

# ------------------------------------------------------------------------------
# Gain update path
# ------------------------------------------------------------------------------

# The statistics unit's worst path from channel_q to gain at the slow corner
# in func, on the final DEF with the hand-off parasitics: its depth, cell and
# wire delay, the fanout of the select and of the selected operands, the
# unit's placement, and the launch and capture clock branches with each tree
# cell's master at every stage. GAIN_DIR may name another build to read,
# GAIN_TO one register of gain, such as gain[30], and CORE_PERIOD_NS another
# grade's period than the standard one.
GAIN_DIR         ?= $(BUILD_DIR)
GAIN_TO          ?=
GAIN_STAGE_NAMES ?= 4_1_cts 5_1_grt 5_2_route 5_3_eco
GAIN_PATH_OUT    ?= build/gain_path/gain_path.txt

.PHONY: gain-path

gain-path:
	@mkdir -p $(dir $(GAIN_PATH_OUT))
	@echo "gain-path: func with clk at $(period_note)"
	@CORE_PERIOD_NS=$(CORE_PERIOD_NS) GAIN_LEFS="$(TECH_LEF) $(CELL_LEFS)" GAIN_LIBS="$(SLOW_LIBS)" GAIN_SDC=constraints/func.sdc \
	GAIN_DEF=$(GAIN_DIR)/6_final.def GAIN_SPEF=$(GAIN_DIR)/views/$(DESIGN)_slow_1p08V_125C.spef \
	GAIN_STAGES="$(foreach stage,$(GAIN_STAGE_NAMES),$(stage) $(GAIN_DIR)/$(stage).def)" \
	GAIN_TO="$(GAIN_TO)" GAIN_OUT=$(GAIN_PATH_OUT) \
	openroad -no_init -no_splash -threads 2 -exit scripts/gain_path.tcl > $(GAIN_PATH_OUT:.txt=.log) 2>&1 || \
	    { tail -5 $(GAIN_PATH_OUT:.txt=.log); echo "gain-path failed, log in $(GAIN_PATH_OUT:.txt=.log)"; exit 1; }
	@sed '/^Startpoint/,$$d' $(GAIN_PATH_OUT)

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Every clock net over the flow's slew aim at the slow corner or over
# sign-off's limit at the typical corner, on the final DEF with the hand-off
# parasitics of both corners, with its driver, pins, routed length and the
# stage that last chose the driver, and the ratio of typical to slow slew at
# the register clock pins. CLOCK_SLEW_DIR may name another build to read.
CLOCK_SLEW_DIR      ?= $(BUILD_DIR)
CLOCK_SLEW_STAGES   ?= 4_1_cts 5_1_grt 5_2_route 5_3_eco
CLOCK_SLEW_OUT      ?= build/clock_slew/clock_slew.txt
CLOCK_SLEW_LIMIT_PS := 150

.PHONY: clock-slew

clock-slew:
	@mkdir -p $(dir $(CLOCK_SLEW_OUT))
	@echo "clock-slew: func with clk at $(period_note)"
	@CORE_PERIOD_NS=$(CORE_PERIOD_NS) \
	SLEW_LEFS="$(TECH_LEF) $(CELL_LEFS)" SLEW_DEF=$(CLOCK_SLEW_DIR)/6_final.def SLEW_SDC=constraints/func.sdc \
	SLEW_SLOW_LIBS="$(SLOW_LIBS)" SLEW_SLOW_SPEF=$(CLOCK_SLEW_DIR)/views/$(DESIGN)_slow_1p08V_125C.spef \
	SLEW_TYP_LIBS="$(TYP_LIBS)" SLEW_TYP_SPEF=$(CLOCK_SLEW_DIR)/views/$(DESIGN)_typ_1p20V_25C.spef \
	SLEW_STAGES="$(foreach stage,$(CLOCK_SLEW_STAGES),$(stage) $(CLOCK_SLEW_DIR)/$(stage).def)" \
	SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) SLEW_OUT=$(CLOCK_SLEW_OUT) \
	openroad -no_init -no_splash -threads 2 -exit scripts/clock_slew.tcl > $(CLOCK_SLEW_OUT:.txt=.log) 2>&1 || \
	    { tail -5 $(CLOCK_SLEW_OUT:.txt=.log); echo "clock-slew failed, log in $(CLOCK_SLEW_OUT:.txt=.log)"; exit 1; }
	@cat $(CLOCK_SLEW_OUT)

# ------------------------------------------------------------------------------
# Setup paths by group
# ------------------------------------------------------------------------------

include scripts/grade_paths.mk

# ------------------------------------------------------------------------------
# Space beside wide lines
# ------------------------------------------------------------------------------

# Sign-off runs signoff/rules/topmetal2.drc and metals.drc on the die's GDS.
# Here they run on planted pairs of lines on each side of each rule's space,
# width and run, and must mark each bad pair and no good one.
WIDE_SPACE_FAULTS := build/checks/wide_space
WIDE_SPACE_DECKS  := topmetal2 metals

.PHONY: wide-space-fault

wide-space-fault:
	rm -rf $(WIDE_SPACE_FAULTS)
	mkdir -p $(WIDE_SPACE_FAULTS)
	klayout -b -r scripts/wide_space_planted.py -rd out=$(WIDE_SPACE_FAULTS)/planted.gds \
	    -rd list=$(WIDE_SPACE_FAULTS)/planted.txt
	for deck in $(WIDE_SPACE_DECKS); do \
	    klayout -b -r signoff/rules/$$deck.drc -rd input=$(abspath $(WIDE_SPACE_FAULTS))/planted.gds \
	        -rd top_cell=$(DESIGN) -rd report=$(abspath $(WIDE_SPACE_FAULTS))/$$deck.lyrdb \
	        > $(WIDE_SPACE_FAULTS)/$$deck.log 2>&1 || { tail -5 $(WIDE_SPACE_FAULTS)/$$deck.log; exit 1; }; \
	done
	python3 scripts/drc_markers.py $(WIDE_SPACE_FAULTS)/planted.txt \
	    $(foreach deck,$(WIDE_SPACE_DECKS),$(WIDE_SPACE_FAULTS)/$(deck).lyrdb)
