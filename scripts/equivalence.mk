# ============================================================================
# equivalence.mk
# Proofs and simulations behind the equivalent mutants
# ============================================================================

EQUIVALENCE_OUT    ?= build/equivalence
EQUIVALENCE_PROOFS := walker_hold registers_ack blend_stale walker_tokens entry_gate

EQUIVALENCE_TILE   := rtl/oit_pkg.sv tests/equivalence/icg_model.sv rtl/oit_clock_gate.sv rtl/oit_over.sv \
                      rtl/oit_insert.sv rtl/oit_slot.sv rtl/oit_blend.sv rtl/oit_pixel_fifo.sv rtl/oit_tile.sv

.PHONY: equivalence equivalence-over equivalence-tile-stream $(addprefix equivalence-,$(EQUIVALENCE_PROOFS))

equivalence: equivalence-over equivalence-tile-stream $(addprefix equivalence-,$(EQUIVALENCE_PROOFS))

# ----------------------------------------------------------------------------
# Over unit, every operand
# ----------------------------------------------------------------------------

# The second run mutates a bit that does matter, and must see differences
equivalence-over:
	python3 tests/equivalence/over_exhaustive.py --out $(EQUIVALENCE_OUT)/over --name survivor \
	  --mode const0 --wire propagate_low --bit 23 --expect equal
	python3 tests/equivalence/over_exhaustive.py --out $(EQUIVALENCE_OUT)/over --name control \
	  --mode const0 --wire propagate_low --bit 25 --expect differ

# ----------------------------------------------------------------------------
# Tile under walker token streams
# ----------------------------------------------------------------------------

equivalence-tile-stream:
	mkdir -p $(EQUIVALENCE_OUT)/tile_stream
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(EQUIVALENCE_OUT)/tile_stream/obj --top-module tile_stream_tb -o tile_stream \
	  $(EQUIVALENCE_TILE) tests/equivalence/tile_stream_tb.sv > $(EQUIVALENCE_OUT)/tile_stream/build.log 2>&1
	$(EQUIVALENCE_OUT)/tile_stream/obj/tile_stream +verilator+seed+1 > $(EQUIVALENCE_OUT)/tile_stream/walker.log
	$(EQUIVALENCE_OUT)/tile_stream/obj/tile_stream +verilator+seed+1 +gaps=1 > $(EQUIVALENCE_OUT)/tile_stream/gaps.log
	$(EQUIVALENCE_OUT)/tile_stream/obj/tile_stream +verilator+seed+1 +lit_empty=1 > $(EQUIVALENCE_OUT)/tile_stream/lit_empty.log
	cd $(EQUIVALENCE_OUT)/tile_stream && grep "TILE STREAM" walker.log gaps.log lit_empty.log

# ----------------------------------------------------------------------------
# Formal proofs, each with a control task that must fail
# ----------------------------------------------------------------------------

$(addprefix equivalence-,$(EQUIVALENCE_PROOFS)): equivalence-%:
	mkdir -p $(EQUIVALENCE_OUT)
	sby -f --prefix $(EQUIVALENCE_OUT)/$* tests/equivalence/$*.sby
