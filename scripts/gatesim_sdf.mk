# ============================================================================
# gatesim_sdf.mk
# Gate-level BIST with extracted delays in Icarus
# ============================================================================

# Read after gatesim.mk, whose netlists, folders and macro models it uses.
GATESIM_SDF           := $(GATESIM)/sdf_$(GATESIM_TOP)
GATESIM_SDF_CORNER    ?= slow
GATESIM_SDF_PERIOD    ?= $(shell awk '$$1 == "set" && $$2 == "core_period" {printf "%.3f", $$3 / 1000}' constraints/core_period.tcl)
GATESIM_SDF_THREADS   ?= 2
GATESIM_SDF_TOP_SPEF  ?= $(GATESIM_TOP_ODB:.odb=.spef)
GATESIM_SDF_TILE_SPEF ?= $(GATESIM_TILE_ODB:.odb=.spef)
GATESIM_SDF_FAULT     ?= node_bank,-1,0,63,0
GATESIM_SDF_BENCH     ?= tb/gate/oit_bist_sdf_tb.sv
GATESIM_SDF_LIB       := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: gatesim-bist-sdf gatesim-bist-sdf-fault

# ----------------------------------------------------------------------------
# Timed models
# ----------------------------------------------------------------------------

# The kit's models carry the specify paths that the SDF fills in. Icarus
# ignores the SDF's TIMESCALE and reads each value in the unit of its cell
# module, so the models are compiled in ps, the unit that OpenSTA writes.
# Icarus rejects ifnone on an edge path, which only the reset synchronizer
# flop has, and the SL copy drops the primitives that the L copy defines.
GATESIM_SDF_KIT := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
                   asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
                   asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
                   asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

$(GATESIM_SDF)/asap7_cells.v: $(GATESIM_SDF_KIT)
	@mkdir -p $(@D)
	@for flavor in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" -e 's/^`timescale .*/`timescale 1ps\/10fs/' \
	    -e '/ifnone (\(pos\|neg\)edge/d' $^ | \
	  if [ $$flavor = SL ]; then sed '/^primitive/,/^endprimitive/d'; else cat; fi; \
	done > $@

# The macro models get a path from their read clock to the read data, which
# the SDF sets to the 218 ps of the typical view.
$(GATESIM_SDF)/%_timed.sv: tb/models/%.sv
	@mkdir -p $(@D)
	@if [ $* = fakeram_256x64 ]; then path="clk *> rd_out"; else path="rclk *> rdata_out"; fi; \
	{ echo '`timescale 1ps/10fs'; sed "/^endmodule/i\\  specify\\n    ($$path) = 0;\\n  endspecify\\n" $<; } > $@

# ----------------------------------------------------------------------------
# Delays and bench
# ----------------------------------------------------------------------------

# The netlists, SDF and bench are made again on every call, since the SDF
# takes minutes against the hour that annotation takes. The SDF is written at
# the slow corner and -Tmax makes Icarus take the late delays.
$(GATESIM_SDF)/bench.vvp: FORCE $(GATESIM_SDF)/asap7_cells.v \
                          $(GATESIM_SDF)/fakeram_256x64_timed.sv $(GATESIM_SDF)/fakeregfile_32x46_timed.sv
	$(call gatesim_netlist,$(GATESIM_TILE_ODB),$(GATESIM_TILE_V),GATE BIST SDF)
	$(call gatesim_netlist,$(GATESIM_TOP_ODB),$(GATESIM_TOP_V),GATE BIST SDF)
	@env VARS_TCL=$(TOP_ST)/vars.tcl SDF_CORNER=$(GATESIM_SDF_CORNER) SDF_TOP=oit_top \
	  SDF_NETLISTS="$(GATESIM_TILE_V) $(GATESIM_TOP_V)" SDF_SPEF=$(GATESIM_SDF_TOP_SPEF) \
	  SDF_BLOCK=oit_tile SDF_BLOCK_COUNT=$(call gatesim_pkg,LANES) SDF_BLOCK_SPEF=$(GATESIM_SDF_TILE_SPEF) \
	  SDF_MACRO_LIBS="$(GATESIM_SDF_LIB)/fakeram_256x64.lib $(GATESIM_SDF_LIB)/fakeregfile_32x46.lib" \
	  SDF_SDC="constraints/oit_top_func.sdc constraints/test_off.sdc" SDF_OUT=$(@D)/oit_top.sdf \
	  sta -threads $(GATESIM_SDF_THREADS) -no_init -no_splash -exit scripts/sdf_write.tcl > $(@D)/sdf_write.log 2>&1 \
	  || { tail -5 $(@D)/sdf_write.log; echo "GATE BIST SDF FAIL: no SDF"; exit 1; }
	@tail -1 $(@D)/sdf_write.log
	@python3 scripts/sdf_icarus.py --sdf $(@D)/oit_top.sdf $(@D)/icarus.sdf \
	  --netlist $(GATESIM_TOP_V) $(@D)/oit_top.v --netlist $(GATESIM_TILE_V) $(@D)/oit_tile.v > $(@D)/sdf_icarus.log 2>&1 \
	  || { cat $(@D)/sdf_icarus.log; echo "GATE BIST SDF FAIL: SDF not rewritten"; exit 1; }
	@tail -1 $(@D)/sdf_icarus.log
	@iverilog -Tmax -gspecify -g2012 -s oit_bist_sdf_tb -o $@ $(GATESIM_SDF)/asap7_cells.v \
	  tb/models/oit_memory_fault_pkg.sv $(GATESIM_SDF)/fakeram_256x64_timed.sv \
	  $(GATESIM_SDF)/fakeregfile_32x46_timed.sv rtl/oit_pkg.sv $(GATESIM_SDF)/oit_top.v \
	  $(GATESIM_SDF)/oit_tile.v $(GATESIM_SDF_BENCH) > $(GATESIM_SDF)/build.log 2>&1 \
	  || { grep -v "Timing checks are not supported" $(GATESIM_SDF)/build.log | tail -10; \
	       echo "GATE BIST SDF FAIL: bench build"; exit 1; }

# $(1) run name, $(2) bench options
define gatesim_sdf_run
@/usr/bin/time -f "%e" -o $(GATESIM_SDF)/$(1).time vvp -n $(GATESIM_SDF)/bench.vvp \
  +sdf=$(GATESIM_SDF)/icarus.sdf +period_ns=$(GATESIM_SDF_PERIOD) $(2) > $(GATESIM_SDF)/$(1).log 2>&1; \
  grep -a "SDF ERROR" $(GATESIM_SDF)/$(1).log | head -5; \
  grep -a -E "^(stuck|BIST_RESULT|frag_ready changed|GATE BIST SDF)" $(GATESIM_SDF)/$(1).log; \
  echo "$(1) ran $$(tail -1 $(GATESIM_SDF)/$(1).time) s"; \
  ! grep -a -q "SDF ERROR" $(GATESIM_SDF)/$(1).log && grep -a -q "^GATE BIST SDF PASS" $(GATESIM_SDF)/$(1).log \
  || { echo "GATE BIST SDF FAIL: $(1), see $(GATESIM_SDF)/$(1).log"; exit 1; }
endef

gatesim-bist-sdf: $(GATESIM_SDF)/bench.vvp
	$(call gatesim_sdf_run,bist)

# A stuck bit in every node bank, so the run must report exactly those fails
gatesim-bist-sdf-fault: $(GATESIM_SDF)/bench.vvp
	$(call gatesim_sdf_run,bist_fault,+fault=$(GATESIM_SDF_FAULT))
