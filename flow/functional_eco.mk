# FUNCTIONAL ECO ON A ROUTED TOP
# The stage patches a routed top with the logic by which the synthesized
# changed RTL differs from the synthesized RTL of that layout. ECO names the
# change, ECO_START the folder of the routed top, ECO_RTL_DIR a copy of rtl/
# with the change, and ECO_CHANGED the frozen registers whose next state the
# change alters. Every target runs with LEVEL=satinwood_mimo.
ECO ?= eco
ECO_DIR := build/$(ECO)
ECO_PREFIX ?= $(subst -,_,$(ECO))
ECO_START ?= build/satinwood_mimo
ECO_RTL_DIR ?= $(ECO_DIR)/rtl
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(shell python3 scripts/design_json.py designs/satinwood_mimo.json files))
ECO_SYNTH := $(ECO_DIR)/synth/synth.v
ECO_CHANGED ?=
ECO_REGISTERS ?=

.PHONY: eco-synth eco-stage eco-final eco-equiv eco-pictures
eco-guard = @test "$(LEVEL)" = satinwood_mimo -a -n "$(ECO_CHANGED)" || \
  { echo "the ECO's targets run with LEVEL=satinwood_mimo and ECO_CHANGED set"; exit 1; }

# The changed top is synthesized as the flow synthesizes the start's, with its
# operators built as in the start's synthesis, whose choices a second run of
# the start's RTL writes. That run must give the start's netlist.
ECO_START_SYNTH := $(ECO_DIR)/start_synth/synth.v
ECO_SYNTH_ENV = TOP=satinwood_mimo BLACKBOXES=mimo_tile DONT_USE="$(SYNTH_DONT_USE)" \
  SDC_FILE=constraints/satinwood_mimo.func.sdc SYNTH_POWER_WEIGHT=
$(ECO_START_SYNTH): $(ECO_START)/synth.v tools/eco_synth.tcl tools/synth.tcl
	mkdir -p $(dir $@)
	$(ECO_SYNTH_ENV) RTL_FILES="$(shell python3 scripts/design_json.py designs/satinwood_mimo.json files)" SYNTH_LIKE= \
	  $(call eco_synthesize,$(dir $@))
	cmp $@ $(ECO_START)/synth.v || { echo "the start's RTL no longer synthesizes to the start's netlist"; exit 1; }

eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(ECO_RTL) $(ECO_START_SYNTH)
	$(eco-guard)
	mkdir -p $(dir $@)
	$(ECO_SYNTH_ENV) RTL_FILES="$(ECO_RTL)" SYNTH_LIKE=$(ECO_DIR)/start_synth/choices.txt $(call eco_synthesize,$(dir $@))
	@grep -E "FLOW-040|FLOW-063" $(dir $@)synth.log

# The added logic: registers that the changed netlist adds, and the fan-in
# cones of added and changed registers down to registers, ports and the nets
# of the frozen layout that compute the same function.
$(ECO_DIR)/patch.tcl: $(ECO_SYNTH) $(ECO_START)/final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --old $(ECO_START)/synth.v --new $(ECO_SYNTH) --routed $(ECO_START)/final.v \
	  --changed $(ECO_CHANGED) --prefix $(ECO_PREFIX) --out $@ > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; exit 1; }
	@cat $(ECO_DIR)/patch.log

# The start's synthesized netlist with the same patch, for a proof that keeps
# the start's structure outside the patch.
$(ECO_DIR)/patched_synth.v: $(ECO_DIR)/patch.tcl scripts/eco_netlist.py
	python3 scripts/eco_netlist.py --netlist $(ECO_START)/synth.v --patch $(ECO_DIR)/patch.json --prefix $(ECO_PREFIX) --out $@

eco-stage:
	$(MAKE) LEVEL=satinwood_mimo $(ECO_DIR)/final.gds

$(ECO_DIR)/1_patch.odb: $(ECO_DIR)/patch.tcl $(ECO_START)/final.def flow/functional_eco.tcl $(FLOW_COMMON)
	$(eco-guard)
	$(STAGE_ENV_15_eco) STAGE_IN=$(ECO_START)/final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  CHAIN_LISTING_IN=$(ECO_START)/$(CHAIN_LISTING) STAGE_OUT=$(basename $@) \
	  $(call place_route,flow/functional_eco.tcl,$(basename $@).log)

# TIMING OF THE ECO
# The patched layout is extracted as the sign-off extracts it, and its paths
# through the added logic are read in each mode at the slow and fast corners,
# on that extraction and on the router's own.
.SECONDARY: $(ECO_DIR)/1_patch.spef $(ECO_DIR)/2_repair.spef
$(ECO_DIR)/%.spef: $(ECO_DIR)/%.odb flow/handoff_parasitics.tcl
	DEF_IN=$(ECO_DIR)/$*.def SPEF_OUT=$@ $(call timer,flow/handoff_parasitics.tcl,$(ECO_DIR)/$*.spef.log)

$(ECO_DIR)/%.func.timing $(ECO_DIR)/%.shift.timing: $(ECO_DIR)/%.spef flow/functional_eco_report.tcl
	for mode in func shift; do \
	  $(STAGE_ENV_15_eco) STAGE_IN=$(ECO_DIR)/$*.odb ECO_SPEF=$< ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_MODE=$$mode \
	    ECO_PREFIX=$(ECO_PREFIX) SDC_FILE=constraints/satinwood_mimo.$$mode.sdc \
	    $(call place_route,flow/functional_eco_report.tcl,$(ECO_DIR)/$*.$$mode.timing) || exit 1; \
	done
	@grep -h "^ECO TIMING" $(ECO_DIR)/$*.func.timing $(ECO_DIR)/$*.shift.timing

# The same report on the start layout, with its hand-off parasitics, gives the
# slack of the registers that feed the patch before it.
$(ECO_DIR)/start.func.timing $(ECO_DIR)/start.shift.timing: $(ECO_DIR)/patch.tcl flow/functional_eco_report.tcl
	for mode in func shift; do \
	  $(STAGE_ENV_15_eco) STAGE_IN=$(ECO_START)/final.odb ECO_SPEF=$(ECO_START)/satinwood_mimo.spef ECO_PATCH=$(ECO_DIR)/patch.tcl \
	    ECO_MODE=$$mode ECO_PREFIX=$(ECO_PREFIX) SDC_FILE=constraints/satinwood_mimo.$$mode.sdc \
	    $(call place_route,flow/functional_eco_report.tcl,$(ECO_DIR)/start.$$mode.timing) || exit 1; \
	done
	@grep -h "^ECO TIMING" $(ECO_DIR)/start.func.timing $(ECO_DIR)/start.shift.timing

# REPAIR
# Paths through the touched nets are repaired where they read less than these
# margins, in ps, on the sign-off's extraction. Where none does, the stage
# only copies the layout.
ECO_SETUP_MARGIN := 10
ECO_HOLD_MARGIN_SIGNOFF := 5
$(ECO_DIR)/2_repair.odb: $(ECO_DIR)/1_patch.odb $(ECO_DIR)/1_patch.spef flow/functional_eco_repair.tcl $(FLOW_COMMON)
	$(eco-guard)
	$(STAGE_ENV_15_eco) STAGE_IN=$< ECO_SPEF=$(ECO_DIR)/1_patch.spef ECO_TOUCHED=$(ECO_DIR)/1_patch.touched \
	  ECO_FROZEN=$(ECO_DIR)/1_patch.frozen ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_SIGNOFF) \
	  STAGE_OUT=$(basename $@) $(call place_route,flow/functional_eco_repair.tcl,$(basename $@).log)

# FINAL LAYOUT
# The repair after the patch, or the last stage of a change that names its own.
ECO_FINAL ?= $(ECO_DIR)/2_repair
ECO_FINAL_CHAIN ?= $(ECO_DIR)/1_patch.chain
$(ECO_DIR)/final.def: $(ECO_FINAL).odb
	cp $(ECO_FINAL).odb $(ECO_DIR)/final.odb
	cp $(ECO_FINAL).v $(ECO_DIR)/final.v
	cp $(ECO_FINAL_CHAIN) $(ECO_DIR)/final.chain
	cp $(ECO_FINAL).def $@

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/gds_merge.py $(MACRO_GDS)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd macro_gds="$(MACRO_GDS)" -rd def_file=$< -rd top=satinwood_mimo -rd out=$@ -r scripts/gds_merge.py \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log

# VIEWS
ECO_VIEWS := $(ECO_DIR)/satinwood_mimo.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/satinwood_mimo_$(corner).lib)
eco-final:
	$(eco-guard)
	$(MAKE) LEVEL=satinwood_mimo $(ECO_DIR)/final.gds $(ECO_VIEWS) $(ECO_DIR)/patched_synth.v

$(ECO_DIR)/satinwood_mimo.lef: $(ECO_DIR)/final.def flow/abstract.tcl $(FLOW_COMMON)
	CLOCK_TREE_BUILT=1 STAGE_IN=$(ECO_DIR)/final.odb ABSTRACT_OUT=$@ $(call place_route,flow/abstract.tcl,$(ECO_DIR)/abstract.log)

$(ECO_DIR)/satinwood_mimo.spef: $(ECO_DIR)/final.def flow/handoff_parasitics.tcl
	DEF_IN=$< SPEF_OUT=$@ $(call timer,flow/handoff_parasitics.tcl,$(ECO_DIR)/handoff_parasitics.log)

$(ECO_DIR)/satinwood_mimo_%.lib: $(ECO_DIR)/final.def $(ECO_DIR)/satinwood_mimo.spef $(BUILD)/views.sdc flow/views.tcl $(FLOW_COMMON)
	LIBERTY_FILES="$(subst _SS_,_$*_,$(LIBERTY_FILES))" MACRO_LIBERTY="$(subst _SS.,_$*.,$(MACRO_LIBERTY))" \
	  SDC_FILE=$(BUILD)/views.sdc CLOCK_TREE_BUILT=1 VIEW_SPEF=$(ECO_DIR)/satinwood_mimo.spef \
	  STAGE_IN=$(ECO_DIR)/final.odb VIEW_NAME=satinwood_mimo_$* VIEW_OUT=$@ $(call place_route,flow/views.tcl,$(ECO_DIR)/views_$*.log)
	python3 scripts/view_arcs.py $@ $(foreach port,$(VIEW_SCAN_PORTS),'$(port)')

# EQUIVALENCE WITH THE CHANGED RTL
# The ECO's layout keeps the start's synthesized structure outside the patch,
# so the start's synthesis stages guide the proof of its netlist against the
# changed RTL, with scan_en at 0 and the scan outputs left out.
ECO_EQUIV := $(ECO_DIR)/equiv
eco-equiv: $(ECO_DIR)/final.def
	rm -rf $(ECO_EQUIV) && mkdir -p $(ECO_EQUIV)/in
	STAGE_IN=$(ECO_DIR)/final.odb STAGE_OUT=$(ECO_EQUIV)/final $(call place_route,flow/write_netlist.tcl,$(ECO_EQUIV)/write.log)
	python3 scripts/drop_ports.py $(ECO_EQUIV)/final.v $(ECO_EQUIV)/in/net.v scan_out --open mimo_tile.scan_in
	$(call reference,satinwood_mimo,$(ECO_RTL),$(ECO_EQUIV)/in/ref.v,$(LIBERTY_FILES),mimo_tile,scan_out)
	cp -r $(ECO_START)/stages $(ECO_EQUIV)/in/stages
	for netlist in $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/stages/*.v; do \
	  python3 scripts/drop_ports.py $$netlist $$netlist --open mimo_tile.scan_in > /dev/null || exit 1; done
	$(call equivalence,$(ECO_EQUIV),satinwood_mimo,$(LIBERTY_FILES),$(CLOCKS)) || { tail -5 $(ECO_EQUIV)/equiv.log; exit 1; }
	@tail -1 $(ECO_EQUIV)/equiv.log

# PICTURES
# The ECO'd top as routed, and the ECO's cells among the frozen ones, with
# the registers of ECO_REGISTERS marked.
eco-pictures: doc/images/satinwood_mimo_$(ECO_PREFIX)_routed.png doc/images/satinwood_mimo_$(ECO_PREFIX)_cells.png
doc/images/satinwood_mimo_$(ECO_PREFIX)_routed.png: $(ECO_DIR)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(ECO_DIR)/routed.png IMAGE_ROUTED=1 openroad -no_init -exit flow/image.tcl \
	  > $(ECO_DIR)/image_routed.log 2>&1
	magick $(ECO_DIR)/routed.png -resize "1000x1000>" -colors 16 -strip PNG8:$@

doc/images/satinwood_mimo_$(ECO_PREFIX)_cells.png: $(ECO_DIR)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --added '$(ECO_PREFIX)_*' \
	  $(if $(ECO_REGISTERS),--registers $(foreach register,$(ECO_REGISTERS),'$(register)')) --out $(ECO_DIR)/cells.ppm
	magick $(ECO_DIR)/cells.ppm -resize "800x800>" -colors 16 -strip PNG8:$@
