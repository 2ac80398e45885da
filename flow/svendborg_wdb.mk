# =====================================================================
# svendborg_wdb.mk
# Top synthesis settings for the flow
# =====================================================================

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = svendborg_wdb
export DESIGN_NICKNAME = svendborg_wdb
export PLATFORM        = asap7

# ---------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------
RTL_FILES ?= $(shell $(PROJECT_ROOT)/flow/scripts/design_files.py $(PROJECT_ROOT)/designs/svendborg_wdb.json)

export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/flow/constraints/svendborg_wdb.func.sdc

# The partition is hardened on its own and enters the top as a macro.
export SYNTH_BLACKBOXES   = wdb_subchannel

# ---------------------------------------------------------------------
# Pool SRAMs
# ---------------------------------------------------------------------
# The counter SRAM's view is listed too: the partition's files are read
# for its ports, and its SRAM wrapper must resolve.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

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
export SYNTH_MEMORY_MAX_BITS  = 8192
