# ============================================================================
# config.mk
# Tile settings for ORFS and the own stages
# ============================================================================

export PROJECT_ROOT      := $(realpath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM          = asap7
export DESIGN_NAME       = oit_tile
export DESIGN_NICKNAME   = oit_tile
export VERILOG_FILES     = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/oit_tile.json))
export SDC_FILE          = $(PROJECT_ROOT)/constraints/oit_tile_func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(PROJECT_ROOT)/constraints/core_period.tcl)

# Plain gates in place of the stock full-adder map, and no ABC pass inside
# Yosys's synth, to keep the blend multipliers fast enough for the core clock.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc

# The port driver of the SDC is an RVT buffer, so its library is read too.
# DONT_USE_CELLS keeps every RVT cell out of the netlist.
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Core frozen at RTL freeze: 58% utilization of that netlist at 1:1.6,
# rounded to 1,024 sites and 326 rows
export TILE_CORE_SIZE          = 55.296 88.020
export TILE_MARGIN             = 1.08
export TILE_PIN_LAYER          = M4
export TILE_FREE_TRACK_LAYER   = M6
export TILE_FREE_TRACK_STEP    = 3
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.68
export SETUP_SLACK_MARGIN      = 0
