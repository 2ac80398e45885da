# =====================================================================
# wdb_subchannel.mk
# Partition synthesis settings for the flow
# =====================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = wdb_subchannel
export DESIGN_NICKNAME = wdb_subchannel
export PLATFORM        = asap7

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
# The file list is the one in the design description, so the flow and
# the testbench always read the same RTL.
RTL_FILES ?= $(shell $(PROJECT_ROOT)/flow/scripts/design_files.py $(PROJECT_ROOT)/designs/wdb_subchannel.json)

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/constraints/wdb_subchannel.func.sdc

# ---------------------------------------------------------------------
# Counter table SRAMs
# ---------------------------------------------------------------------
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ---------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------
# LVT gives the flops and the tree; RVT is listed because the clock
# wrappers instantiate RVT cells by name.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock full and half adder map and the generic ABC pass inside
# synth give slow logic at this size; the final ABC run maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# The PHY FIFO (16 x 256) is flops by design, behind one clock gate a beat.
export SYNTH_MEMORY_MAX_BITS  = 8192
