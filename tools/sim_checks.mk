# Simulator command lines of the project's own checks in scripts/checks.mk

# Kit models as file-list lines: the cells' primitives, the cells that a
# design names, and the SRAM with its functional model
SIM_KIT_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state run of a file list, cells without timing
# $(call sim_check,FILELIST,TOP,PLUSARGS)
sim_check = $(SIM) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --timescale 1ns/1ps \
	-nospecify +define+FUNCTIONAL $(3)
