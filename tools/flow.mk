# Tool commands of the flow

# Tools
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
SIGNOFF ?= signoff
VERILATOR ?= verilator

# Threads for each tool run; two runs side by side stay within 8
THREADS ?= 4

# Kit and platform
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
export PDK_ROOT FLOW_HOME

# Synthesis libraries, at the slow corner
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM64 := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM32 := RM_IHPSG13_1P_256x32_c2_bm_bist
sram_lib = $(KIT)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib
sram_lef = $(KIT)/sg13g2_sram/lef/$(1).lef
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef

# Cells that synthesis leaves alone: clock gates other than the instantiated one, hold and scan cells (scan flops
# are swapped in during layout), latches, three-state drivers, and cells that the platform bars
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* \
            sg13g2_ebufn* sg13g2_einvn*

# Synthesis of one level: $(call synth_command,TOP,FILES,BLACKBOXES,MACROS,BLOCK_LIBS,OUT), at the speed grade
# that the layouts are closed at (LAYOUT_GRADE, which the constraints read as RXBF_GRADE)
synth_command = RXBF_GRADE=$(LAYOUT_GRADE) $(SYNTH) tools/synth.tcl top=$(1) out=$(6) sdc=constraints/$(1)_func.sdc \
    sdc_dir=$(SIGNOFF_HOME) files="$(2)" blackbox="$(3)" libs="$(CELL_LIB)" \
    macro_libs="$(foreach macro,$(4),$(call sram_lib,$(macro)))" block_libs="$(5)" \
    lefs="$(TECH_LEF) $(CELL_LEF) $(foreach macro,$(4),$(call sram_lef,$(macro)))" \
    dont_use="$(DONT_USE)" threads=$(THREADS)

# Lint of one level: $(call lint_command,TOP,FILES,BLACKBOXES)
# The simulator's lint passes over rst_n, which resets asynchronously and is also sampled by the two-flop synchronizer
# whose copy resets the aligner, sequencer and register file on clk edges, and over unused bits and pins, which the RTL
# leaves open on purpose
lint_command = $(SYNTH) lint --top $(1) $(foreach box,$(3),--blackbox $(box)) --ours tools/lint_cells.v \
    --empty-blackboxes --rules chip --portable $(2)
verilator_lint_command = $(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    -Wno-PINCONNECTEMPTY -Wno-SYNCASYNCNET --top-module $(1) tools/lint_cells.v $(2)

# Layout stages, run by the layout scripts under flow/: $(call layout_env,LEVEL) gives their settings, with the
# constraints at the speed grade that the layouts are closed at
LAYOUT_DIR ?= build/layout
LAYOUT_COMMANDS := tools/layout_commands.tcl
layout_env = RXBF_GRADE=$(LAYOUT_GRADE) LAYOUT_DIR=$(LAYOUT_DIR) OUT=$(LAYOUT_DIR)/$(design_$(1)) THREADS=$(THREADS) LAYOUT_COMMANDS=$(LAYOUT_COMMANDS) \
    NETLIST=build/synth/$(design_$(1))/$(design_$(1)).v SDC=constraints/$(design_$(1))_func.sdc \
    PARTITION_DIR=$(LAYOUT_DIR)/rxbf_partition
layout_run = $(PNR) -exit

# Sign-off runs
signoff_run = $(SIGNOFF) run -j $(THREADS)
signoff_validate = $(SIGNOFF) validate

# Equivalence of one level with its RTL: $(call equiv_command,LEVEL,NETLIST), where NETLIST is a Verilog netlist or
# a layout database
EQUIV_WALL ?= 3600
equiv_command = SYNTH=$(SYNTH) PNR=$(PNR) EQUIV=$(EQUIV) THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) tools/equiv.sh $(1) $(2)

# Flat timing and clock skew across the hierarchy, one corner in each session: $(timing_run) SCRIPT
timing_run = $(PNR) -exit
