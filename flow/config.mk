# ==========================================================================
# config.mk
# Flow settings for tsf, by stage
# ==========================================================================

# --------------------------------------------------------------------------
# Design and run
# --------------------------------------------------------------------------
DESIGN      := tsf
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/tsf
NUM_THREADS ?= 4

# --------------------------------------------------------------------------
# Kit views, read where they are installed
# --------------------------------------------------------------------------
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SLOW_LIB   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACROS     := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
MACRO_LEF  := $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
MACRO_SLOW := $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
MACRO_FAST := $(foreach m,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# Clock gates are placed by the flow, never by ABC; sg13g2_dfrbp_2 is
# left out as in the kit's own flow.
DONT_USE        := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
CLOCK_GATE_MIN  := 3

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
# TopMetal1 straps, one of each supply per pitch. The floorplan keeps the
# south pins off them, and the grid stage lays them.
STRAP_WIDTH  := 4.0
STRAP_PITCH  := 120.0
STRAP_OFFSET := 30.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
PLACE_DENSITY   := 0.60
SCAN_CHAINS     := 8

export DESIGN DESIGN_JSON BUILD_DIR NUM_THREADS
export KIT_REF PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB
export MACROS MACRO_LEF MACRO_SLOW MACRO_FAST
export DONT_USE CLOCK_GATE_MIN STRAP_WIDTH STRAP_PITCH STRAP_OFFSET
export PLACE_DENSITY SCAN_CHAINS
