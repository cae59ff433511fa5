# ------------------------------------------------------------------------------
# reset_check.mk   Four-state reset simulation in Poppy
# ------------------------------------------------------------------------------

SIM             ?= poppy
RESET_CHECK_DIR ?= build/reset_check
RESET_CHECK_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit models: cells, pads and the three SRAMs with their behavioural core.
RESET_CHECK_MODELS = \
    $(RESET_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(RESET_CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(RESET_CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
    $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
    $(RESET_CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

RESET_CHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# FUNCTIONAL selects the SRAMs' untimed models. Specify blocks stay off, so
# the cell models take their inputs without the timing checks' delayed copies.
# The design is the RTL, or the final netlist with its spares, which
# reset-check-final passes.
RESET_CHECK_DESIGN ?= $(RESET_CHECK_RTL)

RESET_CHECK_SIM = $(SIM) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    $(addprefix -v ,$(RESET_CHECK_MODELS)) $(RESET_CHECK_DESIGN) tb/reset_x_tb.sv \
    --top reset_x_tb --seed 1

.PHONY: reset-check reset-check-fault reset-check-final reset-check-final-fault

reset-check:
	mkdir -p $(RESET_CHECK_DIR)
	$(RESET_CHECK_SIM) > $(RESET_CHECK_DIR)/reset_x.log 2>&1 || { tail -30 $(RESET_CHECK_DIR)/reset_x.log; exit 1; }
	tail -3 $(RESET_CHECK_DIR)/reset_x.log
	grep -q '^RESET X PASS' $(RESET_CHECK_DIR)/reset_x.log

# With the resets never asserted the outputs must be seen as unknown.
reset-check-fault:
	mkdir -p $(RESET_CHECK_DIR)
	if $(RESET_CHECK_SIM) -DRESET_X_SKIP_RESET > $(RESET_CHECK_DIR)/reset_x_fault.log 2>&1; then \
	    echo "the skipped reset was not caught"; exit 1; fi
	grep -m 3 'is unknown' $(RESET_CHECK_DIR)/reset_x_fault.log
	grep -q 'RESET X FAIL' $(RESET_CHECK_DIR)/reset_x_fault.log

reset-check-final: $(BUILD_DIR)/6_final.v
	$(MAKE) reset-check RESET_CHECK_DESIGN=$< RESET_CHECK_DIR=$(RESET_CHECK_DIR)/final

reset-check-final-fault: $(BUILD_DIR)/6_final.v
	$(MAKE) reset-check-fault RESET_CHECK_DESIGN=$< RESET_CHECK_DIR=$(RESET_CHECK_DIR)/final
