# ------------------------------------------------------------------------------
# memory_mutants.mk   Surviving memory mutants, by simulation and timing
# ------------------------------------------------------------------------------

MUTANT_DIR ?= build/mut
MUTANT_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# ------------------------------------------------------------------------------
# Mutated copies
# ------------------------------------------------------------------------------

# The XU memory's read enable is held high, also during writes, and the REF
# memory's BIST clock is inverted. A copy that the edit misses fails, so that
# a change of the wrappers cannot pass unnoticed.
MUTANT_XU        := $(MUTANT_DIR)/sim/anc_sram_512x64_mutant.sv
MUTANT_REF       := $(MUTANT_DIR)/sim/anc_sram_512x16_mutant.sv
MUTANT_REF_SYNTH := $(MUTANT_DIR)/rtl/anc_sram_512x16.sv

$(MUTANT_XU): rtl/anc_sram_512x64.sv
	@mkdir -p $(@D)
	sed -e 's/^module anc_sram_512x64 /module anc_sram_512x64_mutant /' \
	    -e "s/^\(\s*\.A_REN\s*(\)!wen)/\11'b1)/" $< > $@.tmp
	grep -q "A_REN *(1'b1)" $@.tmp && grep -q '^module anc_sram_512x64_mutant ' $@.tmp
	mv $@.tmp $@

$(MUTANT_REF): rtl/anc_sram_512x16.sv
	@mkdir -p $(@D)
	sed -e 's/^module anc_sram_512x16 /module anc_sram_512x16_mutant /' \
	    -e 's/^\(\s*\.A_BIST_CLK\s*(\)clk)/\1!clk)/' $< > $@.tmp
	grep -q 'A_BIST_CLK *(!clk)' $@.tmp && grep -q '^module anc_sram_512x16_mutant ' $@.tmp
	mv $@.tmp $@

$(MUTANT_REF_SYNTH): rtl/anc_sram_512x16.sv
	@mkdir -p $(@D)
	sed -e 's/^\(\s*\.A_BIST_CLK\s*(\)clk)/\1!clk)/' $< > $@.tmp
	grep -q 'A_BIST_CLK *(!clk)' $@.tmp
	mv $@.tmp $@

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# FUNCTIONAL selects the SRAMs' untimed models, as in the testbench.
MUTANT_MODELS = \
    $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(MUTANT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(MUTANT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

MUTANT_RTL = rtl/anc_clock_gate.sv rtl/anc_enable_reg.sv rtl/anc_bist.sv \
             rtl/anc_sram_512x64.sv rtl/anc_sram_512x16.sv

MUTANT_SIM = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    --threads 2 --build-threads 2 $(addprefix -v ,$(MUTANT_MODELS)) \
    $(MUTANT_RTL) $(MUTANT_XU) $(MUTANT_REF) tb/memory_mutant_tb.sv \
    --top memory_mutant_tb --seed 1

.PHONY: memory-mutants memory-mutants-fault mutant-timing

memory-mutants: $(MUTANT_XU) $(MUTANT_REF)
	$(MUTANT_SIM) > $(MUTANT_DIR)/memory_mutants.log 2>&1 || \
	    { tail -20 $(MUTANT_DIR)/memory_mutants.log; exit 1; }
	tail -5 $(MUTANT_DIR)/memory_mutants.log
	grep -qx 'MEMORY MUTANTS PASS' $(MUTANT_DIR)/memory_mutants.log

# Read registers that load in every cycle must show the XU pair apart, and
# BIST reads in random order must show the REF pair apart.
memory-mutants-fault: $(MUTANT_XU) $(MUTANT_REF)
	for fault in open_read:XU random_bist:REF; do \
	    log=$(MUTANT_DIR)/memory_mutants_$${fault%%:*}.log; \
	    if $(MUTANT_SIM) +$${fault%%:*} > $$log 2>&1; then \
	        echo "+$${fault%%:*} was not caught"; exit 1; fi; \
	    grep -m 2 "^$${fault##*:} rdata differs" $$log || { echo "+$${fault%%:*}: no $${fault##*:} difference"; exit 1; }; \
	    grep -qx 'MEMORY MUTANTS FAIL' $$log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Both netlists come from the synthesis script, into folders of their own.
MUTANT_ORIGINAL_NETLIST ?= $(MUTANT_DIR)/original/synth.v
MUTANT_BIST_NETLIST     ?= $(MUTANT_DIR)/bist_clock/synth.v

.PHONY: mutant-netlists
mutant-netlists: $(MUTANT_REF_SYNTH)
	$(MAKE) synth BUILD_DIR=$(MUTANT_DIR)/original THREADS=2
	$(MAKE) synth BUILD_DIR=$(MUTANT_DIR)/bist_clock THREADS=2 \
	    RTL_SOURCES="$(subst rtl/anc_sram_512x16.sv,$(MUTANT_REF_SYNTH),$(RTL_SOURCES))"

# Every timed BIST pin of the REF macro must lose half a period of setup slack
# in the mutant, which shows that the timer captures there on the falling edge.
MUTANT_HALF_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"] / 2)')

mutant-timing: mutant-netlists
	MUTANT_NETLIST=$(MUTANT_ORIGINAL_NETLIST) MUTANT_REPORT=$(MUTANT_DIR)/timing_original.txt \
	    $(PNR_RUN) tests/mutant_timing.tcl > $(MUTANT_DIR)/timing_original.log 2>&1
	MUTANT_NETLIST=$(MUTANT_BIST_NETLIST) MUTANT_REPORT=$(MUTANT_DIR)/timing_mutant.txt \
	    $(PNR_RUN) tests/mutant_timing.tcl > $(MUTANT_DIR)/timing_mutant.log 2>&1
	grep -A 30 '^Startpoint' $(MUTANT_DIR)/timing_mutant.log | grep -E "clock clk'? \(|slack"
	join <(sort $(MUTANT_DIR)/timing_original.txt) <(sort $(MUTANT_DIR)/timing_mutant.txt) | \
	awk -v half=$(MUTANT_HALF_PERIOD) ' \
	    BEGIN {printf "%-20s %9s %9s %9s %9s\n", "pin", "setup", "mutant", "hold", "mutant"} \
	    {printf "%-20s %9.3f %9.3f %9.3f %9.3f\n", $$1, $$2, $$4, $$3, $$5; pins++; \
	     if ($$2 - $$4 < half - 0.05 || $$2 - $$4 > half + 0.05) moved = 1} \
	    END {if (!pins || moved) {print "mutant-timing: the capture edge did not move by " half " ns"; exit 1} \
	         print "mutant-timing: " pins " pins lose " half " ns of setup slack"}'
