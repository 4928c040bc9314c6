# ============================================================================
# config.mk
# Synthesis of the patched top for the ECO
# ============================================================================

# The base settings, with the patched copy of the RTL that make builds and
# that the change's design file (ECO_DESIGN) names
include $(dir $(DESIGN_CONFIG))../flow/oit_top/config.mk

export PROJECT_ROOT      := $(realpath $(dir $(DESIGN_CONFIG))/..)
export VERILOG_FILES     = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/$(ECO_DESIGN)))
