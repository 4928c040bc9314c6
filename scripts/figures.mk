# ============================================================================
# figures.mk
# Flat timing, SLVT share, design figures and leakage after layout
# ============================================================================

.PHONY: figures flat-timing flat-timing-tile slvt-share design-figures leakage

# Every check runs, whichever fails.
figures:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k flat-timing slvt-share design-figures

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Inputs are named relative to the project, not as the Makefile's targets, so
# these checks judge the files as they stand and never start the layout flow.
FIGURE_TILE_ODB   ?= build/oit_tile/stages/8_final.odb
FIGURE_TILE_SPEF  ?= build/oit_tile/stages/8_final.spef
FIGURE_TILE_VIEWS ?= build/oit_tile/views
FIGURE_TOP_ODB    ?= build/oit_top/stages/8_final.odb
FIGURE_TOP_SPEF   ?= build/oit_top/stages/8_final.spef
FIGURE_TILE_VARS  ?= build/oit_tile/stages/vars.tcl
FIGURE_TOP_VARS   ?= build/oit_top/stages/vars.tcl

FIGURES         := $(BUILD)/figures
FIGURE_JOBS     ?= 3
FIGURE_TIMEOUT  ?= 3600
FIGURE_OPENROAD := openroad -threads 1 -no_init -exit
SRAM_LIBS       := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x64.lib fakeregfile_32x46.lib)

TILE_FUNC_SDC   := constraints/oit_tile_func.sdc constraints/oit_tile_scan_off.sdc
TOP_FUNC_SDC    := constraints/oit_top_func.sdc constraints/test_off.sdc
# The func and bist SDC read the core period from PERIOD_FILE (Makefile), so
# every session that reads them depends on it too. Without it a result made
# before the period changed stayed up to date: run 38's top failed the fault
# flat_short_period under signoff run --release, which came after the own
# checks had made the flat timing rows.
FIGURE_SDC_DEPS  = $(PERIOD_FILE)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, decap and tap cells have no Liberty view and stay out.
define write_netlist
@mkdir -p $(@D)
printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* DECAP* TAPCELL*} %s\n' $< $@ \
  | $(FIGURE_OPENROAD) > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }
endef

$(FIGURES)/oit_tile.v: $(FIGURE_TILE_ODB)
	$(write_netlist)

$(FIGURES)/oit_top.v: $(FIGURE_TOP_ODB)
	$(write_netlist)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# A SPEF name may hold {corner}, which stands for SS, FF or TT, as in the
# sign-off tool's own extraction (build/signoff/RUN/parasitics/SS.spef).
FLAT_DIR         ?= $(FIGURES)/flat
FLAT_TOP         ?= oit_top
FLAT_NETLISTS    ?= $(FIGURES)/oit_tile.v $(FIGURES)/oit_top.v
FLAT_SPEF        ?= $(FIGURE_TOP_SPEF)
FLAT_BLOCK       ?= oit_tile
FLAT_BLOCK_COUNT ?= 8
FLAT_BLOCK_SPEF  ?= $(FIGURE_TILE_SPEF)
FLAT_MACRO_LIBS  ?= $(SRAM_LIBS)
FLAT_VARS        ?= $(FIGURE_TOP_VARS)
FLAT_PATHS       ?= 10
# The routed top and its tiles' views, from which each session takes the
# register that the port budgets count from; empty for a block alone.
FLAT_REFERENCE_ODB   ?= $(FIGURE_TOP_ODB)
FLAT_REFERENCE_VIEWS ?= $(FIGURE_TILE_VIEWS)
FLAT_CORNERS     ?= slow fast typical
FLAT_MODES       ?= func shift bist
FLAT_SDC_func    ?= $(TOP_FUNC_SDC)
FLAT_SDC_shift   ?= constraints/oit_top_shift.sdc
FLAT_SDC_bist    ?= $(TOP_FUNC_SDC) constraints/oit_top_bist.sdc

FLAT_ROWS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).row))
FLAT_SDC  := $(sort $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_$(mode))))

flat_spef = $(subst {corner},$(1),$(FLAT_SPEF) $(FLAT_BLOCK_SPEF))

# The reference session of one mode at one corner. $(1) corner, $(2) its
# library tag.
define flat_reference
@env VARS_TCL=$(FLAT_VARS) REFERENCE_CORNER=$(1) REFERENCE_FILE=$(@:.row=.ref) REFERENCE_ODB=$(FLAT_REFERENCE_ODB) \
  REFERENCE_SPEF=$(subst {corner},$(2),$(FLAT_SPEF)) REFERENCE_SDC="$(FLAT_SDC_$*)" \
  REFERENCE_MACRO_LIBS="$(FLAT_MACRO_LIBS) $(FLAT_REFERENCE_VIEWS)/$(FLAT_BLOCK)_$(1).lib" \
  timeout $(FIGURE_TIMEOUT) $(FIGURE_OPENROAD) scripts/port_reference.tcl > $(@:.row=.ref.log) 2>&1 \
  || { tail -20 $(@:.row=.ref.log); exit 1; }
endef

# One mode at one corner a session. $(1) corner, $(2) its library tag.
define flat_session
@mkdir -p $(@D)
@rm -f $@ $(@:.row=.ref)
@echo "flat timing: $* at $(1)"
$(if $(FLAT_REFERENCE_ODB),$(flat_reference))
@env VARS_TCL=$(FLAT_VARS) FLAT_CORNER=$(1) FLAT_MODE=$* FLAT_SDC="$(FLAT_SDC_$*)" FLAT_ROW=$@ \
  FLAT_REFERENCE=$(if $(FLAT_REFERENCE_ODB),$(@:.row=.ref)) \
  FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
  FLAT_SPEF=$(subst {corner},$(2),$(FLAT_SPEF)) FLAT_BLOCK=$(FLAT_BLOCK) FLAT_BLOCK_COUNT=$(FLAT_BLOCK_COUNT) \
  FLAT_BLOCK_SPEF=$(subst {corner},$(2),$(FLAT_BLOCK_SPEF)) FLAT_PATHS=$(FLAT_PATHS) \
  /usr/bin/time -f "%e" -o $(@:.row=.time) timeout $(FIGURE_TIMEOUT) \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(@:.row=.log) 2>&1 \
  || { tail -20 $(@:.row=.log); exit 1; }
endef

$(FLAT_DIR)/%_slow.row: $(FLAT_NETLISTS) $(call flat_spef,SS) $(FLAT_SDC) $(FIGURE_SDC_DEPS) scripts/flat_timing.tcl scripts/port_reference.tcl $(FLAT_REFERENCE_ODB) $(if $(FLAT_REFERENCE_ODB),$(FLAT_REFERENCE_VIEWS)/$(FLAT_BLOCK)_slow.lib)
	$(call flat_session,slow,SS)

$(FLAT_DIR)/%_fast.row: $(FLAT_NETLISTS) $(call flat_spef,FF) $(FLAT_SDC) $(FIGURE_SDC_DEPS) scripts/flat_timing.tcl scripts/port_reference.tcl $(FLAT_REFERENCE_ODB) $(if $(FLAT_REFERENCE_ODB),$(FLAT_REFERENCE_VIEWS)/$(FLAT_BLOCK)_fast.lib)
	$(call flat_session,fast,FF)

$(FLAT_DIR)/%_typical.row: $(FLAT_NETLISTS) $(call flat_spef,TT) $(FLAT_SDC) $(FIGURE_SDC_DEPS) scripts/flat_timing.tcl scripts/port_reference.tcl $(FLAT_REFERENCE_ODB) $(if $(FLAT_REFERENCE_ODB),$(FLAT_REFERENCE_VIEWS)/$(FLAT_BLOCK)_typical.lib)
	$(call flat_session,typical,TT)

# The sessions run in a make of their own, so that they share FIGURE_JOBS
# threads whatever -j the caller gave, and a failed one leaves the others
# running. The summary then fails on any missing result.
flat-timing: $(FLAT_NETLISTS)
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(FIGURE_JOBS) $(FLAT_ROWS)
	@FLAT_SUMMARY="$(FLAT_ROWS)" sta -no_init -no_splash -exit scripts/flat_timing.tcl

# The tile alone, whose flat timing equals its own.
flat-timing-tile: $(FIGURES)/oit_tile.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory flat-timing FLAT_DIR=$(FIGURES)/flat_tile FLAT_TOP=oit_tile \
	  FLAT_NETLISTS=$(FIGURES)/oit_tile.v FLAT_SPEF=$(FIGURE_TILE_SPEF) FLAT_BLOCK= FLAT_BLOCK_COUNT=0 \
	  FLAT_BLOCK_SPEF= FLAT_MACRO_LIBS= FLAT_VARS=$(FIGURE_TILE_VARS) FLAT_MODES="func shift" FLAT_REFERENCE_ODB= \
	  FLAT_SDC_func="$(TILE_FUNC_SDC)" FLAT_SDC_shift=constraints/oit_tile_shift.sdc

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-share:
	@env SLVT_LEVELS="oit_tile $(FIGURE_TILE_ODB) oit_top $(FIGURE_TOP_ODB)" \
	  $(FIGURE_OPENROAD) scripts/slvt_share.tcl

# ----------------------------------------------------------------------------
# Utilization, clock tree and clock-pin slew
# ----------------------------------------------------------------------------

FIGURE_MAX_UTILIZATION ?= 75
FIGURE_CORNERS         ?= slow fast typical

DESIGN_DIR  := $(FIGURES)/design
DESIGN_ROWS := $(foreach level,oit_tile oit_top,$(foreach corner,$(FIGURE_CORNERS),$(DESIGN_DIR)/$(level)_$(corner).row))

# $(1) level, $(2) ORFS settings, $(3) database, $(4) SPEF, $(5) constraints,
# $(6) macro views.
define figure_session
@mkdir -p $(@D)
@echo "design figures: $(1) at $*"
@env VARS_TCL=$(2) FIGURE_LEVEL=$(1) FIGURE_CORNER=$* FIGURE_ROW=$@ FIGURE_ODB=$(3) FIGURE_SPEF=$(4) \
  FIGURE_SDC="$(5)" FIGURE_MACRO_LIBS="$(6)" FIGURE_MAX_UTILIZATION=$(FIGURE_MAX_UTILIZATION) \
  /usr/bin/time -f "%e" -o $(@:.row=.time) timeout $(FIGURE_TIMEOUT) \
  $(FIGURE_OPENROAD) scripts/design_figures.tcl > $(@:.row=.log) 2>&1 \
  || { tail -20 $(@:.row=.log); exit 1; }
endef

$(DESIGN_DIR)/oit_tile_%.row: $(FIGURE_TILE_ODB) $(FIGURE_TILE_SPEF) $(TILE_FUNC_SDC) $(FIGURE_SDC_DEPS) scripts/design_figures.tcl
	$(call figure_session,oit_tile,$(FIGURE_TILE_VARS),$(FIGURE_TILE_ODB),$(FIGURE_TILE_SPEF),$(TILE_FUNC_SDC))

$(DESIGN_DIR)/oit_top_%.row: $(FIGURE_TOP_ODB) $(FIGURE_TOP_SPEF) $(FIGURE_TILE_VIEWS)/oit_tile_%.lib $(TOP_FUNC_SDC) $(FIGURE_SDC_DEPS) scripts/design_figures.tcl
	$(call figure_session,oit_top,$(FIGURE_TOP_VARS),$(FIGURE_TOP_ODB),$(FIGURE_TOP_SPEF),$(TOP_FUNC_SDC),$(SRAM_LIBS) $(FIGURE_TILE_VIEWS)/oit_tile_$*.lib)

design-figures:
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(FIGURE_JOBS) $(DESIGN_ROWS)
	@FIGURE_SUMMARY="$(DESIGN_ROWS)" sta -no_init -no_splash -exit scripts/design_figures.tcl

# ----------------------------------------------------------------------------
# Leakage
# ----------------------------------------------------------------------------

LEAKAGE_DIR  := $(FIGURES)/leakage
LEAKAGE_ROWS := $(LEAKAGE_DIR)/oit_tile.row $(LEAKAGE_DIR)/oit_top.row

# $(1) level, $(2) ORFS settings, $(3) database
define leakage_session
@mkdir -p $(@D)
@env VARS_TCL=$(2) LEAKAGE_LEVEL=$(1) LEAKAGE_ODB=$(3) LEAKAGE_ROW=$@ LEAKAGE_MACRO_LIBS="$(SRAM_LIBS)" \
  timeout $(FIGURE_TIMEOUT) $(FIGURE_OPENROAD) scripts/leakage.tcl > $(@:.row=.log) 2>&1 \
  || { tail -20 $(@:.row=.log); exit 1; }
endef

$(LEAKAGE_DIR)/oit_tile.row: $(FIGURE_TILE_ODB) scripts/leakage.tcl
	$(call leakage_session,oit_tile,$(FIGURE_TILE_VARS),$(FIGURE_TILE_ODB))

$(LEAKAGE_DIR)/oit_top.row: $(FIGURE_TOP_ODB) scripts/leakage.tcl
	$(call leakage_session,oit_top,$(FIGURE_TOP_VARS),$(FIGURE_TOP_ODB))

# The summary needs the tile's row before the top's.
leakage:
	-@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j$(FIGURE_JOBS) $(LEAKAGE_ROWS)
	@LEAKAGE_SUMMARY="$(LEAKAGE_ROWS)" $(FIGURE_OPENROAD) scripts/leakage.tcl
