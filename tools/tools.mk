#==============================================================================
# tools.mk : command lines of synthesis, layout, simulation, equivalence
#==============================================================================
# The including Makefile sets TOP, PYTHON, SDC_FUNC, CLOCK_PORTS, SCAN_HOLDS
# and SCAN_OUTPUTS.

THREADS         ?= 4
KIT_REF         := $(PDK_ROOT)/sky130A/libs.ref

#------------------------------------------------------------------------------
# Synthesis (gatesyn)
#------------------------------------------------------------------------------
SYNTH           := gatesyn
SYNTH_SCRIPT    := tools/synth.tcl
SYNTH_VERSION   := $(SYNTH) --version
SYNTH_LIBS      := $(KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                   $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                   $(KIT_REF)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# $(call SYNTH_RUN,OUT_FOLDER,SOURCES,INCLUDE_FOLDERS)
SYNTH_RUN        = $(SYNTH) $(SYNTH_SCRIPT) top=$(TOP) out=$(1) sdc=$(SDC_FUNC) \
                   $(addprefix inc=,$(3)) $(2)

# $(call SYNTH_LINT,SOURCES,INCLUDE_FOLDERS,MACRO_PORTS): the team's rules for
# hand-written RTL, with cells and macros as port-only modules
SYNTH_LINT       = $(SYNTH) lint --top $(TOP) --rules chip --portable --no-latches \
                   --empty-blackboxes --threads $(THREADS) \
                   --ours $(KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
                   $(addprefix --ours ,$(3)) $(addprefix -I ,$(2)) $(1)

#------------------------------------------------------------------------------
# Layout (laypnr, OpenROAD's commands)
#------------------------------------------------------------------------------
PNR             := laypnr
PNR_VERSION     := $(PNR) --version
PNR_FLAGS       := -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN          = $(PNR) $(PNR_FLAGS)
PNR_HOOKS       := tools/layout_hooks.tcl

#------------------------------------------------------------------------------
# Simulation (poppy)
#------------------------------------------------------------------------------
SIM             := poppy
SIM_VERSION     := $(SIM) --version
SIM_FLAGS       := --threads $(THREADS)
SIM_RUN          = $(SIM) sim $(SIM_FLAGS)

#------------------------------------------------------------------------------
# Equivalence (eqcheck against gatesyn's reference of the RTL)
#------------------------------------------------------------------------------
EQUIV           := eqcheck
EQUIV_VERSION   := $(EQUIV) --version
EQUIV_BUDGET_S  ?= 3600

# Cells that a placed netlist holds with no function in Liberty
EQUIV_PHYSICAL  := sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
                   sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# $(call EQUIV_REF,FOLDER,SOURCES,INCLUDE_FOLDERS): reference in FOLDER/in
EQUIV_REF        = $(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) \
                   $(addprefix --remove-port ,$(SCAN_OUTPUTS)) $(addprefix -I ,$(3)) \
                   -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(2)

# $(call EQUIV_JOB,FOLDER,NETLIST,STAGES,PLACED): job file and netlist copy;
# PLACED not empty for a netlist from layout
EQUIV_JOB        = $(PYTHON) tools/equivalence_job.py --folder $(1) --netlist $(2) --hints $(3) \
                   --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$(CLOCK_PORTS)) \
                   $(addprefix --constant ,$(SCAN_HOLDS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
                   $(if $(4),$(addprefix --ignore-cell ,$(EQUIV_PHYSICAL))) \
                   --budget $(EQUIV_BUDGET_S) --threads $(THREADS)

# Run in the check's own folder: the checker refuses linked paths
EQUIV_RUN        = $(EQUIV) --config job.yaml

# $(call EQUIV_EXCERPT,LOG): the verdict line of a check
EQUIV_EXCERPT    = grep -h -E '\] Verdict: ' $(1) | sed 's/^.*\] Verdict: /Verdict: /'

# $(call SYNTH_EXCERPT,LOG): warnings and closing notes of a synthesis run
SYNTH_EXCERPT    = grep -E '^(ERROR|Warning|Note): \[' $(1) | grep -v -E '\[BASE-00[89]\]'

#------------------------------------------------------------------------------
# Versions, for stamps and records
#------------------------------------------------------------------------------
TOOL_VERSIONS    = $(SYNTH_VERSION); $(PNR_VERSION); $(SIM_VERSION); $(EQUIV_VERSION)

#------------------------------------------------------------------------------
# Installed tools that the flow needs
#------------------------------------------------------------------------------
TOOL_PROGRAMS   := $(SYNTH) $(PNR) $(SIM) $(EQUIV) signoff verilator openroad klayout

.PHONY: tools-check
tools-check:
	@for program in $(TOOL_PROGRAMS); do \
	    command -v $$program > /dev/null || { echo "tools-check: $$program is not installed"; exit 1; }; \
	done
	@echo "tools-check: $(TOOL_PROGRAMS) found"
