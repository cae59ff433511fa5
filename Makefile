# ------------------------------------------------------------------------------
# Makefile   Build and check targets of busia_anc
# ------------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN      := busia_anc
BUILD_DIR   := build/$(DESIGN)
THREADS     := 8

# design.json lists the RTL in compilation order, as sign-off reads it.
json         = $(if $(wildcard design.json),$(shell python3 -c 'import json; value = json.load(open("design.json"))$1; print(" ".join(value) if isinstance(value, list) else value)'))
RTL_SOURCES ?= $(call json,["files"])
SDC_FILE    ?= constraints/$(DESIGN).sdc
SYNTH_SDC   ?= constraints/synthesis.sdc
SDC_INPUTS   = $(sort $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))*.sdc))
SIGNOFF     := signoff/$(DESIGN).toml

# One layout is signed off at two core clocks, the standard grade and the
# fast grade, each with its own configuration.
GRADES      := $(DESIGN) $(DESIGN)_130
grade_period = $(shell python3 -c 'import tomllib; modes = tomllib.load(open("signoff/$1.toml", "rb"))["mode"]; \
    print([mode for mode in modes if mode["name"] == "func"][0]["vars"]["CORE_PERIOD_NS"])')
$(foreach grade,$(GRADES),$(eval PERIOD_NS_$(grade) := $(call grade_period,$(grade))))

# The functional constraints take the core period from CORE_PERIOD_NS. A
# check that gives one figure reads them at the standard grade's period.
CORE_PERIOD_NS ?= $(PERIOD_NS_$(DESIGN))
period_note     = $(CORE_PERIOD_NS) ns$(foreach grade,$(GRADES),$(if $(filter $(PERIOD_NS_$(grade)),$(CORE_PERIOD_NS)), ($(grade))))

# Both grades' sign-off runs go side by side, each on half of the cores.
SIGNOFF_JOBS ?= $(shell echo $$(( $$(nproc) / 2 > 1 ? $$(nproc) / 2 : 1 )))

.PHONY: all synth floorplan place report cts route eco finish gds views check-views signoff picture equiv early bench bench-four-state bench-fault test clean FORCE
all: place

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
                RM_IHPSG13_1P_256x16_c2_bm_bist

# The platform's copy of a view wins over the kit's, as in sign-off. The pads'
# timing comes from the kit's own views, which sign-off reads too.
kit_view = $(firstword $(wildcard $(PLATFORM_DIR)/$1 $(SRAM_DIR)/$1))

TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                $(foreach sram,$(SRAMS),$(call kit_view,lef/$(sram).lef))
IO_LIB_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SLOW_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                $(foreach sram,$(SRAMS),$(call kit_view,lib/$(sram)_slow_1p08V_125C.lib))
# Hold is repaired at the fast corner from the clock tree on.
FAST_LIBS    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                $(foreach sram,$(SRAMS),$(call kit_view,lib/$(sram)_fast_1p32V_m55C.lib))
# The typical corner serves only the hand-off timing model.
TYP_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(foreach sram,$(SRAMS),$(call kit_view,lib/$(sram)_typ_1p20V_25C.lib))
# Pads would serve as buffers, and clock gates stay as the RTL instantiates them.
DONT_USE_CELLS := sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
RCX_RULES    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

export DESIGN BUILD_DIR THREADS SDC_FILE PLATFORM_DIR TECH_LEF CELL_LEFS SLOW_LIBS \
       FAST_LIBS DONT_USE_CELLS RTL_SOURCES RCX_RULES

include tools/tools.mk

# Floorplan and reset checks that CI runs on the placed design.
include checks.mk
include tools/scan_shift.mk

# Comparison and timing of the two memory mutants that the bench cannot see.
# They are timed in bist at the standard grade's period, whose half the
# capture edge must move by.
include tools/memory_mutants.mk
mutant-timing: export CORE_PERIOD_NS := $(PERIOD_NS_$(DESIGN))

# ------------------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------------------

# A key holds the hash of a stage's inputs and changes only with their content,
# so a fresh checkout reruns nothing that build/ already holds.
KEYS := $(BUILD_DIR)/keys

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_FILES_$*); echo '$(KEY_VALUES_$*)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk tools/pnr_hook.tcl
CORNER_FILES := flow/corners.tcl flow/scale_spef.py
KIT_VALUES  := $(TECH_LEF) $(CELL_LEFS) $(SLOW_LIBS) $(RCX_RULES) $(DONT_USE_CELLS) $(THREADS)

KEY_FILES_1_synth         := $(RTL_SOURCES) $(SDC_INPUTS) tools/synth.tcl tools/tools.mk
KEY_VALUES_1_synth        := $(KIT_VALUES) $(shell $(SYNTH) --version 2>&1)
KEY_FILES_2_1_floorplan   := $(FLOW_COMMON) flow/floorplan.tcl
KEY_FILES_2_2_macros      := $(FLOW_COMMON) flow/macros.tcl
KEY_FILES_2_3_scan_swap   := $(FLOW_COMMON) flow/scan_swap.tcl
KEY_FILES_2_4_grid        := $(FLOW_COMMON) flow/power_grid.tcl
KEY_FILES_3_1_global      := $(FLOW_COMMON) flow/global_place.tcl $(SDC_INPUTS)
KEY_FILES_3_2_spares      := $(FLOW_COMMON) flow/spares.tcl
KEY_FILES_3_3_scan        := $(FLOW_COMMON) flow/scan_stitch.tcl $(SDC_INPUTS)
KEY_FILES_3_4_place       := $(FLOW_COMMON) flow/detail_place.tcl $(SDC_INPUTS)
KEY_FILES_3_5_report      := $(FLOW_COMMON) flow/report_timing.tcl $(SDC_INPUTS)
KEY_FILES_3_6_picture     := flow/picture.tcl
KEY_FILES_4_1_cts         := $(FLOW_COMMON) $(CORNER_FILES) flow/cts.tcl flow/clock_balance.tcl flow/clock_slew.tcl flow/scan_reorder.tcl tools/cts_hook.tcl $(SDC_INPUTS)
KEY_FILES_5_1_grt         := $(FLOW_COMMON) $(CORNER_FILES) flow/global_route.tcl $(ROUTE_OVERFLOW) $(SDC_INPUTS)
KEY_FILES_5_2_route       := $(FLOW_COMMON) $(CORNER_FILES) flow/route.tcl flow/clock_balance.tcl flow/clock_slew.tcl $(SDC_INPUTS)
KEY_FILES_5_3_eco         := $(FLOW_COMMON) $(CORNER_FILES) flow/eco.tcl flow/clock_balance.tcl flow/clock_slew.tcl tools/eco_hook.tcl $(ROUTE_OVERFLOW) $(SDC_INPUTS)
KEY_FILES_6_1_finish      := $(FLOW_COMMON) $(CORNER_FILES) flow/finish.tcl flow/clock_slew.tcl $(SDC_INPUTS)
KEY_FILES_6_2_gds         := flow/stream_gds.py
KEY_FILES_6_3_picture     := flow/picture.tcl
KEY_FILES_7_views         := $(FLOW_COMMON) flow/views.tcl flow/chain_order.tcl flow/parasitics.tcl \
                             flow/timing_model.tcl $(SDC_INPUTS) $(foreach grade,$(GRADES),signoff/$(grade).toml)
PNR_VALUES                := $(KIT_VALUES) $(shell $(PNR) --version 2>&1)
$(foreach stage,2_1_floorplan 2_2_macros 2_3_scan_swap 2_4_grid 3_1_global 3_2_spares 3_3_scan 3_4_place 3_5_report, \
    $(eval KEY_VALUES_$(stage) := $(PNR_VALUES)))
$(foreach stage,4_1_cts 5_1_grt 5_2_route 5_3_eco 6_1_finish, \
    $(eval KEY_VALUES_$(stage) := $(PNR_VALUES) $(FAST_LIBS)))
KEY_VALUES_7_views        := $(PNR_VALUES) $(FAST_LIBS) $(TYP_LIBS) $(CELL_LEFS) $(shell $(EXTRACT) -version 2>&1)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------

# $(call run_stage,name,command): runs one stage into its log and records its
# wall time. A bad exit, or a constraint that matches nothing, fails the stage
# and removes its target, so that the next run starts there again.
define run_stage
	@mkdir -p $(BUILD_DIR)/logs
	@echo "stage $1"
	@start=$$(date +%s%N); \
	$2 > $(BUILD_DIR)/logs/$1.log 2>&1; status=$$?; \
	echo "$1 $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(BUILD_DIR)/logs/$1.time; \
	if grep -E '$(PNR_SDC_FAULTS)' $(BUILD_DIR)/logs/$1.log; then \
	    echo "stage $1: a constraint matches nothing"; status=1; fi; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -20 $(BUILD_DIR)/logs/$1.log; \
	    echo "stage $1 failed, log in $(BUILD_DIR)/logs/$1.log"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_NETLIST := $(BUILD_DIR)/synth.v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(KEYS)/1_synth.key
	@rm -rf $(BUILD_DIR)/1_synth
	@mkdir -p $(BUILD_DIR)/1_synth
	$(call run_stage,1_synth,SDC_FILE=$(SYNTH_SDC) SYNTH_DIR=$(BUILD_DIR)/1_synth SYNTH_NETLIST=$@.tmp $(SYNTH_RUN))
	@mv $@.tmp $@
	@cat $(BUILD_DIR)/1_synth/cells.rpt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

floorplan: $(BUILD_DIR)/2_4_grid.odb

$(BUILD_DIR)/2_1_floorplan.odb: $(KEYS)/2_1_floorplan.key $(SYNTH_NETLIST)
	$(call run_stage,2_1_floorplan,NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) flow/floorplan.tcl)

$(BUILD_DIR)/2_2_macros.odb: $(KEYS)/2_2_macros.key $(BUILD_DIR)/2_1_floorplan.odb
	$(call run_stage,2_2_macros,$(PNR_RUN) flow/macros.tcl)

$(BUILD_DIR)/2_3_scan_swap.odb: $(KEYS)/2_3_scan_swap.key $(BUILD_DIR)/2_2_macros.odb
	$(call run_stage,2_3_scan_swap,$(PNR_RUN) flow/scan_swap.tcl)

$(BUILD_DIR)/2_4_grid.odb: $(KEYS)/2_4_grid.key $(BUILD_DIR)/2_3_scan_swap.odb
	$(call run_stage,2_4_grid,$(PNR_RUN) flow/power_grid.tcl)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

PLACED_DEF := $(BUILD_DIR)/3_4_place.def

place: report

$(BUILD_DIR)/3_1_global.odb: $(KEYS)/3_1_global.key $(BUILD_DIR)/2_4_grid.odb
	$(call run_stage,3_1_global,$(PNR_RUN) flow/global_place.tcl)

$(BUILD_DIR)/3_2_spares.odb: $(KEYS)/3_2_spares.key $(BUILD_DIR)/3_1_global.odb
	$(call run_stage,3_2_spares,$(PNR_RUN) flow/spares.tcl)

$(BUILD_DIR)/3_3_scan.odb: $(KEYS)/3_3_scan.key $(BUILD_DIR)/3_2_spares.odb
	$(call run_stage,3_3_scan,$(PNR_RUN) flow/scan_stitch.tcl)

$(BUILD_DIR)/3_4_place.odb: $(KEYS)/3_4_place.key $(BUILD_DIR)/3_3_scan.odb
	$(call run_stage,3_4_place,$(PNR_RUN) flow/detail_place.tcl)

$(BUILD_DIR)/reports/3_place_summary.rpt: $(KEYS)/3_5_report.key $(BUILD_DIR)/3_4_place.odb
	$(call run_stage,3_5_report,$(PNR_RUN) flow/report_timing.tcl)

report: $(BUILD_DIR)/reports/3_place_summary.rpt
	@cat $<
	@cat $(BUILD_DIR)/logs/*.time

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD_DIR)/4_1_cts.odb

$(BUILD_DIR)/4_1_cts.odb: $(KEYS)/4_1_cts.key $(BUILD_DIR)/3_4_place.odb
	$(call run_stage,4_1_cts,$(PNR_RUN) flow/cts.tcl)
	@cat $(BUILD_DIR)/reports/4_cts_summary.rpt

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_1_grt.odb: $(KEYS)/5_1_grt.key $(BUILD_DIR)/4_1_cts.odb
	$(call run_stage,5_1_grt,$(PNR_RUN) flow/global_route.tcl)
	@$(ROUTE_OVERFLOW) $(BUILD_DIR)/logs/5_1_grt.log $(BUILD_DIR)/reports/5_grt_summary.rpt || { rm -f $@; exit 1; }
	@cat $(BUILD_DIR)/reports/5_grt_summary.rpt

$(BUILD_DIR)/5_2_route.odb: $(KEYS)/5_2_route.key $(BUILD_DIR)/5_1_grt.odb
	$(call run_stage,5_2_route,$(PNR_RUN) flow/route.tcl)
	@cat $(BUILD_DIR)/reports/5_route_summary.rpt

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# Power recovery and the last repairs on the routed design, routed again
# where they changed it
eco: $(BUILD_DIR)/5_3_eco.odb

$(BUILD_DIR)/5_3_eco.odb: $(KEYS)/5_3_eco.key $(BUILD_DIR)/5_2_route.odb
	$(call run_stage,5_3_eco,$(PNR_RUN) flow/eco.tcl)
	@$(ROUTE_OVERFLOW) $(BUILD_DIR)/logs/5_3_eco.log $(BUILD_DIR)/reports/5_eco_summary.rpt || { rm -f $@; exit 1; }
	@sed '/^cell sizes changed/,$$d' $(BUILD_DIR)/reports/5_eco_summary.rpt

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

FINAL_DEF := $(BUILD_DIR)/6_final.def
FINAL_GDS := $(BUILD_DIR)/6_final.gds

finish: $(BUILD_DIR)/6_final.odb

$(BUILD_DIR)/6_final.odb: $(KEYS)/6_1_finish.key $(BUILD_DIR)/5_3_eco.odb
	$(call run_stage,6_1_finish,$(PNR_RUN) flow/finish.tcl)
	@cat $(BUILD_DIR)/reports/6_final_summary.rpt

# The GDS holds the kit's cells, pads, bond pads and SRAMs as they are, with
# the seal ring and the metal fill added in the top cell.
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach sram,$(SRAMS),$(call kit_view,gds/$(sram).gds))
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_RUN  := KLAYOUT_PATH=$(KLAYOUT_TECH) PDK_ROOT=$(PDK_ROOT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz
SEAL_RING    := $(BUILD_DIR)/6_seal_ring.gds
KEY_VALUES_6_2_gds := $(GDS_CELLS) $(PLATFORM_DIR)/sg13g2.map $(shell klayout -v 2>&1)

gds: $(FINAL_GDS)

# The seal ring is the kit's own, drawn for the die of the final DEF.
# Braced into the log: "fatal: not a git repository" there is the seal ring asking git for the kit's version.
$(FINAL_GDS): $(KEYS)/6_2_gds.key $(BUILD_DIR)/6_final.odb
	$(call run_stage,6_2_gds,{ \
	    die=$$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit; exit}' $(FINAL_DEF)) && \
	    $(KLAYOUT_RUN) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
	        -rd width=$$die -rd height=$$die -rd output=$(SEAL_RING) && \
	    $(KLAYOUT_RUN) -r flow/stream_gds.py -rd def_file=$(FINAL_DEF) -rd out=$@.tmp \
	        -rd tech_lef=$(TECH_LEF) -rd lefs="$(CELL_LEFS)" -rd cells="$(GDS_CELLS)" \
	        -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd seal_ring=$(SEAL_RING) \
	        -rd reports=$(BUILD_DIR)/reports -rd threads=$(THREADS); })
	@mv $@.tmp $@
	@cat $(BUILD_DIR)/reports/6_gds_density.rpt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR     := $(BUILD_DIR)/views
VIEWS_LIST    := $(VIEWS_DIR)/files.txt
MODEL_SDC_DIR := $(BUILD_DIR)/model_constraints

# Each mode of each grade as grade:mode:file,file:NAME=VALUE,NAME=VALUE, with
# the files and variables that the grade's configuration gives the mode.
VIEW_MODES = $(shell python3 -c 'import sys, tomllib; \
    [print(grade, mode["name"], ",".join(mode["sdc"]), \
           ",".join(f"{name}={value}" for name, value in mode.get("vars", {}).items()), sep=":") \
     for grade in sys.argv[1:] for mode in tomllib.load(open(f"signoff/{grade}.toml", "rb"))["mode"]]' $(GRADES))

# $(call timing_model,grade,corner,libraries)
timing_model = MODEL_NAME=$1 MODEL_CORNER=$2 MODEL_LIBS="$3" MODEL_SDC=$(MODEL_SDC_DIR)/func.sdc \
               CORE_PERIOD_NS=$(PERIOD_NS_$1) $(PNR_RUN) flow/timing_model.tcl

# Compares the models of both grades at one corner, all but their library
# names, and prints how many values differ and by how much.
MODEL_COMPARE := python3 -c 'import re, sys; \
    number = r"-?[0-9.]+(?:e-?[0-9]+)?"; \
    corner, standard, fast = sys.argv[1:]; \
    standard, fast = ([line for line in open(path) if not line.startswith("library (")] for path in (standard, fast)); \
    pairs = [pair for pair in zip(standard, fast) if pair[0] != pair[1]]; \
    other = len(standard) != len(fast) or any(re.sub(number, "", one) != re.sub(number, "", two) for one, two in pairs); \
    changes = [abs(float(one) - float(two)) for pair in pairs \
               for one, two in zip(*(re.findall(number, line) for line in pair)) if one != two]; \
    print(f"timing model {corner}: " + ("differs in more than its values between the grades" if other else \
          (f"{len(changes)} values differ" if len(changes) > 1 else "1 value differs") + \
          f" between the grades, by at most {max(changes):.2g}" if changes else \
          "equal at both grades but for the library name"))'

views: $(VIEWS_LIST)

# The timing models are written from the functional constraints without
# set_driving_cell, because the timer counts an input's driving cell into
# every arc of the model, and the level above sets its own drive. Each grade
# gets its own constraints and models, named after its configuration.
$(VIEWS_LIST): $(KEYS)/7_views.key $(BUILD_DIR)/6_final.odb $(FINAL_GDS)
	@rm -rf $(VIEWS_DIR) $(MODEL_SDC_DIR)
	@mkdir -p $(VIEWS_DIR) $(MODEL_SDC_DIR)
	$(call run_stage,7_1_gds,cp $(FINAL_GDS) $(VIEWS_DIR)/$(DESIGN).gds)
	$(call run_stage,7_2_views,VIEW_MODES="$(VIEW_MODES)" $(PNR_RUN) flow/views.tcl)
	$(call run_stage,7_3_parasitics,$(EXTRACT_RUN) flow/parasitics.tcl)
	@for file in $(SDC_INPUTS); do grep -v '^ *set_driving_cell' $$file > $(MODEL_SDC_DIR)/$$(basename $$file); done
	$(call run_stage,7_4_model_slow,$(call timing_model,$(DESIGN),slow_1p08V_125C,$(SLOW_LIBS)))
	$(call run_stage,7_5_model_typ,$(call timing_model,$(DESIGN),typ_1p20V_25C,$(TYP_LIBS)))
	$(call run_stage,7_6_model_fast,$(call timing_model,$(DESIGN),fast_1p32V_m40C,$(FAST_LIBS)))
	$(call run_stage,7_7_model_slow_130,$(call timing_model,$(DESIGN)_130,slow_1p08V_125C,$(SLOW_LIBS)))
	$(call run_stage,7_8_model_typ_130,$(call timing_model,$(DESIGN)_130,typ_1p20V_25C,$(TYP_LIBS)))
	$(call run_stage,7_9_model_fast_130,$(call timing_model,$(DESIGN)_130,fast_1p32V_m40C,$(FAST_LIBS)))
	$(call run_stage,7_10_scan_chains,$(PNR_RUN) flow/chain_order.tcl)
	@grep -h '^constraints:' $(BUILD_DIR)/logs/7_2_views.log
	@grep -h '^timing model:' $(BUILD_DIR)/logs/7_[4-9]_model_*.log
	@for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	    $(MODEL_COMPARE) $$corner $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_DIR)/$(DESIGN)_130_$$corner.lib; done
	@grep -h '^spares:' $(BUILD_DIR)/logs/7_2_views.log
	@grep -h '^chain [0-9]*:' $(BUILD_DIR)/logs/7_10_scan_chains.log
	@cd $(VIEWS_DIR) && stat -c '%12s  %n' $(DESIGN)* > files.txt && cat files.txt

# The views are read back as the level above reads them, at each grade.
# SIGNOFF_WNS and SIGNOFF_WNS_130 are the grades' sign-off setup WNS of func
# at the slow corner in ns, as the reports round them, and the timer must
# match each to that rounding.
SIGNOFF_WNS     ?=
SIGNOFF_WNS_130 ?=
CHECK_LEF       ?= $(VIEWS_DIR)/$(DESIGN).lef

check-views: $(VIEWS_LIST)
	@test -n "$(SIGNOFF_WNS)" -a -n "$(SIGNOFF_WNS_130)" || \
	    { echo "check-views: give the sign-off setup WNS of both grades as SIGNOFF_WNS=<ns> SIGNOFF_WNS_130=<ns>"; exit 1; }
	@mkdir -p $(BUILD_DIR)/logs
	@status=0; \
	for entry in $(DESIGN):$(SIGNOFF_WNS) $(DESIGN)_130:$(SIGNOFF_WNS_130); do \
	    grade=$${entry%%:*}; log=$(BUILD_DIR)/logs/check_views$${grade#$(DESIGN)}.log; \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_GRADE=$$grade SIGNOFF_WNS=$${entry#*:} sta -no_splash -exit flow/check_views.tcl \
	        > $$log 2>&1 || status=1; \
	    grep -E '^(views:|CHECK VIEWS|Error)' $$log; \
	    grep -q '^CHECK VIEWS PASS: timing' $$log || status=1; \
	done; \
	CHECK_LEF=$(CHECK_LEF) openroad -no_init -no_splash -exit flow/check_abstract.tcl \
	    > $(BUILD_DIR)/logs/check_abstract.log 2>&1 || status=1; \
	grep -E '^(abstract:|    |CHECK VIEWS|Error)' $(BUILD_DIR)/logs/check_abstract.log; \
	grep -q '^CHECK VIEWS PASS: abstract' $(BUILD_DIR)/logs/check_abstract.log || status=1; \
	if [ $$status -ne 0 ]; then echo "check-views failed, logs in $(BUILD_DIR)/logs/check_views*.log and check_abstract.log"; fi; \
	exit $$status

# The die, pad ring, bond pads, macros, the abstract's pin shapes and the
# supply grid (rings, straps and via stacks, without the cell rails) stay as
# release 1.0 has them. OUTLINE_REFERENCE is the listing of release 1.0's
# final DEF and abstract, written by make outline-listing.
OUTLINE_REFERENCE ?= runs/r05_outline.txt
OUTLINE_DIR       ?= build/outline
OUTLINE_DEF       ?= $(FINAL_DEF)
OUTLINE_ABSTRACT  ?= $(VIEWS_DIR)/$(DESIGN).lef
OUTLINE_LISTING   ?= $(OUTLINE_DIR)/outline.txt
OUTLINE_SOURCE    ?=

# $(call outline_listing,def,abstract,listing,source)
define outline_listing
	mkdir -p $(OUTLINE_DIR) $(dir $3); \
	OUTLINE_LEFS="$(TECH_LEF) $(CELL_LEFS)" OUTLINE_DEF=$1 OUTLINE_ABSTRACT=$2 OUTLINE_OUT=$3 OUTLINE_SOURCE="$4" \
	openroad -exit -no_init -no_splash -threads 2 scripts/outline.tcl > $(OUTLINE_DIR)/$(notdir $3).log 2>&1 || \
	    { tail -5 $(OUTLINE_DIR)/$(notdir $3).log; echo "outline: no listing of $1"; exit 1; }
endef

# $(call outline_compare,listing): compares a listing with the reference,
# prints the first differences and keeps diff's exit status in status.
define outline_compare
	test -s $(OUTLINE_REFERENCE) || { echo "check-outline: $(OUTLINE_REFERENCE) is missing"; exit 1; }; \
	diff <(grep -v '^#' $(OUTLINE_REFERENCE)) <(grep -v '^#' $1) > $1.diff; status=$$?; \
	if [ $$status -eq 0 ]; then \
	    echo "check-outline: $$(grep -vc '^#' $1) lines of $1 equal $(OUTLINE_REFERENCE)"; \
	else \
	    grep -m 10 '^[<>]' $1.diff; \
	    echo "check-outline: $$(grep -c '^[<>]' $1.diff) lines differ between $(OUTLINE_REFERENCE) (<) and $1 (>)"; \
	fi
endef

.PHONY: outline-listing check-outline check-outline-fault

outline-listing:
	@$(call outline_listing,$(OUTLINE_DEF),$(OUTLINE_ABSTRACT),$(OUTLINE_LISTING),$(OUTLINE_SOURCE))
	@echo "outline: $(OUTLINE_LISTING) written"

check-outline: $(VIEWS_LIST)
	@$(call outline_listing,$(OUTLINE_DEF),$(OUTLINE_ABSTRACT),$(OUTLINE_DIR)/outline.txt,); \
	$(call outline_compare,$(OUTLINE_DIR)/outline.txt); \
	exit $$status

# FX0 moved east by half a micron in a copy of the final DEF must fail the
# comparison on its macro line.
OUTLINE_FAULT_DEF := $(OUTLINE_DIR)/moved_macro.def

check-outline-fault: $(VIEWS_LIST)
	@mkdir -p $(OUTLINE_DIR)
	@awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} \
	    $$1 == "-" && $$2 ~ /u_mem_fx0.*u_macro$$/ { \
	        for (i = 1; i < NF; i++) if ($$i == "(") {$$(i + 1) += unit / 2; moved++; break}} \
	    {print} END {exit (moved != 1)}' $(OUTLINE_DEF) > $(OUTLINE_FAULT_DEF) || \
	    { echo "check-outline-fault: u_mem_fx0/u_macro was not moved"; exit 1; }
	@$(call outline_listing,$(OUTLINE_FAULT_DEF),$(OUTLINE_ABSTRACT),$(OUTLINE_DIR)/moved_macro.txt,); \
	rm -f $(OUTLINE_FAULT_DEF); \
	$(call outline_compare,$(OUTLINE_DIR)/moved_macro.txt); \
	if [ $$status -eq 0 ]; then echo "check-outline-fault: the moved macro was not caught"; exit 1; fi; \
	grep -q '^> macro *u_core/u_mem_fx0/u_macro ' $(OUTLINE_DIR)/moved_macro.txt.diff || \
	    { echo "check-outline-fault: the differences do not name u_mem_fx0/u_macro"; exit 1; }; \
	echo "check-outline-fault: the moved macro was caught"

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of both grades reads the final DEF and GDS that die.toml
# names. The steady-state step of the functional workload then gets its own
# power and drop run at each grade, and the project's own checks run once on
# the layout whatever the verdicts. The views are read back against each
# grade's setup figure, and the virus and the steady-state step of each grade
# are broken down by component beside run 9's. The target fails if any of
# them fails. SIGNOFF_ARGS adds options such as --record to both runs.
SIGNOFF_ARGS    ?=
SIGNOFF_RUN     := build/signoff
SIGNOFF_RUN_130 := build/signoff_130
SIGNOFF_RECORD  := runs/signoff.csv
OWN_CHECKS := scan-shift scan-shift-fault reset-check reset-check-fault \
              reset-check-final reset-check-final-fault \
              check-floorplan check-floorplan-final check-floorplan-fault route-overflow-fault \
              ir-maps ir-maps-fault check-views check-outline check-outline-fault \
              clock-report clock-power hold-buffers shift-power clock-slew-fault wide-space-fault
GRADE_RUNS := IR_RUN=$(SIGNOFF_RUN) IR_RUN_130=$(SIGNOFF_RUN_130) \
              IR_STEADY_RUN=build/ir_steady IR_STEADY_RUN_130=build/ir_steady_130
# Sign-off's figure of one slack item as its report rounds it, which is what
# check-views matches to. The report's figures list holds the unrounded one.
SIGNOFF_ITEM := python3 -c 'import json, sys; \
    items = json.load(open(sys.argv[1]))["checks"]["slack"]["items"]; \
    print([item["text"].split()[0] for item in items if item["name"] == sys.argv[2]][0])'
SETUP_ITEM   := setup/func/slow_1p08V_125C

comma := ,

# $(call signoff_grades,options,grade:folder grade:folder): sign-off runs of
# the grades side by side, SIGNOFF_JOBS cores each, which sets status to 1
# when any of them fails. Every run goes on to its end. Its lines are printed
# with the grade in front and kept in folder.log, since sign-off empties the
# folder itself.
define signoff_grades
	echo "sign-off of $(foreach entry,$2,$(firstword $(subst :, ,$(entry)))) side by side, -j $(SIGNOFF_JOBS) each"; \
	pids=; \
	for entry in $2; do \
	    grade=$${entry%%:*}; out=$${entry#*:}; mkdir -p $$(dirname $$out); \
	    ( set -o pipefail; signoff run signoff/$$grade.toml -j $(SIGNOFF_JOBS) $1 --out $$out 2>&1 | \
	          tee $$out.log | sed -u "s/^/$$grade: /" ) & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done
endef

.PHONY: signoff-grades

signoff: $(FINAL_GDS) $(VIEWS_LIST)
	status=0; \
	$(MAKE) -j 1 signoff-grades || status=1; \
	$(MAKE) -j 1 ir-steady $(GRADE_RUNS) || status=1; \
	$(MAKE) -j 1 -k $(OWN_CHECKS) $(GRADE_RUNS) \
	    SIGNOFF_WNS="$$($(SIGNOFF_ITEM) $(SIGNOFF_RUN)/report.json $(SETUP_ITEM) 2>/dev/null)" \
	    SIGNOFF_WNS_130="$$($(SIGNOFF_ITEM) $(SIGNOFF_RUN_130)/report.json $(SETUP_ITEM) 2>/dev/null)" || status=1; \
	$(MAKE) -j 1 power-breakdown $(GRADE_RUNS) || status=1; \
	exit $$status

# Sign-off's --record replaces the rows of its own configuration in the
# record and keeps all others, so rows of any other configuration, such as a
# trial one, are removed once both grades have written theirs.
signoff-grades:
	@status=0; \
	$(call signoff_grades,$(SIGNOFF_ARGS),$(DESIGN):$(SIGNOFF_RUN) $(DESIGN)_130:$(SIGNOFF_RUN_130)); \
	if [[ " $(SIGNOFF_ARGS) " == *" --record "* ]]; then \
	    awk -F , -v grades=" $(GRADES) " 'NR == 1 || index(grades, " " $$1 " ")' $(SIGNOFF_RECORD) \
	        > $(SIGNOFF_RECORD).new || { rm -f $(SIGNOFF_RECORD).new; exit 1; }; \
	    echo "signoff-grades: $$(( $$(wc -l < $(SIGNOFF_RECORD)) - $$(wc -l < $(SIGNOFF_RECORD).new) )) rows of other" \
	        "configurations removed from $(SIGNOFF_RECORD)"; \
	    mv $(SIGNOFF_RECORD).new $(SIGNOFF_RECORD); \
	    for grade in $(GRADES); do \
	        echo "signoff-grades: $$(grep -c "^$$grade," $(SIGNOFF_RECORD)) rows of $$grade in $(SIGNOFF_RECORD)"; \
	        grep -q "^$$grade," $(SIGNOFF_RECORD) || status=1; \
	    done; \
	fi; \
	exit $$status

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE := $(BUILD_DIR)/3_place.png

picture: $(PICTURE)

$(PICTURE): $(KEYS)/3_6_picture.key $(BUILD_DIR)/3_4_place.odb
	$(call run_stage,3_6_picture,PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl)
	@test -s $@

ROUTED_PICTURE := $(BUILD_DIR)/6_final.png

picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(KEYS)/6_3_picture.key $(BUILD_DIR)/6_final.odb
	$(call run_stage,6_3_picture,PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_WIDTH=800 $(PICTURE_RUN) flow/picture.tcl)
	@test -s $@

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The placed netlist has the scan chains, so scan_en is held at 0 and the scan
# outputs, which the RTL ties low, are left out of both designs.
EQUIV_DIR           := $(BUILD_DIR)/equiv
EQUIV_REMOVED_PORTS := scan_out

equiv: $(BUILD_DIR)/3_4_place.odb
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	$(call run_stage,4_1_reference,$(SYNTH_REF) -o $(EQUIV_DIR)/in/reference.v $(RTL_SOURCES))
	$(call run_stage,4_2_prepare,EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_prepare.tcl \
	    $(BUILD_DIR)/3_place.v $(EQUIV_DIR) $(BUILD_DIR)/1_synth/stages "$(EQUIV_REMOVED_PORTS)")
	$(call run_stage,4_3_equiv,(cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN) job.yaml))
	@tail -5 $(BUILD_DIR)/logs/4_3_equiv.log

# ------------------------------------------------------------------------------
# Equivalence with the base RTL
# ------------------------------------------------------------------------------

# The clock gates of release 1.3 must change no function. The RTL is proved
# equal to the base RTL, the files of commit 0f3808a, which holds revision
# 1.2's function and none of these gates, with the statistics unit of commit
# 20f80d8, which splits the gain and power updates and keeps the clock gates
# of 0f3808a, and with the RTL change of each commit of EQUIV_RTL_MENDS
# applied in order, each a later change of function that the gates leave
# alone.
# Both are compared with the synthesized netlist: the RTL as in equiv, and the
# base RTL with each clock gate of the netlist standing for the enable of its
# registers. Registers are matched by name, or by behaviour where synthesis
# renamed them, and the claim holds at the ports and the macro pins. The base
# files are read from git by the blob hashes of EQUIV_RTL_LIST, so that a
# clone that lacks them stops with their names.
EQUIV_RTL_COMMIT     := 0f3808a
EQUIV_RTL_STATS      := 20f80d8
EQUIV_RTL_STATS_FILE := rtl/anc_probe_stats.sv
EQUIV_RTL_MENDS      := 84a9236
EQUIV_RTL_LIST       := tests/base_rtl.txt
EQUIV_RTL_DIR        := $(BUILD_DIR)/equiv_rtl

.PHONY: equiv-rtl equiv-rtl-fault equiv-rtl-list

# $(call base_rtl,folder): writes the base RTL files below folder.
define base_rtl
	for file in $(RTL_SOURCES); do \
	    blob=$$(awk -v file=$$file '!/^#/ && $$4 == file {print $$3}' $(EQUIV_RTL_LIST)); \
	    test -n "$$blob" || { echo "equiv-rtl: $$file is not listed in $(EQUIV_RTL_LIST)"; exit 1; }; \
	    git cat-file -e $$blob 2>/dev/null || \
	        { echo "equiv-rtl: blob $$blob ($$file of $(EQUIV_RTL_LIST)) is not in this clone, fetch its history"; exit 1; }; \
	    mkdir -p $1/$$(dirname $$file); \
	    git cat-file blob $$blob > $1/$$file; \
	done; \
	for commit in $(EQUIV_RTL_MENDS); do \
	    git cat-file -e $$commit^{commit} 2>/dev/null || \
	        { echo "equiv-rtl: commit $$commit is not in this clone, fetch its history"; exit 1; }; \
	    git diff $$commit^ $$commit -- $(RTL_SOURCES) | patch -s -p1 -d $1 || \
	        { echo "equiv-rtl: the RTL change of commit $$commit does not apply to the base"; exit 1; }; \
	done
endef

equiv-rtl-list:
	{ echo "# Generated by make equiv-rtl-list: the RTL files of design.json at commit $(EQUIV_RTL_COMMIT),"; \
	  echo "# with $(EQUIV_RTL_STATS_FILE) at commit $(EQUIV_RTL_STATS)"; \
	  { git ls-tree $(EQUIV_RTL_COMMIT) -- $(filter-out $(EQUIV_RTL_STATS_FILE),$(RTL_SOURCES)); \
	    git ls-tree $(EQUIV_RTL_STATS) -- $(EQUIV_RTL_STATS_FILE); } | LC_ALL=C sort -k 4; } > $(EQUIV_RTL_LIST)
	@test $$(grep -vc '^#' $(EQUIV_RTL_LIST)) -eq $(words $(RTL_SOURCES))

equiv-rtl: $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_RTL_DIR)
	@mkdir -p $(EQUIV_RTL_DIR)/in
	@$(call base_rtl,$(EQUIV_RTL_DIR)/base)
	$(call run_stage,4_4_rtl_reference,$(SYNTH_REF) -o $(EQUIV_RTL_DIR)/in/reference.v $(RTL_SOURCES))
	$(call run_stage,4_5_base_reference,$(SYNTH_REF) -o $(EQUIV_RTL_DIR)/in/base.v \
	    $(addprefix $(EQUIV_RTL_DIR)/base/,$(RTL_SOURCES)))
	$(call run_stage,4_6_rtl_prepare,EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_prepare.tcl \
	    $(SYNTH_NETLIST) $(EQUIV_RTL_DIR) $(BUILD_DIR)/1_synth/stages "$(EQUIV_REMOVED_PORTS)" && \
	    EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_prepare.tcl \
	    $(SYNTH_NETLIST) $(EQUIV_RTL_DIR) $(BUILD_DIR)/1_synth/stages "$(EQUIV_REMOVED_PORTS)" base.v base.yaml enables)
	$(call run_stage,4_7_rtl_equiv,(cd $$(realpath $(EQUIV_RTL_DIR)) && $(EQUIV_RUN) job.yaml))
	@tail -1 $(BUILD_DIR)/logs/4_7_rtl_equiv.log
	$(call run_stage,4_8_base_equiv,(cd $$(realpath $(EQUIV_RTL_DIR)) && $(EQUIV_RUN) base.yaml))
	@tail -1 $(BUILD_DIR)/logs/4_8_base_equiv.log

# A copy of the RTL whose answer register misses its load on a register
# command must fail the base proof with a difference, not for want of an
# answer.
EQUIV_RTL_FAULT_DIR := $(EQUIV_RTL_DIR)_fault
EQUIV_RTL_FAULT     := s/assign answer_load = request || (win_req \&\& win_ack);/assign answer_load = win_req \&\& win_ack;/

equiv-rtl-fault:
	@rm -rf $(EQUIV_RTL_FAULT_DIR)
	@mkdir -p $(EQUIV_RTL_FAULT_DIR)/in $(EQUIV_RTL_FAULT_DIR)/synth
	@$(call base_rtl,$(EQUIV_RTL_FAULT_DIR)/base)
	@for file in $(RTL_SOURCES); do \
	    mkdir -p $(EQUIV_RTL_FAULT_DIR)/copy/$$(dirname $$file); \
	    cp $$file $(EQUIV_RTL_FAULT_DIR)/copy/$$file; \
	done
	@sed -i '$(EQUIV_RTL_FAULT)' $(EQUIV_RTL_FAULT_DIR)/copy/rtl/anc_registers.sv
	@test $$(diff rtl/anc_registers.sv $(EQUIV_RTL_FAULT_DIR)/copy/rtl/anc_registers.sv | grep -c '^>') -eq 1 || \
	    { echo "equiv-rtl-fault: the fault was not planted in rtl/anc_registers.sv"; exit 1; }
	$(call run_stage,4_9_fault_synth,RTL_SOURCES="$(addprefix $(EQUIV_RTL_FAULT_DIR)/copy/,$(RTL_SOURCES))" \
	    SDC_FILE=$(SYNTH_SDC) SYNTH_DIR=$(EQUIV_RTL_FAULT_DIR)/synth SYNTH_NETLIST=$(EQUIV_RTL_FAULT_DIR)/synth.v $(SYNTH_RUN))
	$(call run_stage,4_10_fault_reference,$(SYNTH_REF) -o $(EQUIV_RTL_FAULT_DIR)/in/base.v \
	    $(addprefix $(EQUIV_RTL_FAULT_DIR)/base/,$(RTL_SOURCES)))
	$(call run_stage,4_11_fault_prepare,EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_prepare.tcl \
	    $(EQUIV_RTL_FAULT_DIR)/synth.v $(EQUIV_RTL_FAULT_DIR) $(EQUIV_RTL_FAULT_DIR)/synth/stages \
	    "$(EQUIV_REMOVED_PORTS)" base.v base.yaml enables)
	@status=0; (cd $$(realpath $(EQUIV_RTL_FAULT_DIR)) && $(EQUIV_RUN) base.yaml) \
	    > $(BUILD_DIR)/logs/4_12_fault_equiv.log 2>&1 || status=$$?; \
	tail -1 $(BUILD_DIR)/logs/4_12_fault_equiv.log; \
	test $$status -eq 1 && echo "equiv-rtl-fault: the missing load was caught" || \
	    { echo "equiv-rtl-fault: the missing load was not caught (exit $$status)"; exit 1; }

# ------------------------------------------------------------------------------
# Sign-off before routing
# ------------------------------------------------------------------------------

early: $(BUILD_DIR)/3_4_place.odb
	@test -f $(SIGNOFF) || { echo "early: $(SIGNOFF) does not exist yet"; exit 1; }
	signoff run $(SIGNOFF) -j $(THREADS) --early $(PLACED_DEF) --out build/signoff_early

# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

BENCH_DIR    := build/bench
KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

bench:
	@test -f design.json || { echo "bench: design.json does not exist yet"; exit 1; }
	@rm -rf $(BENCH_DIR)
	@mkdir -p $(BENCH_DIR)
	$(call run_stage,bench_build,$(BENCH_BUILD) -j $(THREADS) --top-module $(call json,["bench"]["top"]) \
	    -Mdir $(BENCH_DIR) -o bench $(addprefix -I,$(call json,["inc"]) $(call json,["bench"]["inc"])) \
	    $(BENCH_MODELS) $(RTL_SOURCES) $(call json,["bench"]["files"]))
	@python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]' | \
	while read -r plusargs; do \
	    log=$(BENCH_DIR)/$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	    timeout $(call json,["bench"]["seconds"]) $(BENCH_DIR)/bench $$plusargs \
	        +period_ns=$(call json,["clocks"][0]["period_ns"]) > $$log 2>&1; \
	    if grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -qx 'BENCH PASS' && \
	        ! grep -q 'BENCH FAIL' $$log; then echo "bench $$plusargs: pass"; \
	    else tail -5 $$log; echo "bench $$plusargs: fail, log in $$log"; exit 1; fi; \
	done

# ------------------------------------------------------------------------------
# Testbench in four states
# ------------------------------------------------------------------------------

# The same runs in the four-state simulator. A register that is read before
# any reset or write is X there, where a two-state build sees a known value.
# Every run is made and printed, and the target fails if any of them fails.
FOUR_STATE_DIR := build/bench_four_state

bench-four-state:
	@test -f design.json || { echo "bench-four-state: design.json does not exist yet"; exit 1; }
	@rm -rf $(FOUR_STATE_DIR)
	@mkdir -p $(FOUR_STATE_DIR)
	@passed=0; failed=0; \
	while read -r plusargs; do \
	    log=$(FOUR_STATE_DIR)/$$(echo "$$plusargs" | tr -c 'A-Za-z0-9=\n' '_').log; \
	    start=$$(date +%s%N); \
	    timeout $(call json,["bench"]["seconds"]) \
	        $(call BENCH_SIM_RUN,$(BENCH_MODELS),$(call json,["inc"]) $(call json,["bench"]["inc"]),\
	            $(RTL_SOURCES) $(call json,["bench"]["files"]),$(call json,["bench"]["top"]),\
	            $$plusargs +period_ns=$(call json,["clocks"][0]["period_ns"])) > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    seconds=$$(printf '%d.%03d' $$((seconds / 1000)) $$((seconds % 1000))); \
	    if [ $$status -eq 0 ] && grep -E '^BENCH (PASS|FAIL)' $$log | tail -1 | grep -qx 'BENCH PASS' && \
	        ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench-four-state $$plusargs: pass, $$seconds s"; passed=$$((passed + 1)); \
	    else \
	        tail -5 $$log; echo "bench-four-state $$plusargs: fail, exit $$status, log in $$log"; \
	        failed=$$((failed + 1)); fi; \
	done < <(python3 -c 'import json; [print(entry) for entry in json.load(open("design.json"))["bench"]["plusargs"]]'); \
	echo "bench-four-state: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# The fault bench of BIST, an extra bench of the sign-off configuration or of
# a file that it includes, in the four-state simulator.
FAULT_BENCH = $(shell python3 -c 'import tomllib; config = tomllib.load(open("$(SIGNOFF)", "rb")); \
    includes = config.get("include", []); includes = [includes] if isinstance(includes, str) else includes; \
    benches = [bench for path in includes for bench in tomllib.load(open(path, "rb")).get("extra_bench", [])]; \
    value = (config.get("extra_bench", []) + benches)[0]["$1"]; \
    print(value if isinstance(value, str) else " ".join(value))')
FAULT_LOG   := $(FOUR_STATE_DIR)/bist_fault.log

bench-fault:
	@mkdir -p $(FOUR_STATE_DIR)
	@status=0; timeout $(call json,["bench"]["seconds"]) \
	    $(call BENCH_SIM_RUN,$(BENCH_MODELS),$(call json,["inc"]) $(call json,["bench"]["inc"]),\
	        $(RTL_SOURCES) $(call FAULT_BENCH,files),$(call FAULT_BENCH,top),\
	        $(call FAULT_BENCH,plusargs) +period_ns=$(call json,["clocks"][0]["period_ns"])) \
	    > $(FAULT_LOG) 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -E '^BENCH (PASS|FAIL)' $(FAULT_LOG) | tail -1 | grep -qx 'BENCH PASS' && \
	    ! grep -q 'BENCH FAIL' $(FAULT_LOG); then echo "bench-fault: pass"; \
	else tail -5 $(FAULT_LOG); echo "bench-fault: fail, exit $$status, log in $(FAULT_LOG)"; exit 1; fi

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

# The test command of the README and of continuous integration: the sign-off
# checks that need no layout at both grades, the bench in both simulators,
# the memory mutants, placement with its equivalence and floorplan checks,
# the proof against the base RTL, the reset check and every project check on
# a planted bad input. Each step is counted.
test:
	scripts/test_steps.sh

# ------------------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------------------

clean:
	rm -rf $(BUILD_DIR) $(BENCH_DIR) $(BENCH_DIR).log $(FOUR_STATE_DIR) build/signoff_early

FORCE:
