# Tool commands and their options, for the Makefile and flow/flow.mk

THREADS := 4

SYNTH    := gatesyn
PNR      := laypnr -threads $(THREADS) -no_splash
SIM      := poppy
EQUIV    := eqcheck
SIGNOFF  := signoff
OPENROAD := openroad

# Hooks of the layout: the router's own commands, which the stage scripts source from here
LAYOUT_HOOK_DIR := tools/hooks
LAYOUT_HOOKS    := $(wildcard $(LAYOUT_HOOK_DIR)/*.tcl)

# Cell views of synthesis and the equivalence check
# The standard cells come from the flow platform (revision 0.1.3), as the layout and sign-off read them, and
# not from the kit (0.1.4), whose timing tables differ. The SRAM's views come from the kit: its Liberty is the
# platform's with A_DOUT's max_capacitance written as a number, which is the copy that sign-off times with.
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB     := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF     := $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Synthesis of one level
# $(call synthesize,TOP,SDC,OUTDIR,BLACKBOXES,FILES,RESETS[,EFFORT])
synthesize = $(SYNTH) tools/synth.tcl top=$(1) sdc=$(2) out=$(3) \
	blackboxes="$(4)" resets="$(6)" threads=$(THREADS) $(if $(7),effort=$(7)) \
	libs="$(CELL_LIB) $(SRAM_LIB)" lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" \
	files="$(5)" > $(3)/synth.log 2>&1

# Equivalence of a netlist with its RTL, in the real folder of OUTDIR
# $(call prove_equal,TOP,NETLIST,STAGES,OUTDIR,BLACKBOXES,FILES)
EQUIV_JOB := tools/eqcheck_job.sh
prove_equal = $(EQUIV_JOB) "$(SYNTH)" "$(EQUIV)" $(1) $(2) $(3) $(4) "$(5)" \
	"$(CELL_LIB) $(SRAM_LIB)" "$(6)" $(THREADS)

# Version line of a tool, for the content stamps
tool_version = $(shell $(1) --version 2>&1 | head -1)
