# ECO 2: HOLD ON SATURATION, IN METAL ONLY
# Release 1.5's RTL, bench and model stay as they are. The ECO's patches apply
# to copies in the build folder. Its logic is built from the spare cells of
# release 1.5's routed top, by a stage that changes metal and vias only.
ECO := eco2
ECO_DIR := build/eco2
ECO_START := build/satinwood_mimo
ECO_SRC := build/eco2/src
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_PATCHES := eco/eco2_model.patch eco/eco2_bench.patch
ECO_SPARES := eco/eco2_spares.txt

# The ring's read answer changes in two data bits, and the hold gates the
# update: the stage-14 valid and the accumulators' clock gate.
ECO_CHANGED := 'u_ring_node.ring_o_data[1]$$_DFF_P_' 'u_ring_node.ring_o_data[2]$$_DFF_P_' \
  'u_tap_accumulators.acc_vld$$_DFF_P_'

# SOURCES
# The RTL's copy alone feeds synthesis, so a change of the bench leaves the
# layout as it is.
.PHONY: eco2-src
eco2-src: $(ECO_SRC)/rtl/applied $(ECO_SRC)/tb/applied
$(ECO_SRC)/rtl/applied: eco/eco2_rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/eco2_rtl.patch
	touch $@

$(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(wildcard rtl/*.sv)): $(ECO_SRC)/rtl/applied

$(ECO_SRC)/tb/applied: $(ECO_PATCHES) $(wildcard tb/*.sv tb/*.svh) model/satinwood_model.py tests/test_model.py
	rm -rf $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests && mkdir -p $(ECO_SRC)/tests
	cp -r tb model $(ECO_SRC)/
	cp tests/test_model.py $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# SPARES
# Each cell of the ECO's file goes to the nearest free spare of its type. The
# assignment lists them, the connections give every pin that the metal-only
# stage moves, and the chain listing holds the new flip-flops.
.PHONY: eco2-spares
eco2-spares: $(ECO_DIR)/assignment.txt
$(ECO_DIR)/assignment.txt: $(ECO_SPARES) flow/spare_assign.tcl $(ECO_START)/final.def $(ECO_START)/spares.txt
	mkdir -p $(ECO_DIR)
	STAGE_IN=$(ECO_START)/final.odb SPARE_LISTING=$(ECO_START)/spares.txt ECO_SPARES=$(ECO_SPARES) \
	  ECO_ASSIGNMENT=$@ ECO_CONNECTIONS=$(ECO_DIR)/connections.txt \
	  CHAIN_LISTING_IN=$(ECO_START)/$(CHAIN_LISTING) CHAIN_LISTING_OUT=$(ECO_DIR)/assignment.chain \
	  $(call place_route,flow/spare_assign.tcl,$(ECO_DIR)/assignment.log)
	@grep "^SPARE ASSIGN" $(ECO_DIR)/assignment.log

# METAL-ONLY STAGE
# The start's routed database with the spares' pins moved and the touched
# nets routed again. Every cell stays as it was.
ECO_FINAL := $(ECO_DIR)/1_metal
ECO_FINAL_CHAIN := $(ECO_DIR)/assignment.chain
$(ECO_DIR)/1_metal.odb: $(ECO_DIR)/assignment.txt $(ECO_START)/final.def flow/metal_eco.tcl $(FLOW_COMMON)
	$(STAGE_ENV_15_eco) STAGE_IN=$(ECO_START)/final.odb SPARE_LISTING=$(ECO_START)/spares.txt \
	  ECO_CONNECTIONS=$(ECO_DIR)/connections.txt STAGE_OUT=$(basename $@) \
	  $(call place_route,flow/metal_eco.tcl,$(basename $@).log)
	@grep "^METAL ECO [0-9]" $(basename $@).log

.PHONY: eco2 eco2-final
eco2:
	$(MAKE) LEVEL=satinwood_mimo $(ECO_DIR)/final.gds

eco2-final:
	$(MAKE) LEVEL=satinwood_mimo $(ECO_DIR)/final.gds $(ECO_VIEWS) $(ECO_DIR)/synth_named.v

# TIMING OF THE ECO
# The ECO's flip-flops, the moved pins, the frozen nets that gain loads and
# the paths through the spares, in each mode at the slow and fast corners on
# the sign-off's extraction, on the ECO'd layout and on the start.
ECO_TIMING_ENV = $(STAGE_ENV_15_eco) SPARE_LISTING=$(ECO_START)/spares.txt ECO_CONNECTIONS=$(ECO_DIR)/connections.txt
$(ECO_DIR)/1_metal.func.timing $(ECO_DIR)/1_metal.shift.timing: $(ECO_DIR)/1_metal.spef flow/metal_eco_report.tcl
	for mode in func shift; do \
	  $(ECO_TIMING_ENV) STAGE_IN=$(ECO_DIR)/1_metal.odb ECO_SPEF=$< ECO_MODE=$$mode SDC_FILE=constraints/satinwood_mimo.$$mode.sdc \
	    $(call place_route,flow/metal_eco_report.tcl,$(ECO_DIR)/1_metal.$$mode.timing) || exit 1; \
	done
	@grep -h "^ECO TIMING" $(ECO_DIR)/1_metal.func.timing $(ECO_DIR)/1_metal.shift.timing

$(ECO_DIR)/start_metal.func.timing $(ECO_DIR)/start_metal.shift.timing: $(ECO_DIR)/assignment.txt flow/metal_eco_report.tcl
	for mode in func shift; do \
	  $(ECO_TIMING_ENV) STAGE_IN=$(ECO_START)/final.odb ECO_SPEF=$(ECO_START)/satinwood_mimo.spef ECO_MODE=$$mode \
	    SDC_FILE=constraints/satinwood_mimo.$$mode.sdc \
	    $(call place_route,flow/metal_eco_report.tcl,$(ECO_DIR)/start_metal.$$mode.timing) || exit 1; \
	done
	@grep -h "^ECO TIMING" $(ECO_DIR)/start_metal.func.timing $(ECO_DIR)/start_metal.shift.timing

# The update loop on the ECO'd layout, as the start reads it.
.PHONY: eco2-update-loop
eco2-update-loop: $(ECO_DIR)/final.def $(ECO_DIR)/satinwood_mimo.spef flow/update_loop.tcl
	$(STAGE_ENV_15_eco) STAGE_IN=$(ECO_DIR)/final.odb ROUTED_SPEF=$(ECO_DIR)/satinwood_mimo.spef \
	  $(call place_route,flow/update_loop.tcl,$(ECO_DIR)/update_loop.log)
	@grep -h "^UPDATE LOOP" $(ECO_DIR)/update_loop.log

# LAYERS
# The ECO's DEF against the start's: no cell changes, only the touched nets
# are wired anew, and the grid's M8, M9 and their vias stay. The two GDS files
# then differ in metal and via layers only, and never in a base layer (the
# layers below M1: wells, diffusion, gate, implants, contacts and the cells'
# markers) or in the grid's layers (V7 75, M8 80, V8 85, M9 90).
ECO_REROUTED_MAX := 150
GDS_BASE_LAYERS := 1 2 7 8 10 11 12 13 16 17 18 88 97 98 99 100 110
GDS_HELD_LAYERS := 75 80 85 90
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: eco2-layers
eco2-layers: $(ECO_DIR)/final.gds
	python3 scripts/def_wire_diff.py $(ECO_START)/final.def $(ECO_DIR)/final.def --lef $(word 1,$(CELL_LEFS)) \
	  --connections $(ECO_DIR)/connections.txt --held-layers M8 M9 V7 V8 --max-rerouted $(ECO_REROUTED_MAX) \
	  > $(ECO_DIR)/wire_diff.txt || { tail -5 $(ECO_DIR)/wire_diff.txt; exit 1; }
	@grep -A3 "^nets:" $(ECO_DIR)/wire_diff.txt; tail -1 $(ECO_DIR)/wire_diff.txt
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(ECO_START)/final.gds $(ECO_DIR)/final.gds --base $(GDS_BASE_LAYERS) \
	  --held $(GDS_HELD_LAYERS) > $(ECO_DIR)/gds_layers.txt || { cat $(ECO_DIR)/gds_layers.txt; exit 1; }
	@cat $(ECO_DIR)/gds_layers.txt

# PROOF
# The full synthesis of the patched RTL builds the correlation's products with
# other gates than release 1.5's, and the sign-off's prover leaves 112 of their
# bits undecided against the frozen layout (run eco2_equivalence). The
# correlation's RTL is unchanged, so it is proved apart: the patched top is
# synthesized with the correlation as a black box, and release 1.5's
# synthesized correlation, taken out of its flat netlist as a block, stands in
# for it once it is proved against the correlation's RTL.
ECO_BOXED_SYNTH := $(ECO_DIR)/boxed_synth/synth.v
$(ECO_BOXED_SYNTH): $(ECO_SRC)/rtl/applied $(ECO_DIR)/start_synth/synth.v
	mkdir -p $(dir $@)
	$(subst BLACKBOXES=mimo_tile,BLACKBOXES="mimo_tile correlation",$(ECO_SYNTH_ENV)) RTL_FILES="$(ECO_RTL)" \
	  SYNTH_LIKE=$(ECO_DIR)/start_synth/choices.txt $(call eco_synthesize,$(dir $@))
	@grep -E "FLOW-040|FLOW-063" $(dir $@)synth.log

CORRELATION_DIR := $(ECO_DIR)/correlation
CORRELATION_RTL := rtl/mimo_pkg.sv rtl/clock_gate.sv rtl/correlation.sv
$(CORRELATION_DIR)/in/ref.v: $(CORRELATION_RTL)
	mkdir -p $(dir $@)
	$(call reference,correlation,$(CORRELATION_RTL),$@,$(LIBERTY_FILES))

$(ECO_DIR)/correlation_block.v $(ECO_DIR)/synth_combined.v: $(ECO_START)/synth.v $(ECO_BOXED_SYNTH) \
  $(CORRELATION_DIR)/in/ref.v scripts/block_extract.py scripts/block_netlist.py
	python3 scripts/block_extract.py --flat $(ECO_START)/synth.v --boxed $(ECO_BOXED_SYNTH) \
	  --ports $(CORRELATION_DIR)/in/ref.v --liberty $(LIBERTY_FILES) --out $(ECO_DIR)/correlation_block.v \
	  --combined $(ECO_DIR)/synth_combined.v > $(ECO_DIR)/correlation_block.log || { tail -3 $(ECO_DIR)/correlation_block.log; exit 1; }
	@cat $(ECO_DIR)/correlation_block.log

# The block against the correlation's RTL, with no stages to guide it.
.PHONY: eco2-block-proof
eco2-block-proof: $(CORRELATION_DIR)/equiv.log
$(CORRELATION_DIR)/equiv.log: $(ECO_DIR)/correlation_block.v $(CORRELATION_DIR)/in/ref.v
	cp $(ECO_DIR)/correlation_block.v $(CORRELATION_DIR)/in/net.v
	$(call equivalence,$(CORRELATION_DIR),correlation,$(LIBERTY_FILES),clk,unguided) || { tail -5 $@; exit 1; }
	@tail -1 $@

# The sign-off pairs registers by name. ECO 2's flip-flops keep the names of
# the spares that hold them, so the synthesis gives its five new registers
# those names, from the assignment, and nothing else.
$(ECO_DIR)/synth_named.v: $(ECO_DIR)/synth_combined.v $(CORRELATION_DIR)/equiv.log $(ECO_DIR)/assignment.txt \
  scripts/eco_synth_names.py
	python3 scripts/eco_synth_names.py $(ECO_DIR)/synth_combined.v $(ECO_DIR)/assignment.txt --out $@

# PICTURES
# The ECO'd top as routed, and the spares that the ECO uses among the frozen
# cells, its flip-flops marked.
ECO2_USED = $(shell awk '!/^\#/ && $$8 == "-" {print $$3}' $(ECO_DIR)/assignment.txt)
ECO2_FLOPS = $(shell awk '!/^\#/ && $$8 != "-" {print $$3}' $(ECO_DIR)/assignment.txt)
.PHONY: eco2-pictures
eco2-pictures: doc/images/satinwood_mimo_eco2_routed.png doc/images/satinwood_mimo_eco2_spares.png
doc/images/satinwood_mimo_eco2_spares.png: $(ECO_DIR)/final.def $(ECO_DIR)/assignment.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --added $(ECO2_USED) \
	  --registers $(ECO2_FLOPS) --margin 10 --scale 16 --out $(ECO_DIR)/cells.ppm
	magick $(ECO_DIR)/cells.ppm -resize "800x800>" -colors 16 -strip PNG8:$@
