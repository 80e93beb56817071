# ============================================================================
# config.mk : ORFS synthesis settings for tiac_tile
# ============================================================================
# ORFS runs from its own folder, so every project path is absolute.
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = tiac_tile
export DESIGN_NICKNAME = tiac_tile

# Sources: the package and every unit except those of the top
TOP_UNITS := tiac_top tiac_feed tiac_ctl tiac_seq tiac_sram tiac_spur tiac_ring tiac_rst_sync tiac_sync
export VERILOG_FILES = $(PROJECT_DIR)/rtl/tiac_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/tiac_pkg.sv $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv), \
                                    $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/constraints/tiac_tile.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner: synthesis maps at the slow corner
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.9

# Mapping
# The stock adder map (FAx1, HAxp5) and the area script leave the 8-bit
# multiplier trees short of the period; plain gates with the delay script
# close them. LVT gives the flops and clock buffers; SLVT is the last choice.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export ASAP7_USE_VT   = LVT RVT SLVT

# Hierarchy
# Units above 1,000 gate equivalents keep their names, so the floorplan can
# find each lane by instance name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it: DFFHQx4 has no scan twin and is added there.
