# ============================================================================
# config.mk : flow settings of the equalizer block
# ============================================================================

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ---------------------------------------------------------------- design --
export DESIGN_NAME     = waialeale
export DESIGN_NICKNAME = waialeale
export PLATFORM        = ihp-sg13g2

RTL_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))"))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/func.sdc

# ---------------------------------------------------------------- macros --
# All three SRAMs come from the kit's own folder. The 256x16 ships only
# there, and the flow platform's copies of the others give A_DOUT a maximum
# capacitance in farads under a pF unit, which stops repair_design.
SRAM_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist

SRAM_LEFS      = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(m).lef)
SRAM_GDS       = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(m).gds)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS  = $(foreach m,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_GDS  = $(SRAM_GDS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)

# ---------------------------------------------------------------- corners --
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)

# Synthesis maps against the slow corner, where the clock is signed off.
export LIB_FILES = $(SLOW_LIB_FILES)

# -------------------------------------------------------------- synthesis --
# ABC's speed script gives slow logic on this kit, so the area script maps.
# Its buffers are dropped at the floorplan and rebuilt by repair_design.
# Flat synthesis optimizes across the units' boundaries, which the paths from
# the Cholesky solver into the MAC array need.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# -------------------------------------------------------------- floorplan --
# The core holds the placed design and the growth measured from placement
# to routing at 50% in the base (scripts/size_core.py). The shrink keeps the
# width and the south-west origin, and its height is the base's times 50/56.
CORE_WIDTH         = 2800.80
CORE_HEIGHT_base   = 1753.92
CORE_HEIGHT_shrink = 1568.70
CORE_MARGIN_X      = 9.60
CORE_MARGIN_Y      = 7.56

export FLOOR_VARIANT ?= base
export CORE_WIDTH
export CORE_HEIGHT        = $(CORE_HEIGHT_$(FLOOR_VARIANT))
export SHRINK_CORE_HEIGHT = $(CORE_HEIGHT_shrink)
export CORE_MARGIN_X
export CORE_MARGIN_Y

export PLACE_SITE = CoreSite

# Macro columns above the south band, channels between facing pin edges
export SOUTH_BAND = 280.0
export CHANNEL    = 80.0
export MACRO_HALO = 10.0

# ----------------------------------------------------------------- spares --
# Groups of small ordinary cells for metal-only changes, one a grid cell,
# and the distance within which every site must have a group
export SPARE_COLUMNS = 12
export SPARE_ROWS    = 8
export SPARE_PITCH_X = 233.40
export SPARE_PITCH_Y = 219.24
export SPARE_GROUP   = sg13g2_dfrbp_1:4 sg13g2_mux2_1:4 sg13g2_nand2_1:3 sg13g2_nor2_1:3 \
                       sg13g2_inv_1:3 sg13g2_xnor2_1:2 sg13g2_a21oi_1:2 sg13g2_o21ai_1:2 sg13g2_buf_1:2
export SPARE_REACH   = 240

# ---------------------------------------------------------------- routing --
# Signals may use Metal1 to Metal5. Metal1 carries the cells' pins and rails,
# so wires start at Metal2, and TopMetal1 and TopMetal2 carry the supplies.
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_LAYER_VERTICAL   = Metal2
export IO_LAYER_HORIZONTAL = Metal3

# -------------------------------------------------------------- placement --
export PLACE_DENSITY = 0.60

# ------------------------------------------------------------------ cells --
# The platform's list, repeated for the project's own stages.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
