# ============================================================================
# config.mk
# Top-level settings for ORFS and the own stages
# ============================================================================

export PROJECT_ROOT      := $(realpath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM          = asap7
export DESIGN_NAME       = oit_top
export DESIGN_NICKNAME   = oit_top
export VERILOG_FILES     = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/oit_top.json))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/oit_top_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1

# Every module keeps its hierarchy: the size threshold cannot price the
# black-box tile, and flat synthesis would merge equal registers of lanes.
export SYNTH_MINIMUM_KEEP_SIZE =
export ABC_CLOCK_PERIOD_IN_PS  = $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(PROJECT_ROOT)/constraints/core_period.tcl)
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The tile is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES        = oit_tile

export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                 $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                                 $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TOP_MARGIN              = 1.08
export TOP_MACRO_GAP           = 4
export TOP_LANE_WIDTH          = 10
export TOP_SPINE_WIDTH         = 12
export TOP_TILE_CHANNEL        = 4
export TOP_PORT_BAND           = 16
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export TOP_BUMP_PITCH          = 50
export TOP_BUMP_PAD            = 16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60

# Repair before routing keeps this margin, because the long scan-in nets to
# the northern tiles read 30 to 37 ps worse once routed and extracted.
export SETUP_SLACK_MARGIN      = 20
