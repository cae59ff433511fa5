# ------------------------------------------------------------------------------
# scan_shift.mk   Scan shift simulation of the routed netlist in Poppy
# ------------------------------------------------------------------------------

SIM                ?= poppy
SCAN_SHIFT_DIR     ?= build/scan_shift
SCAN_SHIFT_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_SHIFT_CHAINS  ?= $(BUILD_DIR)/views/$(DESIGN)_scan_chains.txt
SCAN_SHIFT_THREADS ?= 2
SCAN_SHIFT_KIT     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Faults for the testbench, such as +flip_chain=N or +late_chain=N.
SCAN_SHIFT_FAULT   ?=

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# Cell models are written from the typical Liberty with 0.1 ns from clock to
# Q, because zero-delay registers behind a clock tree of buffers can take the
# new value of their neighbour. The kit's own models lost bits that way in
# three of the four chains under Icarus.
SCAN_SHIFT_LIBERTY ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_SHIFT_CELLS   ?= $(SCAN_SHIFT_DIR)/cells.v

# FUNCTIONAL selects the SRAMs' untimed models.
SCAN_SHIFT_MODELS = \
    $(SCAN_SHIFT_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    $(SCAN_SHIFT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

$(SCAN_SHIFT_DIR)/cells.v: scripts/scan_models.py $(SCAN_SHIFT_LIBERTY) $(SCAN_SHIFT_NETLIST)
	@mkdir -p $(@D)
	python3 scripts/scan_models.py $(SCAN_SHIFT_LIBERTY) $@ --netlist $(SCAN_SHIFT_NETLIST)

# The netlist is written by the finishing stage, and the chain order is the
# view that make views traces in the final database.
$(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb
$(SCAN_SHIFT_CHAINS): $(BUILD_DIR)/views/files.txt

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SCAN_SHIFT_SIM = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) \
    $(addprefix -v ,$(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_MODELS)) $(SCAN_SHIFT_NETLIST) \
    tb/scan_shift_tb.sv --top scan_shift_tb --seed 1

# Each chain's length in shift cycles is its register count. A lock-up latch
# is open while the launching clock is low, so it passes the bit within the
# same cycle and adds none. Every line of the chain order must parse, and the
# positions of each chain must run from 1 without a gap.
SCAN_SHIFT_LENGTHS = awk '/^\#/ || NF == 0 {next} \
    NF != 5 || $$1 !~ /^[0-3]$$/ || $$2 != ++position[$$1] || ($$3 != "register" && $$3 != "lockup") { \
        print "scan-shift: cannot read line " NR ": " $$0 > "/dev/stderr"; unread = 1; exit 1 } \
    $$3 == "register" {registers[$$1]++} $$3 == "lockup" {lockups[$$1]++} \
    END {if (unread) exit 1; for (chain = 0; chain < 4; chain++) { \
        if (!registers[chain]) exit 1; \
        printf "+chain%d_registers=%d +chain%d_lockups=%d ", chain, registers[chain], chain, lockups[chain] + 0 }}' \
    $(SCAN_SHIFT_CHAINS)

# $(call scan_shift_run,log,plusargs): runs the testbench and keeps its exit
# status in the shell variable status.
define scan_shift_run
	lengths=$$($(SCAN_SHIFT_LENGTHS)) || { echo "scan-shift: $(SCAN_SHIFT_CHAINS) does not give four chains in shift order"; exit 1; }; \
	start=$$(date +%s%N); \
	$(SCAN_SHIFT_SIM) $$lengths $2 > $1 2>&1; status=$$?; \
	echo "scan-shift: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" >> $1
endef

.PHONY: scan-shift scan-shift-fault

scan-shift: $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/scan_shift.log,$(SCAN_SHIFT_FAULT)); \
	grep -v ' cycle [0-9]* shows ' $(SCAN_SHIFT_DIR)/scan_shift.log; \
	[ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/scan_shift.log || \
	{ grep -m 10 ' cycle [0-9]* shows ' $(SCAN_SHIFT_DIR)/scan_shift.log; \
	  echo "scan-shift failed, log in $(SCAN_SHIFT_DIR)/scan_shift.log"; exit 1; }

# One flipped bit in the expected data of chain 2 must fail the run.
scan-shift-fault: $(SCAN_SHIFT_CELLS) $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_CHAINS)
	@$(call scan_shift_run,$(SCAN_SHIFT_DIR)/scan_shift_fault.log,+flip_chain=2); \
	if [ $$status -eq 0 ]; then echo "the flipped bit was not caught"; exit 1; fi; \
	grep -m 3 '^shift chain 2: cycle [0-9]* shows ' $(SCAN_SHIFT_DIR)/scan_shift_fault.log && \
	grep 'SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/scan_shift_fault.log
