# ============================================================================
# Makefile
# Synthesis, own flow stages and checks per level
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES  := 8
BUILD      := $(CURDIR)/build
OPENROAD   := openroad -threads $(NUM_CORES) -no_init -exit

# The platform's own list, plus DFFHQx4, which has no scan twin, and every
# RVT cell, whose buffer library is read only for the SDC's port driver.
# It is given here because the platform overwrites one set in config.mk.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

.PHONY: all synth floorplan pdn scan place ci ci-function ci-flow ci-early clean
.DELETE_ON_ERROR:

all: place

# ----------------------------------------------------------------------------
# Per-level paths and commands
# ----------------------------------------------------------------------------

work    = $(BUILD)/$(1)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
stages  = $(BUILD)/$(1)/stages
logs    = $(BUILD)/$(1)/stages/logs
orfs    = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
            DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
            WORK_HOME=$(call work,$(1)) \
            NUM_CORES=$(NUM_CORES) \
            DONT_USE_CELLS="$(DONT_USE)"

# Runs one own stage with the level's ORFS settings, timed, with its log.
# $(1) level, $(2) script, $(3) output database, $(4) extra environment.
define stage
mkdir -p $(call logs,$(1)) $(dir $(3)) && env \
  VARS_TCL=$(call stages,$(1))/vars.tcl \
  STAGE_DB=$(3) \
  REPORT_DIR=$(call stages,$(1))/reports \
  SYNTH_ODB=$(call results,$(1))/1_synth.odb \
  FLOORPLAN_ODB=$(call stages,$(1))/2_floorplan.odb \
  PDN_ODB=$(call stages,$(1))/3_pdn.odb \
  SCAN_ODB=$(call stages,$(1))/4_scan.odb \
  GLOBAL_ODB=$(call stages,$(1))/5_1_global.odb \
  STITCH_ODB=$(call stages,$(1))/5_2_stitch.odb \
  SPARES_ODB=$(call stages,$(1))/5_3_spares.odb \
  $(4) \
  /usr/bin/time -f "$(notdir $(3)) %e s" -a -o $(call stages,$(1))/times.txt \
  $(OPENROAD) $(2) > $(call logs,$(1))/$(basename $(notdir $(3))).log 2>&1 \
  || { tail -30 $(call logs,$(1))/$(basename $(notdir $(3))).log; exit 1; }
endef

# Committed inputs are tracked by content. Each has a checksum under
# build/hash that is rewritten only when the content changes, so a new
# checkout redoes only the stages whose inputs differ. A checksum made for
# the first time is dated to the epoch and so never outdates a stage that is
# already built.
src = $(patsubst %,$(BUILD)/hash/%.md5,$(1))

$(BUILD)/hash/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@ && touch -d @0 $@; \
	 elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.PRECIOUS: $(BUILD)/hash/%.md5
FORCE:

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

TILE       := oit_tile
TILE_RES   := $(call results,$(TILE))
TILE_ST    := $(call stages,$(TILE))
TILE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/oit_tile.json"))["files"]))')
TILE_SDC   := constraints/oit_tile_func.sdc

# The core clock period, read by the SDCs, synthesis, the design files and
# the delayed BIST
PERIOD_FILE := constraints/core_period.tcl
TILE_CHAINS := $(shell sed -n 's/.*TILE_SCAN_CHAINS *= *\([0-9]*\);/\1/p' rtl/oit_pkg.sv)

$(TILE_RES)/1_synth.odb: $(call src,$(TILE_RTL)) $(call src,flow/oit_tile/config.mk $(PERIOD_FILE))
	@mkdir -p $(TILE_ST)
	/usr/bin/time -f "1_synth.odb %e s" -a -o $(TILE_ST)/times.txt $(call orfs,$(TILE)) synth

$(TILE_ST)/vars.tcl: $(call src,flow/oit_tile/config.mk)
	@mkdir -p $(TILE_ST)
	$(call orfs,$(TILE)) vars
	cp $(call work,$(TILE))/objects/asap7/$(TILE)/base/vars.tcl $@

$(TILE_ST)/2_floorplan.odb: $(TILE_RES)/1_synth.odb $(TILE_ST)/vars.tcl $(call src,$(TILE_SDC) $(PERIOD_FILE)) $(call src,flow/oit_tile/floorplan.tcl) $(call src,flow/common/load.tcl flow/common/wire_rc.tcl)
	$(call stage,$(TILE),flow/oit_tile/floorplan.tcl,$@)

$(TILE_ST)/3_pdn.odb: $(TILE_ST)/2_floorplan.odb $(call src,flow/oit_tile/pdn.tcl)
	$(call stage,$(TILE),flow/oit_tile/pdn.tcl,$@)

$(TILE_ST)/4_scan.odb: $(TILE_ST)/3_pdn.odb $(call src,flow/common/scan_swap.tcl)
	$(call stage,$(TILE),flow/common/scan_swap.tcl,$@)

$(TILE_ST)/5_1_global.odb: $(TILE_ST)/4_scan.odb $(call src,flow/common/place_global.tcl)
	$(call stage,$(TILE),flow/common/place_global.tcl,$@)

$(TILE_ST)/5_2_stitch.odb: $(TILE_ST)/5_1_global.odb $(call src,flow/common/scan_stitch.tcl)
	$(call stage,$(TILE),flow/common/scan_stitch.tcl,$@,SCAN_BAND=5.4 SCAN_DOMAINS="clk_core 0 $(TILE_CHAINS)" SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_L)

# Spare clusters on a 14 x 18 um grid reach every cell within 12 um; two
# more sit on the pixel FIFO and its credit logic. Each holds 14 gates, one
# of each type and the rest mixed as the logic around it.
TILE_SPARES := SPARE_PITCH="14 18" SPARE_MIN_CELLS=200 SPARE_DISTANCE=12 SPARE_GATES=14 SPARE_FLOOR=1 \
               SPARE_UNITS="u_fifo/* 2 14"

$(TILE_ST)/5_3_spares.odb: $(TILE_ST)/5_2_stitch.odb $(call src,flow/common/spares.tcl)
	$(call stage,$(TILE),flow/common/spares.tcl,$@,$(TILE_SPARES))

$(TILE_ST)/5_4_place.odb: $(TILE_ST)/5_3_spares.odb $(call src,flow/common/place_detail.tcl)
	$(call stage,$(TILE),flow/common/place_detail.tcl,$@)

# Timing views of the routed tile, one corner a session, and the abstract
# with the typical one.
TILE_VIEWS := $(call work,$(TILE))/views

$(TILE_VIEWS)/oit_tile_%.lib: $(TILE_ST)/8_final.odb $(call src,flow/oit_tile/views.tcl) $(call src,flow/common/input_checks.tcl) $(call src,$(TILE_SDC) $(PERIOD_FILE))
	$(call stage,$(TILE),flow/oit_tile/views.tcl,$@,VIEW_CORNER=$* VIEW_ODB=$< VIEW_SPEF=$(TILE_ST)/8_final.spef VIEW_LIB=$@ VIEW_LEF=$(TILE_VIEWS)/oit_tile.lef)

$(TILE_VIEWS)/oit_tile.lef: $(TILE_VIEWS)/oit_tile_typical.lib

.PHONY: views-tile
views-tile: $(TILE_VIEWS)/oit_tile_slow.lib $(TILE_VIEWS)/oit_tile_fast.lib $(TILE_VIEWS)/oit_tile_typical.lib $(TILE_VIEWS)/oit_tile.lef

# Clock tree, routing and GDS, timed at the slow and fast corners. Without
# repair after routing, the tile's hold fell from +10.0 ps at global route to
# +4.2 ps extracted in run 19 (FF, a scan link into the insertion unit), which
# sign-off read too. The margin of 16 ps covers those 6 ps, the 4 to 6 ps
# that the tile loses when the top is timed flat, and 5 ps of slack kept at
# sign-off.
# out_ready to the pixel FIFO is repaired with 30 ps more input delay, since
# it lost 7 to 8 ps from global route to sign-off in run 24, and the round
# after routing could not mend it (see TILE_ECO).
TILE_TREE  := CTS_SINKS=20 CTS_DIAMETER=30 CTS_SINK_SLEW=45 TREE_HOLD_MARGIN=16 \
              PORT_SETUP_MARGIN="30 clk_core 0.60 out_ready"

$(TILE_ST)/6_1_cts.odb: $(TILE_ST)/5_4_place.odb $(call src,flow/common/clock_tree.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TILE),flow/common/clock_tree.tcl,$@,PLACE_ODB=$< $(TILE_TREE))

# Global-route adjustments follow the congestion map. M6 keeps the top's
# reserved tracks and its supply straps as obstructions, which the router
# already counts.
TILE_ROUTE := GROUTE_ADJUSTMENTS="M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.15" DROUTE_END_ITERATION=64

$(TILE_ST)/7_1_groute.odb: $(TILE_ST)/6_1_cts.odb $(call src,flow/common/route_global.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TILE),flow/common/route_global.tcl,$@,CTS_ODB=$< $(TILE_TREE) $(TILE_ROUTE))

$(TILE_ST)/7_2_droute.odb: $(TILE_ST)/7_1_groute.odb $(call src,flow/common/route_detail.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TILE),flow/common/route_detail.tcl,$@,GROUTE_ODB=$< $(TILE_ROUTE))

# One round of repair on the extracted routed tile. Sign-off counts the port
# budgets from the registers at the mean clock arrival, and with the working
# array's entry gates that mean moved later: out_ready to the pixel FIFO read
# -7.4 ps at sign-off on the routed tile of run 24, against +0.5 ps in the
# flow at global route. This round left it at -3.6 ps (run 27), and with 30 ps
# more input delay on out_ready the repair stopped on RSZ-0074 (a net without
# a tree in the global routes), so the margin is taken before routing.
TILE_ECO   := ECO_CLOCK_SLEW=55 ECO_CLOCK_BUFFER_HOLD=28 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=9 ECO_SLEW_MARGIN=10

$(TILE_ST)/7_3_eco.odb: $(TILE_ST)/7_2_droute.odb $(call src,flow/common/eco.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TILE),flow/common/eco.tcl,$@,ROUTE_ODB=$< ROUTE_SPEF=$(TILE_ST)/7_2_droute.spef $(TILE_ROUTE) $(TILE_ECO))

$(TILE_ST)/8_final.odb: $(TILE_ST)/7_3_eco.odb $(call src,flow/common/finish.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TILE),flow/common/finish.tcl,$@,ROUTE_ODB=$<)

$(TILE_ST)/8_final.def: $(TILE_ST)/8_final.odb

# The stream follows the flow's: the kit's technology names the LEFs
# relative to the DEF's folder, or the vias are lost with a warning only.
STREAM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
               asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
STREAM_GDS  := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
               asap7sc7p5t_28_SL_220121a.gds)

# $(1) level, $(2) GDS of its blocks, $(3) LEFs of its blocks and memories,
# $(4) cells allowed without a layout
define stream
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(call stages,$(1))/klayout.lyt \
  --lef-files $(STREAM_LEFS) $(3) --reference-dir $(call stages,$(1))
GDS_ALLOW_EMPTY="$(4)" klayout -zz -rd design_name=$(1) -rd in_def=$< -rd in_files="$(STREAM_GDS) $(2)" \
  -rd seal_file= -rd out_file=$@ -rd tech_file=$(call stages,$(1))/klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py > $(call logs,$(1))/$(basename $(notdir $@))_gds.log 2>&1 \
  || { tail -20 $(call logs,$(1))/$(basename $(notdir $@))_gds.log; exit 1; }
endef

# The DEF has no recipe of its own, so make keeps its old date within a run:
# each stream also depends on the database that writes it.
$(TILE_ST)/8_final.gds: $(TILE_ST)/8_final.def $(TILE_ST)/8_final.odb
	$(call stream,$(TILE))

.PHONY: cts-tile route-tile final-tile
cts-tile:   $(TILE_ST)/6_1_cts.odb
route-tile: $(TILE_ST)/7_2_droute.odb
final-tile: $(TILE_ST)/8_final.gds

.PHONY: synth-tile floorplan-tile pdn-tile scan-tile global-tile spares-tile place-tile
synth-tile:     $(TILE_RES)/1_synth.odb
floorplan-tile: $(TILE_ST)/2_floorplan.odb
pdn-tile:       $(TILE_ST)/3_pdn.odb
scan-tile:      $(TILE_ST)/4_scan.odb
global-tile:    $(TILE_ST)/5_1_global.odb
spares-tile:    $(TILE_ST)/5_3_spares.odb
place-tile:     $(TILE_ST)/5_4_place.odb

synth:     synth-tile synth-top
floorplan: floorplan-tile floorplan-top
pdn:       pdn-tile pdn-top
scan:      scan-tile scan-top
place:     place-tile place-top

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP        := oit_top
TOP_RES    := $(call results,$(TOP))
TOP_ST     := $(call stages,$(TOP))
TOP_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/oit_top.json"))["files"]))')
TOP_SDC    := constraints/oit_top_func.sdc

# The tile is a black box in synthesis, so the own stages start from the
# Yosys netlist and link it with the tile's views, not from ORFS's database.
$(TOP_RES)/1_2_yosys.v: $(call src,$(TOP_RTL)) $(call src,flow/oit_top/config.mk $(PERIOD_FILE))
	@mkdir -p $(TOP_ST)
	/usr/bin/time -f "1_2_yosys.v %e s" -a -o $(TOP_ST)/times.txt $(call orfs,$(TOP)) $@

# Yosys writes the black box's parameters onto each tile instance, which the
# tile never takes and OpenSTA can't read, so they are dropped here.
$(TOP_ST)/1_synth.v: $(TOP_RES)/1_2_yosys.v
	perl -0pe 's/\boit_tile\s+#\(.*?\n\s*\)\s*(\\g_lane)/oit_tile $$1/gs' $< > $@

.PHONY: synth-top
synth-top: $(TOP_ST)/1_synth.v

$(TOP_ST)/vars.tcl: $(call src,flow/oit_top/config.mk)
	@mkdir -p $(TOP_ST)
	$(call orfs,$(TOP)) vars
	cp $(call work,$(TOP))/objects/asap7/$(TOP)/base/vars.tcl $@

TOP_BLOCKS := BLOCK_LEFS=$(TILE_VIEWS)/oit_tile.lef BLOCK_LIBS=$(TILE_VIEWS)/oit_tile_slow.lib \
              BLOCK_LIBS_SLOW=$(TILE_VIEWS)/oit_tile_slow.lib BLOCK_LIBS_FAST=$(TILE_VIEWS)/oit_tile_fast.lib

$(TOP_ST)/2_floorplan.odb: $(TOP_ST)/1_synth.v $(TOP_ST)/vars.tcl $(call src,$(TOP_SDC) $(PERIOD_FILE)) $(TILE_VIEWS)/oit_tile.lef $(TILE_VIEWS)/oit_tile_slow.lib $(call src,flow/oit_top/floorplan.tcl) $(call src,flow/common/load.tcl flow/common/wire_rc.tcl)
	$(call stage,$(TOP),flow/oit_top/floorplan.tcl,$@,SYNTH_NETLIST=$< $(TOP_BLOCKS))

$(TOP_ST)/3_pdn.odb: $(TOP_ST)/2_floorplan.odb $(call src,flow/oit_top/pdn.tcl)
	$(call stage,$(TOP),flow/oit_top/pdn.tcl,$@,$(TOP_BLOCKS))

$(TOP_ST)/4_scan.odb: $(TOP_ST)/3_pdn.odb $(call src,flow/common/scan_swap.tcl)
	$(call stage,$(TOP),flow/common/scan_swap.tcl,$@,$(TOP_BLOCKS))

$(TOP_ST)/5_1_global.odb: $(TOP_ST)/4_scan.odb $(call src,flow/common/place_global.tcl)
	$(call stage,$(TOP),flow/common/place_global.tcl,$@,$(TOP_BLOCKS))

# The top's own chains follow the tiles' on the scan ports: clk_core chains
# first, then clk_reg chains. Each synchronizer's first stage is stitched
# right ahead of its second stage.
pkg_value       = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);/\1/p' rtl/oit_pkg.sv)
TOP_CORE_CHAIN  := $(shell expr $(call pkg_value,LANES) \* $(TILE_CHAINS))
TOP_REG_CHAIN   := $(shell expr $(TOP_CORE_CHAIN) + $(call pkg_value,TOP_CORE_SCAN_CHAINS))
TOP_SCAN        := SCAN_BAND=5.4 SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_L SCAN_FIRST_STAGES="*_sync/meta_q*" \
                   SCAN_DOMAINS="clk_core $(TOP_CORE_CHAIN) $(call pkg_value,TOP_CORE_SCAN_CHAINS) clk_reg $(TOP_REG_CHAIN) $(call pkg_value,TOP_REG_SCAN_CHAINS)"

$(TOP_ST)/5_2_stitch.odb: $(TOP_ST)/5_1_global.odb $(call src,flow/common/scan_stitch.tcl) $(call src,rtl/oit_pkg.sv)
	$(call stage,$(TOP),flow/common/scan_stitch.tcl,$@,$(TOP_BLOCKS) $(TOP_SCAN))

# A 64 x 40 um grid covers the spine and the port band, and clusters in the
# macro columns and band corners bring every cell within 36 um. Lanes get a
# cluster on their append and walker control, and the register block three
# of 24 gates. Release 1.1's change took 12 NAND2 of its 29 gates, and the
# register block's clusters of 13 held two each, so six came from 21 to 24 um
# away. The stage now stops unless that change list (kept in tests/cases
# since the change is in the RTL) finds every gate within 12 um of the
# registers it changes.
SPARE_DEMAND_LIST := tests/cases/eco_list_release_1_1.txt
TOP_SPARES := SPARE_PITCH="64 40" SPARE_MIN_CELLS=200 SPARE_DISTANCE=36 SPARE_GATES=12 SPARE_FLOOR=1 \
              SPARE_UNITS="u_registers/* 3 24 $(foreach lane,0 1 2 3 4 5 6 7,g_lane?$(lane)?.u_lane/u_[aw]* 1 12)" \
              SPARE_DEMAND="12 $(SPARE_DEMAND_LIST)"

$(TOP_ST)/5_3_spares.odb: $(TOP_ST)/5_2_stitch.odb $(call src,flow/common/spares.tcl $(SPARE_DEMAND_LIST))
	$(call stage,$(TOP),flow/common/spares.tcl,$@,$(TOP_BLOCKS) $(TOP_SPARES))

$(TOP_ST)/5_4_place.odb: $(TOP_ST)/5_3_spares.odb $(call src,flow/common/place_detail.tcl)
	$(call stage,$(TOP),flow/common/place_detail.tcl,$@,$(TOP_BLOCKS))

# The tiles and clock gates stay on the macro tree, each behind a buffer of
# its own, and the SRAMs are clocked from their lanes' clock gate inputs.
# Register leaves are smaller than the tile's, since at 20 sinks and 30 um
# two flops by the spine's edge saw 62 ps of clock slew at typical. Hold
# lost 10 ps from global route to the extracted route in run 19, so the tree
# and global route repair to 14 ps and leave the rounds of repair after
# routing less to do. Paths from the data and scan inputs are held 8 ps
# longer, since sign-off counts their budgets from another register
# (corners.tcl).
PORT_HOLD  := PORT_HOLD_MARGIN="8 frag_* pix_ready reg_req reg_write reg_addr* reg_wdata* scan_in*"
TOP_TREE   := CTS_SINKS=16 CTS_DIAMETER=24 CTS_SINK_SLEW=45 TREE_HOLD_MARGIN=14 $(PORT_HOLD) \
              CTS_MACRO_CLOCKS=flow/oit_top/macro_clocks.tcl CTS_MEMORY_STAGES=2 \
              CTS_BLOCK_CLOCK_PINS="oit_tile/clk_core ICGx1_ASAP7_75t_L/CLK" \
              CTS_MEMORY_CLOCK_PINS="fakeram_256x64/clk fakeregfile_32x46/rclk fakeregfile_32x46/wclk"
TOP_ROUTE  := GROUTE_ADJUSTMENTS="M2 0.5 M3 0.4 M4 0.2 M5 0.2 M6 0.2 M7 0.2" DROUTE_END_ITERATION=64 \
              GROUTE_RESISTANCE_AWARE=1
TOP_VIEWS  := $(TILE_VIEWS)/oit_tile_slow.lib $(TILE_VIEWS)/oit_tile_fast.lib

$(TOP_ST)/6_1_cts.odb: $(TOP_ST)/5_4_place.odb $(TOP_VIEWS) $(call src,flow/common/clock_tree.tcl) $(call src,flow/oit_top/macro_clocks.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/clock_tree.tcl,$@,PLACE_ODB=$< $(TOP_BLOCKS) $(TOP_TREE))

$(TOP_ST)/7_1_groute.odb: $(TOP_ST)/6_1_cts.odb $(call src,flow/common/route_global.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/route_global.tcl,$@,CTS_ODB=$< $(TOP_BLOCKS) $(TOP_TREE) $(TOP_ROUTE))

$(TOP_ST)/7_2_droute.odb: $(TOP_ST)/7_1_groute.odb $(call src,flow/common/route_detail.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/route_detail.tcl,$@,GROUTE_ODB=$< $(TOP_BLOCKS) $(TOP_ROUTE))

# Three rounds of repair on the extracted routed database. The stages before
# routing repair setup with SETUP_SLACK_MARGIN (config.mk), so the first
# round is left with slew, hold and the last setup misses. Its clock-pin
# buffers are timed without wires until they are routed, which left a hold
# miss of 8.1 ps at the fast corner in run 10, so the second round repairs
# again with those buffers routed and extracted. Run 19 ended at +5.6 ps of
# hold in the flow, +5.1 ps at sign-off between registers and +2.1 ps at an
# input port, so the rounds repair to 9 ps, and the input ports to 9 ps over
# their own margin, to keep sign-off at +5 ps or more. The flops behind each
# round's new clock-pin buffers are repaired to 20 ps more hold uncertainty,
# since those buffers' wires are not yet routed (eco.tcl, run 32). The
# round's own report after routing is written in the same session, so it
# still reads those flops 20 ps low; the next stage's report and sign-off
# read them with the constraints' 8 ps.
TOP_ECO    := ECO_CLOCK_SLEW=55 ECO_CLOCK_BUFFER_HOLD=28 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=9 ECO_SLEW_MARGIN=10 $(PORT_HOLD)

$(TOP_ST)/7_3_eco.odb: $(TOP_ST)/7_2_droute.odb $(call src,flow/common/eco.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/eco.tcl,$@,ROUTE_ODB=$< ROUTE_SPEF=$(TOP_ST)/7_2_droute.spef $(TOP_BLOCKS) $(TOP_ROUTE) $(TOP_ECO))

$(TOP_ST)/7_4_eco.odb: $(TOP_ST)/7_3_eco.odb $(call src,flow/common/eco.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/eco.tcl,$@,ROUTE_ODB=$< ROUTE_SPEF=$(TOP_ST)/7_3_eco.spef $(TOP_BLOCKS) $(TOP_ROUTE) $(TOP_ECO))

# In run 31 the second round's repair left every endpoint at 9.1 ps of hold
# or more by its own estimate, yet its extracted layout read -6.7 ps at FF
# on a scan link in the port register (data_q[110] to data_q[116]), in the
# flow and at sign-off alike. A third round repairs once more on the second
# round's extracted layout. Both misses were on flops behind a clock-pin
# buffer of the round itself, which the repair timed without its wires.
$(TOP_ST)/7_5_eco.odb: $(TOP_ST)/7_4_eco.odb $(call src,flow/common/eco.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/eco.tcl,$@,ROUTE_ODB=$< ROUTE_SPEF=$(TOP_ST)/7_4_eco.spef $(TOP_BLOCKS) $(TOP_ROUTE) $(TOP_ECO))

$(TOP_ST)/8_final.odb: $(TOP_ST)/7_5_eco.odb $(call src,flow/common/finish.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),flow/common/finish.tcl,$@,ROUTE_ODB=$< $(TOP_BLOCKS))

$(TOP_ST)/8_final.def: $(TOP_ST)/8_final.odb

# The SRAMs' kit has no layout for them, so they stream as empty cells.
$(TOP_ST)/8_final.gds: $(TOP_ST)/8_final.def $(TILE_ST)/8_final.gds $(TOP_ST)/8_final.odb
	$(call stream,$(TOP),$(TILE_ST)/8_final.gds,$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_32x46.lef $(TILE_VIEWS)/oit_tile.lef,fake.*)

.PHONY: cts-top route-top eco-top final-top
cts-top:   $(TOP_ST)/6_1_cts.odb
eco-top:   $(TOP_ST)/7_5_eco.odb
route-top: $(TOP_ST)/7_2_droute.odb
final-top: $(TOP_ST)/8_final.gds

.PHONY: floorplan-top pdn-top scan-top global-top spares-top place-top
floorplan-top: $(TOP_ST)/2_floorplan.odb
pdn-top:       $(TOP_ST)/3_pdn.odb
scan-top:      $(TOP_ST)/4_scan.odb
global-top:    $(TOP_ST)/5_1_global.odb
spares-top:    $(TOP_ST)/5_3_spares.odb
place-top:     $(TOP_ST)/5_4_place.odb

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# A metal-only change on the release 1.2 base is named by ECO_NAME, for
# example ECO_NAME=oit_top_eco. It brings its patches of rtl/ and tb/
# (eco/*.patch), applied by make to a copy of them, a design file
# designs/$(ECO_NAME).json that names the copy, a sign-off configuration
# signoff/$(ECO_NAME).toml with a [frozen] table, and its committed change
# list. Release 1.2 has no such change, so ECO_NAME is empty and none of
# these stages is on the default path. The *Feijoa-OIT Integration Notes*,
# section 10, give the steps.
ECO_NAME    ?=
ECO_DESIGN  := designs/$(ECO_NAME).json
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO         := $(BUILD)/oit_top_eco
ECO_ST      := $(ECO)/stages
ECO_SRC     := $(ECO)/src
TOP_BENCH   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/oit_top.json"))["bench"]["files"]))')

$(ECO_SRC)/applied: $(call src,$(ECO_PATCHES) $(TOP_RTL) $(TOP_BENCH))
	@test -n "$(ECO_NAME)" -a -n "$(ECO_PATCHES)" || { \
	  echo "eco: no metal-only change is open; give ECO_NAME and put its patches in eco/"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/applied

$(ECO)/results/asap7/oit_top/base/1_2_yosys.v: $(ECO_SRC)/applied $(call src,eco/config.mk flow/oit_top/config.mk $(ECO_DESIGN))
	@mkdir -p $(ECO_ST)
	/usr/bin/time -f "1_2_yosys.v %e s" -a -o $(ECO_ST)/times.txt \
	  $(MAKE) -C $(FLOW_HOME) --no-print-directory DESIGN_CONFIG=$(CURDIR)/eco/config.mk WORK_HOME=$(ECO) \
	  ECO_DESIGN=$(ECO_DESIGN) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $@

$(ECO_ST)/1_synth.v: $(ECO)/results/asap7/oit_top/base/1_2_yosys.v
	perl -0pe 's/\boit_tile\s+#\(.*?\n\s*\)\s*(\\g_lane)/oit_tile $$1/gs' $< > $@

# The patch is derived from the fan-in cones of the registers whose RTL
# changed, in the base layout and in the new synthesis, and mapped onto the
# spare cell types alone.
ECO_CONES   := CONE_REGISTERS="u_registers/*" CONE_OUTPUTS=
SPARE_TYPES := $(addsuffix _ASAP7_75t_L,INVx1 BUFx2 NAND2x1 NOR2x1 NAND3x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 XOR2x1)
slow_libs    = $(foreach vt,$(1),$(foreach group,SIMPLE AO OA,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz)

$(ECO_ST)/cones_base.v: $(TOP_ST)/8_final.odb $(call src,eco/cones.tcl)
	$(call stage,$(TOP),eco/cones.tcl,$@,$(TOP_BLOCKS) $(ECO_CONES) CONE_SOURCE=$< CONE_OUT=$@ CONE_MODULE=cones_base)

$(ECO_ST)/cones_new.v: $(ECO_ST)/1_synth.v $(TILE_VIEWS)/oit_tile.lef $(TILE_VIEWS)/oit_tile_slow.lib $(call src,eco/cones.tcl)
	$(call stage,$(TOP),eco/cones.tcl,$@,$(TOP_BLOCKS) $(ECO_CONES) CONE_SOURCE=$< CONE_OUT=$@ CONE_MODULE=cones_new)

# The change list that the ECO applies is committed (ECO_LIST). Each build
# derives the list again from its own base, and stops before the ECO and
# before sign-off if the two differ. 'make eco-list' copies a new derivation
# into eco/.
ECO_LIST := eco/patch.txt

$(ECO_ST)/patch.txt: $(ECO_ST)/cones_base.v $(ECO_ST)/cones_new.v $(call src,eco/derive.py)
	python3 eco/derive.py --base $(ECO_ST)/cones_base.v --new $(ECO_ST)/cones_new.v \
	  --liberty $(call slow_libs,LVT SLVT) --map $(call slow_libs,LVT) \
	  --cells $(SPARE_TYPES) --out $(ECO_ST)/patch.v --list $@ --work $(ECO_ST)/derive \
	  > $(call logs,$(TOP))/eco_derive.log 2>&1 || { tail -20 $(call logs,$(TOP))/eco_derive.log; exit 1; }
	@head -4 $(call logs,$(TOP))/eco_derive.log

$(ECO_ST)/patch_checked: $(ECO_ST)/patch.txt $(call src,$(ECO_LIST) eco/compare.py)
	@python3 eco/compare.py $(ECO_LIST) $(ECO_ST)/patch.txt || { \
	  echo "The committed change list $(ECO_LIST) differs from the list derived from the base that"; \
	  echo "this build made. Nothing is applied or signed off. If the base or the new RTL changed on"; \
	  echo "purpose, derive the list again (make eco-list), read the difference, apply it, sign it off"; \
	  echo "and commit the list."; exit 1; }
	touch $@

# The derivation repeated in two folders whose paths differ in length: the
# two lists must be equal, and equal to the committed one. DERIVE names
# another derivation script for a trial: release 1.1's fails here.
DERIVE     ?= eco/derive.py
TWO_FOLDERS := $(BUILD)/eco_two_folders

.PHONY: eco-two-folders
eco-two-folders: $(ECO_ST)/cones_base.v $(ECO_ST)/cones_new.v
	rm -rf $(TWO_FOLDERS)
	status=0; for folder in $(TWO_FOLDERS)/a $(TWO_FOLDERS)/a_folder_with_a_longer_name/b; do \
	  mkdir -p $$folder && cp $(ECO_ST)/cones_base.v $(ECO_ST)/cones_new.v $$folder/ && \
	  python3 $(DERIVE) --base $$folder/cones_base.v --new $$folder/cones_new.v \
	    --liberty $(call slow_libs,LVT SLVT) --map $(call slow_libs,LVT) \
	    --cells $(SPARE_TYPES) --out $$folder/patch.v --list $$folder/patch.txt --work $$folder/derive \
	    > $$folder/derive.log 2>&1 || { tail -5 $$folder/derive.log; status=1; }; \
	done; \
	python3 eco/compare.py $(TWO_FOLDERS)/a/patch.txt $(TWO_FOLDERS)/a_folder_with_a_longer_name/b/patch.txt || status=1; \
	python3 eco/compare.py $(ECO_LIST) $(TWO_FOLDERS)/a/patch.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "ECO TWO FOLDERS FAILED"; exit 1; fi; \
	echo "ECO TWO FOLDERS PASS: both derivations are equal, and equal to $(ECO_LIST)"

.PHONY: eco-list
eco-list: $(ECO_ST)/patch.txt
	cp $< $(ECO_LIST)
	@echo "eco: $(ECO_LIST) written; read its difference before it is applied and committed"

# A patched top is signed off in place of the base, with its own
# configuration, and the hand-off views and pictures are taken from it.
TOP_SIGNOFF := $(or $(ECO_NAME),oit_top)
TOP_FINAL   := $(TOP_ST)/$(if $(ECO_NAME),9_eco,8_final)

$(TOP_ST)/9_eco.odb: $(TOP_ST)/8_final.odb $(ECO_ST)/patch_checked $(call src,$(ECO_LIST) eco/apply.tcl) $(call src,flow/common/corners.tcl)
	$(call stage,$(TOP),eco/apply.tcl,$@,BASE_ODB=$< BASE_SPEF=$(TOP_ST)/8_final.spef PATCH_LIST=$(ECO_LIST) $(TOP_BLOCKS) $(TOP_ROUTE))

$(TOP_ST)/9_eco.def: $(TOP_ST)/9_eco.odb

$(TOP_ST)/9_eco.gds: $(TOP_ST)/9_eco.def $(TILE_ST)/8_final.gds $(TOP_ST)/9_eco.odb
	$(call stream,$(TOP),$(TILE_ST)/8_final.gds,$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_32x46.lef $(TILE_VIEWS)/oit_tile.lef,fake.*)

.PHONY: patch-top
patch-top: $(TOP_ST)/9_eco.gds $(ECO_ST)/1_synth.v

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------

# The bump feed points that the grid stage writes become the sign-off
# configuration's power sources.
.PHONY: power-sources
power-sources: $(TOP_ST)/3_pdn.odb $(call src,scripts/power_sources.py)
	python3 scripts/power_sources.py $(TOP_ST)/reports/bump_points.txt signoff/oit_top.power.toml

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The block's GDS, abstract, Liberty of each corner, netlist, SPEF and SDC
# of each mode, with the tile's netlist and SPEF for flat timing.
HANDOFF      := $(BUILD)/handoff
TOP_MODES    := func shift bist
SDC_func     := constraints/oit_top_func.sdc constraints/test_off.sdc
SDC_shift    := constraints/oit_top_shift.sdc
SDC_bist     := $(SDC_func) constraints/oit_top_bist.sdc
HANDOFF_TOP  := HANDOFF_ODB=$(TOP_FINAL).odb HANDOFF_SPEF=$(TOP_FINAL).spef HANDOFF_DIR=$(HANDOFF)

$(HANDOFF)/oit_top_%.lib: $(TOP_FINAL).odb $(TILE_VIEWS)/oit_tile_%.lib $(call src,flow/common/handoff.tcl) $(call src,flow/common/input_checks.tcl) $(call src,$(SDC_func))
	$(call stage,$(TOP),flow/common/handoff.tcl,$@,$(HANDOFF_TOP) HANDOFF_CORNER=$* \
	  HANDOFF_BLOCK_LIBS=$(TILE_VIEWS)/oit_tile_$*.lib HANDOFF_SDC="$(SDC_func)")

$(HANDOFF)/oit_top.lef $(HANDOFF)/oit_top.v $(HANDOFF)/oit_top.spef: $(HANDOFF)/oit_top_typical.lib

$(HANDOFF)/oit_top_%.sdc: $(TOP_FINAL).odb $(call src,flow/common/handoff.tcl) $(call src,$(SDC_bist) $(SDC_shift) $(PERIOD_FILE))
	$(call stage,$(TOP),flow/common/handoff.tcl,$@,$(HANDOFF_TOP) HANDOFF_CORNER=typical \
	  HANDOFF_BLOCK_LIBS=$(TILE_VIEWS)/oit_tile_typical.lib HANDOFF_MODE=$* HANDOFF_SDC="$(SDC_$*)")

$(HANDOFF)/oit_top.gds: $(TOP_FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/oit_tile.v: $(TILE_ST)/8_final.odb
	@mkdir -p $(HANDOFF)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ | $(OPENROAD) > $(call logs,$(TILE))/handoff_netlist.log 2>&1

$(HANDOFF)/oit_tile.spef: $(TILE_ST)/8_final.spef
	@mkdir -p $(HANDOFF)
	cp $< $@

# The tile's own views are the ones the top was built and signed off with.
$(HANDOFF)/oit_tile.gds: $(TILE_ST)/8_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/oit_tile.lef: $(TILE_VIEWS)/oit_tile.lef
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/oit_tile_%.lib: $(TILE_VIEWS)/oit_tile_%.lib
	@mkdir -p $(HANDOFF)
	cp $< $@

TILE_MODES      := func shift
TILE_SDC_func   := constraints/oit_tile_func.sdc constraints/oit_tile_scan_off.sdc
TILE_SDC_shift  := constraints/oit_tile_shift.sdc

$(HANDOFF)/oit_tile_%.sdc: $(TILE_ST)/8_final.odb $(call src,flow/common/handoff.tcl) $(call src,$(TILE_SDC_func) $(TILE_SDC_shift) $(PERIOD_FILE))
	$(call stage,$(TILE),flow/common/handoff.tcl,$@,HANDOFF_ODB=$< HANDOFF_SPEF=$(TILE_ST)/8_final.spef HANDOFF_DIR=$(HANDOFF) \
	  HANDOFF_CORNER=typical HANDOFF_MODE=$* HANDOFF_SDC="$(TILE_SDC_$*)")

.PHONY: handoff
handoff: $(addprefix $(HANDOFF)/,oit_top.gds oit_top.lef oit_top.v oit_top.spef oit_tile.v oit_tile.spef) \
         $(foreach corner,slow fast typical,$(HANDOFF)/oit_top_$(corner).lib) \
         $(foreach mode,$(TOP_MODES),$(HANDOFF)/oit_top_$(mode).sdc) \
         $(addprefix $(HANDOFF)/,oit_tile.gds oit_tile.lef) \
         $(foreach corner,slow fast typical,$(HANDOFF)/oit_tile_$(corner).lib) \
         $(foreach mode,$(TILE_MODES),$(HANDOFF)/oit_tile_$(mode).sdc)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# Each level's final DEF with its standard cells coloured by unit, written
# straight to runs/, where the pictures are committed. The run numbers of
# runs/runs.rst that the databases and the last whole sign-off runs belong
# to are printed on the pictures and in the IR report.
TILE_RUN     ?= 40
TOP_RUN      ?= 40
UNIT_WIDTH   := 640
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
                $(wildcard $(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_32x46.lef

# $(1) title, $(2) LEFs of hardened blocks
define unit_picture
@mkdir -p $(BUILD)/pictures
klayout -zz -r scripts/unit_picture.py -rd design=$< -rd png=$@ -rd width=$(UNIT_WIDTH) -rd title="$(1)" \
  -rd lefs="$(PICTURE_LEFS) $(2)" > $(BUILD)/pictures/$(notdir $(@:.png=.log)) 2>&1 \
  || { tail -20 $(BUILD)/pictures/$(notdir $(@:.png=.log)); exit 1; }
endef

runs/oit_tile_units.png: $(TILE_ST)/8_final.def $(call src,scripts/unit_picture.py)
	$(call unit_picture,$(TILE) run $(TILE_RUN))

runs/oit_top_units.png: $(TOP_FINAL).def $(TILE_VIEWS)/oit_tile.lef $(call src,scripts/unit_picture.py)
	$(call unit_picture,$(TOP) run $(TOP_RUN),$(TILE_VIEWS)/oit_tile.lef)

.PHONY: pictures
pictures: runs/oit_tile_units.png runs/oit_top_units.png

# Drop maps and the ten worst instances of each rail from the last whole
# sign-off run of each level
IR_FILES = $(foreach net,VDD VSS,$(BUILD)/signoff/$(1)/ir/$(net).voltage.csv) $(BUILD)/signoff/$(1)/layout/final.v

.PHONY: ir-report
ir-report: runs/ir_hotspots.rst

runs/ir_hotspots.rst runs/oit_tile_drop.png runs/oit_top_drop.png &: \
    $(call IR_FILES,$(TILE)) $(call IR_FILES,$(TOP_SIGNOFF)) $(call src,scripts/ir_report.py)
	python3 scripts/ir_report.py --supply 0.7 --rst runs/ir_hotspots.rst \
	  --level $(BUILD)/signoff/$(TILE) runs/oit_tile_drop.png "run $(TILE_RUN)" \
	  --level $(BUILD)/signoff/$(TOP_SIGNOFF) runs/oit_top_drop.png "run $(TOP_RUN)"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# check-floorplan-tile-only judges the stitched database as it stands,
# without remaking it, so that a damaged copy can be shown to fail.
.PHONY: check-floorplan-tile check-floorplan-tile-only
check-floorplan-tile: $(TILE_ST)/5_2_stitch.odb
	$(MAKE) --no-print-directory check-floorplan-tile-only

check-floorplan-tile-only:
	env VARS_TCL=$(TILE_ST)/vars.tcl CHECK_DB=$(TILE_ST)/5_2_stitch.odb SCAN_CHAINS=$(TILE_CHAINS) \
	  SYNTH_STAT=$(call work,$(TILE))/reports/asap7/$(TILE)/base/synth_stat.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Own checks after layout
# ----------------------------------------------------------------------------

# A patched top and its copy of the sources stand in for the base's.
ifneq ($(ECO_NAME),)
COVERAGE_TOP_DESIGN  := $(ECO_DESIGN)
COVERAGE_TILE_PREFIX := build/oit_top_eco/src/
GATESIM_TOP_ODB      := $(TOP_FINAL).odb
GATESIM_DESIGN       := $(ECO_DESIGN)
GATESIM_SDF_BENCH    := build/oit_top_eco/src/tb/gate/oit_bist_sdf_tb.sv
FIGURE_TOP_ODB       := $(TOP_FINAL).odb
FIGURE_TOP_SPEF      := $(TOP_FINAL).spef
endif

include scripts/coverage.mk scripts/gatesim.mk scripts/gatesim_sdf.mk scripts/equivalence.mk

# The functional modes give the setup of the top's core scan links two
# cycles (oit_top_func.sdc). These checks show on the final layouts that
# each scan input reaches only SI pins whose SE is scan_en, or a tile's scan
# input, and that each scan output is driven only by a scan flop or a tile.
.PHONY: check-scan-links check-scan-links-tile check-scan-links-top
check-scan-links: check-scan-links-tile check-scan-links-top

check-scan-links-tile:
	env SCAN_LINK_LEVEL=oit_tile SCAN_LINK_ODB=build/oit_tile/stages/8_final.odb $(OPENROAD) scripts/scan_links.tcl

check-scan-links-top:
	env SCAN_LINK_LEVEL=oit_top SCAN_LINK_ODB=build/oit_top/stages/8_final.odb $(OPENROAD) scripts/scan_links.tcl

.PHONY: own-checks
own-checks: check-floorplan-tile check-scan-links gatesim figures coverage power-check $(if $(ECO_NAME),eco-two-folders)

# Energy per resolved screen tile from the last whole sign-off runs against
# the release 1.3 targets, with the leakage of both levels at TT and SS
# beside it. Neither is a sign-off goal, so a miss leaves no level open.
# tests/cases/power_over_target.py plants a tile figure over its limit.
POWER_TILE_SIGNOFF ?= $(BUILD)/signoff/$(TILE)
POWER_TOP_SIGNOFF  ?= $(BUILD)/signoff/$(TOP_SIGNOFF)

.PHONY: power-check power-targets
power-check:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k power-targets leakage

power-targets:
	python3 scripts/power_check.py $(POWER_TILE_SIGNOFF) $(POWER_TOP_SIGNOFF) signoff/$(TOP).limits.toml

# Power of the virus window beside every pass of the random runs, the tile
# from a gate-level simulation of its final netlist and the top from RTL
# activity. POWER_BUILD names another build folder, and PERIOD_NS stands in
# for constraints/core_period.tcl. A run or pass that is not measured fails.
POWER_BUILD   ?= $(BUILD)
POWER_TESTS   ?= random
POWER_SEEDS   ?= 1 2
POWER_THREADS ?= 4
power_passes   = python3 scripts/power_passes.py --level $(1) --build $(POWER_BUILD) --tests $(POWER_TESTS) \
                   --seeds $(POWER_SEEDS) --threads $(POWER_THREADS) $(if $(PERIOD_NS),--period-ns $(PERIOD_NS))

.PHONY: power-passes power-passes-tile power-passes-top
power-passes: power-passes-tile power-passes-top

power-passes-tile:
	$(call power_passes,tile)

power-passes-top:
	$(call power_passes,top)

# The top's static drop solved with OpenROAD over one window of
# power-passes-top (the virus window by default, or a pass's resolve or
# append), with the tile's power of the same window and the SRAMs' views and
# estimates, fed at the bump points of signoff/oit_top.power.toml. Each rail
# is judged against the limits, the tile's sign-off drop added for the sum.
# IR_WINDOW_WORK and IR_WINDOW_TILE_WORK name the folders of power_passes.py
# when they are not in this build folder.
IR_WINDOW_RUN       ?= +test=virus
IR_WINDOW_PHASE     ?= run
IR_WINDOW_PASS      ?= 0
IR_WINDOW_SIGNOFF   ?= $(BUILD)/signoff
IR_WINDOW_THREADS   ?= 3

.PHONY: ir-window
ir-window:
	python3 scripts/ir_window.py --build $(POWER_BUILD) --plusargs "$(IR_WINDOW_RUN)" --phase $(IR_WINDOW_PHASE) \
	  --number $(IR_WINDOW_PASS) --tile-signoff $(IR_WINDOW_SIGNOFF)/$(TILE) --threads $(IR_WINDOW_THREADS) \
	  $(if $(PERIOD_NS),--period-ns $(PERIOD_NS)) $(if $(IR_WINDOW_WORK),--power-work $(IR_WINDOW_WORK)) \
	  $(if $(IR_WINDOW_TILE_WORK),--tile-work $(IR_WINDOW_TILE_WORK)) $(IR_WINDOW_FLAGS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Each level's function checks run in a folder of their own, beside the tile
# flow, which takes its own four threads. Coverage runs from RTL freeze on.
# An open metal-only change (ECO_NAME) adds its patched top's checks.
ci: check-design-period ci-function ci-flow ci-early ci-eco-list coverage equivalence tile-test tile-test-fault \
    register-port-test register-port-test-fault

# The tile alone, with the token pauses, idle noise, back-pressure and resets
# that the top never produces. tile-test-fault holds entry 7's clock gate
# open in a copy of the RTL and passes only when the test fails on it.
TILE_TEST_RTL   ?= rtl
TILE_TEST_OUT   ?= $(BUILD)/tile_test
TILE_TEST_SEED  ?= 1
TILE_TEST_FILES := oit_pkg.sv oit_clock_gate.sv oit_over.sv oit_insert.sv oit_slot.sv oit_blend.sv \
                   oit_pixel_fifo.sv oit_tile.sv

.PHONY: tile-test tile-test-fault
tile-test:
	mkdir -p $(TILE_TEST_OUT) && rm -f $(TILE_TEST_OUT)/run.log $(TILE_TEST_OUT)/exit_status
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(TILE_TEST_OUT)/obj --top-module oit_tile_tb -o tile_test \
	  $(addprefix $(TILE_TEST_RTL)/,$(TILE_TEST_FILES)) tb/gate/asap7_sequential_cells.sv \
	  tb/oit_ref_pkg.sv tb/oit_stimulus_pkg.sv tb/tile/oit_tile_tb.sv > $(TILE_TEST_OUT)/build.log 2>&1 \
	  || { tail -20 $(TILE_TEST_OUT)/build.log; exit 1; }
	timeout 300 $(TILE_TEST_OUT)/obj/tile_test +verilator+seed+$(TILE_TEST_SEED) +seed=$(TILE_TEST_SEED) \
	  > $(TILE_TEST_OUT)/run.log 2>&1; echo $$? > $(TILE_TEST_OUT)/exit_status
	grep "^TILE TEST" $(TILE_TEST_OUT)/run.log | grep -v "^TILE TEST ERROR"
	test "$$(cat $(TILE_TEST_OUT)/exit_status)" = 0
	test "$$(grep -v '^- ' $(TILE_TEST_OUT)/run.log | tail -n 1)" = "TILE TEST PASS"

tile-test-fault:
	sh tests/cases/tile_entry_gate_open.sh $(BUILD)/tile_test_fault

# The register port front end and register file alone, every crossing bit
# behind its own delay of up to one core period, with accesses interrupted by
# register port and core resets in every phase of the handshake.
# register-port-test-fault applies known faults to copies of the RTL and
# passes only when the test fails on each.
REGISTER_PORT_TEST_RTL   ?= rtl
REGISTER_PORT_TEST_OUT   ?= $(BUILD)/register_port_test
REGISTER_PORT_TEST_SEED  ?= 1
REGISTER_PORT_TEST_FILES := oit_pkg.sv oit_sync.sv oit_reset_sync.sv oit_register_port.sv oit_registers.sv

.PHONY: register-port-test register-port-test-fault
register-port-test:
	mkdir -p $(REGISTER_PORT_TEST_OUT) && rm -f $(REGISTER_PORT_TEST_OUT)/run.log $(REGISTER_PORT_TEST_OUT)/exit_status
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(REGISTER_PORT_TEST_OUT)/obj --top-module oit_register_port_tb -o register_port_test \
	  $(addprefix $(REGISTER_PORT_TEST_RTL)/,$(REGISTER_PORT_TEST_FILES)) tb/register_port/oit_register_port_tb.sv \
	  > $(REGISTER_PORT_TEST_OUT)/build.log 2>&1 || { tail -20 $(REGISTER_PORT_TEST_OUT)/build.log; exit 1; }
	timeout 300 $(REGISTER_PORT_TEST_OUT)/obj/register_port_test +verilator+seed+$(REGISTER_PORT_TEST_SEED) \
	  +seed=$(REGISTER_PORT_TEST_SEED) > $(REGISTER_PORT_TEST_OUT)/run.log 2>&1; echo $$? > $(REGISTER_PORT_TEST_OUT)/exit_status
	grep "^REGISTER PORT TEST\|%Error" $(REGISTER_PORT_TEST_OUT)/run.log || true
	test "$$(cat $(REGISTER_PORT_TEST_OUT)/exit_status)" = 0
	test "$$(grep -v '^- ' $(REGISTER_PORT_TEST_OUT)/run.log | tail -n 1)" = "REGISTER PORT TEST PASS"

register-port-test-fault:
	sh tests/cases/register_port_faults.sh $(BUILD)/register_port_test_fault

coverage: $(if $(ECO_NAME),$(ECO_SRC)/applied)

CI_CHECKS := lock,design,bench,mutants

ci-function: $(if $(ECO_NAME),$(ECO_SRC)/applied)
	signoff run signoff/oit_tile.toml --only $(CI_CHECKS) -j 4 --out $(BUILD)/signoff/ci_oit_tile
	signoff run signoff/oit_top.toml --only $(CI_CHECKS) -j 6 --out $(BUILD)/signoff/ci_oit_top
	$(if $(ECO_NAME),signoff run signoff/$(ECO_NAME).toml --only $(CI_CHECKS) -j 6 --out $(BUILD)/signoff/ci_$(ECO_NAME))

ci-flow: check-floorplan-tile

ci-early: $(TILE_ST)/5_2_stitch.odb $(TOP_ST)/1_synth.v $(if $(ECO_NAME),$(ECO_ST)/1_synth.v)
	signoff run signoff/oit_tile.toml --early $(TILE_ST)/5_2_stitch.odb
	signoff run signoff/oit_top.toml --early $(TOP_ST)/1_synth.v
	$(if $(ECO_NAME),signoff run signoff/$(ECO_NAME).toml --early $(ECO_ST)/1_synth.v)

# The change list check: a list equal to itself passes, and the same list
# with two pins of one gate swapped must fail. Release 1.2 has no change
# list of its own, so the check runs on release 1.1's, kept as a test input.
ECO_LIST_CASE := tests/cases/eco_list_release_1_1.txt

# The design files carry the core period for sign-off's bench and timing
# checks. They are written by scripts/design_period.py from the period file
# and committed, and CI stops when they differ from it.
.PHONY: design-period check-design-period
design-period:
	python3 scripts/design_period.py

check-design-period:
	python3 scripts/design_period.py --check

.PHONY: ci-eco-list
ci-eco-list: $(call src,$(ECO_LIST_CASE) eco/compare.py tests/cases/eco_list_pins_swapped.py)
	@mkdir -p $(BUILD)/eco_list
	python3 eco/compare.py $(ECO_LIST_CASE) $(ECO_LIST_CASE)
	python3 tests/cases/eco_list_pins_swapped.py $(ECO_LIST_CASE) $(BUILD)/eco_list/pins_swapped.txt
	if python3 eco/compare.py $(BUILD)/eco_list/pins_swapped.txt $(ECO_LIST_CASE); then \
	  echo "ci-eco-list: the check passed a change list with two pins swapped"; exit 1; fi
	@echo "ci-eco-list: the check failed on the swapped list, as it must"

clean:
	rm -rf $(BUILD)/oit_tile $(BUILD)/oit_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Both levels to GDS with the hand-off views, then the sign-off command at
# each level and the project's own checks. Every part runs even when an
# earlier one fails, and the target fails if any did. With an open
# metal-only change the top is patched and signed off as patched, and
# signoff-base judges the base layout alone. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
.PHONY: signoff-base
signoff-base: final-tile views-tile final-top
	signoff run signoff/oit_top.toml -j $(NUM_CORES)

.PHONY: signoff
signoff: final-tile views-tile final-top $(if $(ECO_NAME),patch-top) handoff
	status=0; \
	signoff run signoff/oit_tile.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP_SIGNOFF).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory handoff-virus ir-report || status=1; \
	exit $$status

# The virus run's activity on the top's final netlist, as sign-off counted it
# over the resolve window, joins the hand-off with that window.
.PHONY: handoff-virus
handoff-virus: $(BUILD)/signoff/$(TOP_SIGNOFF)/activity/activity.tcl $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json
	@mkdir -p $(HANDOFF)
	cp $< $(HANDOFF)/oit_top_virus_activity.tcl
	python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
	  print("resolve_start_ns %g\nresolve_end_ns %g" % (f["bench_resolve_start_ns"], f["bench_resolve_end_ns"]))' \
	  $(BUILD)/signoff/$(TOP_SIGNOFF)/report.json > $(HANDOFF)/oit_top_virus_window.txt

include scripts/figures.mk
