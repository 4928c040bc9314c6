# ============================================================================
# gatesim.mk
# Gate-level scan, BIST and reset simulations
# ============================================================================

# The checks judge the databases as they stand and never remake the layout.
# A netlist is written again whenever its database is newer.
GATESIM          := $(CURDIR)/build/gatesim
GATESIM_TILE_ODB ?= build/oit_tile/stages/8_final.odb
GATESIM_TOP_ODB  ?= build/oit_top/stages/8_final.odb
GATESIM_DESIGN   ?= designs/oit_top.json

GATESIM_TILE     := oit_tile_$(basename $(notdir $(GATESIM_TILE_ODB)))
GATESIM_TOP      := oit_top_$(basename $(notdir $(GATESIM_TOP_ODB)))
GATESIM_TILE_V   := $(GATESIM)/$(GATESIM_TILE).v
GATESIM_TOP_V    := $(GATESIM)/$(GATESIM_TOP).v

gatesim_pkg        = $(shell sed -n 's/.*localparam int $(1) *= *\([0-9]*\);/\1/p' rtl/oit_pkg.sv)
GATESIM_TILE_CHAINS := $(call gatesim_pkg,TILE_SCAN_CHAINS)
GATESIM_TOP_CHAINS  := $(shell expr $(call gatesim_pkg,LANES) \* $(GATESIM_TILE_CHAINS) \
                         + $(call gatesim_pkg,TOP_CORE_SCAN_CHAINS) + $(call gatesim_pkg,TOP_REG_SCAN_CHAINS))

GATESIM_RTL      := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(GATESIM_DESIGN))
GATESIM_BENCH    := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(GATESIM_DESIGN))
GATESIM_MACROS   := tb/models/oit_memory_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_32x46.sv
GATESIM_CELLS    := $(GATESIM)/asap7_cells.v tb/gate/asap7_sequential_cells.sv

GATESIM_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 \
                     --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                     -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-UNOPTFLAT -Wno-ZERODLY

.PHONY: gatesim gatesim-scan-tile gatesim-scan-top gatesim-bist gatesim-reset

gatesim: gatesim-scan-tile gatesim-scan-top gatesim-bist gatesim-reset

# ----------------------------------------------------------------------------
# Cell models and netlists
# ----------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT cells of the netlists
# have the same functions under another suffix. Its sequential models are
# replaced by tb/gate/asap7_sequential_cells.sv.
GATESIM_KIT := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
               asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(GATESIM)/asap7_cells.v: $(GATESIM_KIT)
	@mkdir -p $(@D)
	@for flavor in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $^; done > $@

# $(1) database, $(2) netlist, $(3) check that fails without it
define gatesim_netlist
@test -f $(1) || { echo "$(3) FAIL: no database $(1)"; exit 1; }
@mkdir -p $(GATESIM)
@test $(2) -nt $(1) || { \
  printf 'read_db %s\nwrite_verilog %s\n' $(1) $(2).$$$$ | $(OPENROAD) > $(2:.v=.log) 2>&1 \
  && mv $(2).$$$$ $(2); } || { tail -5 $(2:.v=.log); echo "$(3) FAIL: no netlist from $(1)"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------

# Chain lengths and parities come from the netlist, and the flush must show
# exactly them. $(1) level, $(2) netlists, $(3) chains, $(4) run folder,
# $(5) bench options
define gatesim_scan
@mkdir -p $(4)
@python3 scripts/scan_chains.py --top $(1) --chains $(3) --out $(4)/chains.txt $(2) > $(4)/chains.log 2>&1 \
  || { grep -v '^ ' $(4)/chains.log | tail -12; echo "SCAN FLUSH $(1) FAIL: chain trace"; exit 1; }
@tail -1 $(4)/chains.log
@/usr/bin/time -f "%e" -o $(4)/build.time $(GATESIM_VERILATOR) --Mdir $(4)/obj --top-module oit_scan_tb -o sim $(5) \
  rtl/oit_pkg.sv $(GATESIM_CELLS) $(GATESIM_MACROS) $(2) tb/gate/oit_scan_tb.sv > $(4)/build.log 2>&1 \
  || { tail -20 $(4)/build.log; echo "SCAN FLUSH $(1) FAIL: bench build"; exit 1; }
@$(4)/obj/sim +chains=$(4)/chains.txt > $(4)/run.log 2>&1; \
  grep -v '^- ' $(4)/run.log | tail -8; \
  grep -q "^SCAN FLUSH $(1) PASS" $(4)/run.log \
  || { grep -q "^SCAN FLUSH $(1) FAIL" $(4)/run.log || echo "SCAN FLUSH $(1) FAIL: no verdict in $(4)/run.log"; exit 1; }
endef

gatesim-scan-tile: $(GATESIM)/asap7_cells.v
	$(call gatesim_netlist,$(GATESIM_TILE_ODB),$(GATESIM_TILE_V),SCAN FLUSH oit_tile)
	$(call gatesim_scan,oit_tile,$(GATESIM_TILE_V),$(GATESIM_TILE_CHAINS),$(GATESIM)/scan_$(GATESIM_TILE))

gatesim-scan-top: $(GATESIM)/asap7_cells.v
	$(call gatesim_netlist,$(GATESIM_TILE_ODB),$(GATESIM_TILE_V),SCAN FLUSH oit_top)
	$(call gatesim_netlist,$(GATESIM_TOP_ODB),$(GATESIM_TOP_V),SCAN FLUSH oit_top)
	$(call gatesim_scan,oit_top,$(GATESIM_TOP_V) $(GATESIM_TILE_V),$(GATESIM_TOP_CHAINS),$(GATESIM)/scan_$(GATESIM_TOP),-DSCAN_TOP)

# ----------------------------------------------------------------------------
# BIST
# ----------------------------------------------------------------------------

# The bench reaches into no hierarchy, so it runs on the netlists unchanged.
# Flops start from random values, as at power-up.
GATESIM_BIST := $(GATESIM)/bist_$(GATESIM_TOP)

gatesim-bist: $(GATESIM)/asap7_cells.v
	$(call gatesim_netlist,$(GATESIM_TILE_ODB),$(GATESIM_TILE_V),GATE BIST)
	$(call gatesim_netlist,$(GATESIM_TOP_ODB),$(GATESIM_TOP_V),GATE BIST)
	@mkdir -p $(GATESIM_BIST)
	@/usr/bin/time -f "%e" -o $(GATESIM_BIST)/build.time $(GATESIM_VERILATOR) --Mdir $(GATESIM_BIST)/obj \
	  --top-module oit_top_tb -o bench --output-split-cfuncs 1000 \
	  rtl/oit_pkg.sv $(GATESIM_CELLS) $(GATESIM_TOP_V) $(GATESIM_TILE_V) $(GATESIM_BENCH) > $(GATESIM_BIST)/build.log 2>&1 \
	  || { tail -20 $(GATESIM_BIST)/build.log; echo "GATE BIST FAIL: bench build"; exit 1; }
	@failed=""; \
	for test in bist bist_fault; do \
	  /usr/bin/time -f "%e" -o $(GATESIM_BIST)/$$test.time $(GATESIM_BIST)/obj/bench +test=$$test \
	    +verilator+seed+1 +verilator+rand+reset+2 > $(GATESIM_BIST)/$$test.log 2>&1; \
	  grep -E "^(run|BENCH)" $(GATESIM_BIST)/$$test.log | head -6; \
	  echo "+test=$$test ran $$(tail -1 $(GATESIM_BIST)/$$test.time) s"; \
	  grep -q "^BENCH PASS" $(GATESIM_BIST)/$$test.log || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "GATE BIST FAIL:$$failed"; exit 1; fi; \
	echo "GATE BIST PASS: bist and bist_fault on $(GATESIM_TOP) with $(GATESIM_TILE), bench built in $$(tail -1 $(GATESIM_BIST)/build.time) s"

# ----------------------------------------------------------------------------
# Outputs after reset, four-state
# ----------------------------------------------------------------------------

# Icarus can't elaborate the RTL's multi-dimensional packed arrays, so it
# runs the RTL as Yosys elaborates it, with processes turned into flops and
# multiplexers. The cells and macros stay black boxes for the models.
GATESIM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

$(GATESIM)/oit_top_rtl.v: $(GATESIM_RTL)
	@mkdir -p $(@D)
	@yosys -q -l $(@:.v=.log) -p "read_liberty -lib $(GATESIM_LIB)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib \
	  $(GATESIM_LIB)/fakeram_256x64.lib $(GATESIM_LIB)/fakeregfile_32x46.lib; \
	  read_slang --top oit_top $(GATESIM_RTL); proc; bwmuxmap; bmuxmap; demuxmap; opt_clean; \
	  write_verilog -noattr $@" || { tail -5 $(@:.v=.log); echo "RESET X CHECK rtl FAIL: elaboration"; exit 1; }

GATESIM_RESET := $(GATESIM)/reset_$(GATESIM_TOP)

# $(1) label, $(2) design files
define gatesim_reset
{ rm -f $(GATESIM_RESET)/$(1).log; \
  iverilog -g2012 -o $(GATESIM_RESET)/$(1).vvp -s oit_reset_tb rtl/oit_pkg.sv $(2) $(GATESIM_MACROS) \
    tb/gate/asap7_sequential_cells.sv tb/gate/oit_reset_tb.sv > $(GATESIM_RESET)/$(1)_build.log 2>&1 \
  && /usr/bin/time -f "%e" -o $(GATESIM_RESET)/$(1).time vvp -n $(GATESIM_RESET)/$(1).vvp +label=$(1) \
    > $(GATESIM_RESET)/$(1).log 2>&1; \
  grep -v "finish called" $(GATESIM_RESET)/$(1).log | tail -8; \
  grep -q "^RESET X CHECK $(1) PASS" $(GATESIM_RESET)/$(1).log \
  && echo "$(1) ran $$(tail -1 $(GATESIM_RESET)/$(1).time) s" \
  || { grep -i error $(GATESIM_RESET)/$(1)_build.log | head -5; \
       grep -q "^RESET X CHECK $(1) FAIL" $(GATESIM_RESET)/$(1).log || echo "RESET X CHECK $(1) FAIL: no verdict"; false; }; }
endef

# Both runs are made, and the check fails if either does.
gatesim-reset: $(GATESIM)/asap7_cells.v $(GATESIM)/oit_top_rtl.v
	$(call gatesim_netlist,$(GATESIM_TILE_ODB),$(GATESIM_TILE_V),RESET X CHECK netlist)
	$(call gatesim_netlist,$(GATESIM_TOP_ODB),$(GATESIM_TOP_V),RESET X CHECK netlist)
	@mkdir -p $(GATESIM_RESET); status=0; \
	$(call gatesim_reset,rtl,$(GATESIM)/oit_top_rtl.v) || status=1; \
	$(call gatesim_reset,netlist,$(GATESIM)/asap7_cells.v $(GATESIM_TOP_V) $(GATESIM_TILE_V)) || status=1; \
	exit $$status
