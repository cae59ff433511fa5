# ------------------------------------------------------------------------------
# tools.mk   Commands of synthesis, layout, simulation and equivalence
# ------------------------------------------------------------------------------

SYNTH      := gatesyn
PNR        := laypnr
SIM        := poppy
EQUIV      := eqcheck

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_RUN  := $(SYNTH) tools/synth.tcl

# The reference for equivalence is the RTL as one flat module of word cells.
# It keeps every pad, as synthesis does by set_dont_touch.
SYNTH_REF   = $(SYNTH) ref --top $(DESIGN) --all-boxes $(addprefix --lib ,$(SLOW_LIBS)) \
              $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

PNR_RUN    := $(PNR) -no_splash -exit

# Hook sourced by the layout stages after the constraints are read.
export PNR_HOOK := $(CURDIR)/tools/pnr_hook.tcl

# Options of the router's own that the clock tree stage adds.
export PNR_CTS_HOOK := $(CURDIR)/tools/cts_hook.tcl

# Options of the router's own that the ECO stage adds.
export PNR_ECO_HOOK := $(CURDIR)/tools/eco_hook.tcl

# Warnings of the timer that name a constraint object that matches nothing,
# or an exception left with an empty list. The stage fails on any of them.
PNR_SDC_FAULTS := STA-036[0-9]|STA-047[0-9]

# Global routing overflow beyond the physical tracks, read from the router's
# log. The stage fails on any such gcell edge.
ROUTE_OVERFLOW       := tools/route_overflow.sh
ROUTE_OVERFLOW_FAULT := tools/route_overflow_fault.sh

# Picture of a stage, drawn by OpenROAD itself, since the router draws none.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Parasitics of the hand-off views are extracted by OpenROAD from the final
# DEF. The router's own extraction of the same layout gave +0.292 ns of setup
# slack in func at the slow corner, where sign-off's gave +0.266 ns, and
# OpenROAD's gave +0.266 ns.
EXTRACT     := openroad
EXTRACT_RUN  = $(EXTRACT) -no_init -no_splash -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_WALL_S := 1800

EQUIV_RUN   = $(EQUIV) --config

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Testbench build through the simulator's Verilator interface. Verilator
# itself refuses the kit's pad models, whose pad pin is an inout on an input
# port.
BENCH_BUILD = $(SIM) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
              -DFUNCTIONAL -DUNIT_DELAY=

# Four-state runs of the same testbench, with the kit's models as libraries.
# FUNCTIONAL selects the SRAMs' untimed models, and specify blocks stay off.
# The simulator compiles and runs in one call, which takes a few seconds.
BENCH_SIM_THREADS := 2
BENCH_SIM_SEED    := 1

# $(call BENCH_SIM_RUN,models,include folders,sources,top,plusargs)
BENCH_SIM_RUN = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
                --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) \
                --seed $(BENCH_SIM_SEED) $(addprefix -v ,$1) $(addprefix -I,$2) $3 --top $4 $5
