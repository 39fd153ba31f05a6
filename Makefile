include tools/tools.mk

# A plain make builds both levels, each to its GDS and views.
.DEFAULT_GOAL := all

LEVEL ?= mimo_tile
BUILD := build/$(LEVEL)
LEVEL_SETTINGS ?= flow/$(LEVEL).mk
include $(LEVEL_SETTINGS)

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_LVT := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
LIBERTY_SLVT := $(foreach group,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
# The same files at the fast and the typical corner.
LIBERTY_FAST := $(subst _SS_,_FF_,$(LIBERTY_LVT) $(LIBERTY_SLVT))
LIBERTY_TYPICAL := $(subst _SS_,_TT_,$(LIBERTY_LVT) $(LIBERTY_SLVT))

# Flip-flops without a scan twin, asynchronous flops and latches stay out, so
# the flow can swap every register for SDFH, which synthesis leaves alone. The
# smallest drive strengths are barred as in the kit's own flow, to ease routing.
DONT_USE := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* \
  DFFASRHQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDFL*_ASAP7_75t_* \
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) SDFH*_ASAP7_75t_*
# Hold repair alone takes the kit's delay cells.
HOLD_CELLS := HB*xp67_ASAP7_75t_L

# SPARE CELLS
# Every spare group holds the cells that the plan's section on spare cells
# derives, each in low Vt, and one tie cell for all their inputs.
SPARE_MIX := SDFHx1_ASAP7_75t_L:2 ICGx1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_L:2 NOR2x1_ASAP7_75t_L:2 \
  AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 XOR2x2_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:1 \
  AND4x1_ASAP7_75t_L:2 OR4x1_ASAP7_75t_L:2 INVx2_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:2
SPARE_TIE := TIELOx1_ASAP7_75t_L
SPARE_VT := L

# CLOCK
# The layouts are built at the 1.2 GHz grade's clock, with the grade's
# constraints, and the same layouts are signed off at 1.1 GHz too. CLOCK picks
# the functional constraints that the checks of a built layout read: 1200 for
# the grade's (constraints/LEVEL_1200.func.sdc), 1100 for the product's
# (constraints/LEVEL.func.sdc). Scan shift runs at 100 MHz at both.
LAYOUT_CLOCK := 1200
CLOCK ?= 1200
clock_name = $(2)$(if $(filter 1200,$(1)),_1200,$(if $(filter 1100,$(1)),,$(error CLOCK is 1100 or 1200, not '$(1)')))
# The constraints of a mode at CLOCK, for a level, and the sign-off
# configuration of a level at CLOCK.
mode_sdc = constraints/$(if $(filter func,$(1)),$(call clock_name,$(CLOCK),$(2)),$(2)).$(1).sdc
CONFIG = signoff/$(call clock_name,$(CLOCK),$(LEVEL)).toml

# DESIGN
# The layout's workload runs at the layout's clock.
DESIGN_JSON ?= designs/$(call clock_name,$(LAYOUT_CLOCK),$(LEVEL)).json
RTL_FILES ?= $(shell python3 scripts/design_json.py $(DESIGN_JSON) files)
SDC_FUNC ?= constraints/$(call clock_name,$(LAYOUT_CLOCK),$(LEVEL)).func.sdc

export LEVEL PLATFORM_DIR DONT_USE UTILIZATION ASPECT OUTLINE PIN_ORDER PLACE_DENSITY
export CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW HOLD_MARGIN HOLD_CELLS ECO_HOLD_MARGIN RECOVERY_MARGIN REPAIR_FREE_PORTS \
  ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS ROUTE_ADJUSTMENT FILL_CELLS \
  SPARE_MIX SPARE_TIE SPARE_TARGET SPARE_SPREAD SPARE_CONTROL SPARE_CONTROL_MIN SPARE_AREA
export LIBERTY_FILES := $(LIBERTY_LVT) $(LIBERTY_SLVT)
export SDC_FILE := $(SDC_FUNC)

.PHONY: equiv synth floorplan abstract place clock-tree route final gds views report image \
  synth-tile floorplan-tile abstract-tile place-tile clock-tree-tile route-tile final-tile gds-tile views-tile report-tile \
  synth-top floorplan-top place-top report-top clock-tree-top route-top final-top gds-top views-top image-top image-routed-top \
  image-routed image-spares bench clean mutant-proofs mutant-lockstep gating-check
.DELETE_ON_ERROR:

# SYNTHESIS
synth: $(BUILD)/synth.v

# Where the level's settings give power a weight, synthesis prices each gate's
# switching on the bench's workload at the ports, written as for the layout.
SYNTH_ACTIVITY := $(if $(SYNTH_POWER_WEIGHT),$(BUILD)/workload_ports.vcd)
$(BUILD)/synth.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl $(LEVEL_SETTINGS) $(SYNTH_ACTIVITY)
	@test -n "$(RTL_FILES)" || { echo "no RTL files for $(LEVEL)"; exit 1; }
	mkdir -p $(BUILD)
	TOP=$(LEVEL) RTL_FILES="$(RTL_FILES)" BLACKBOXES="$(BLACKBOXES)" KEEP_MODULES="$(KEEP_MODULES)" DONT_USE="$(SYNTH_DONT_USE)" \
	  SYNTH_POWER_WEIGHT="$(SYNTH_POWER_WEIGHT)" SYNTH_ACTIVITY="$(SYNTH_ACTIVITY)" SYNTH_ACTIVITY_SCOPE="$(POWER_TEST_SCOPE)" \
	  SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	  $(call synthesize,$(BUILD))
	@grep -E "FLOW-040" $(BUILD)/synth.log

# EQUIVALENCE
# The synthesized netlist against the RTL.
equiv: $(BUILD)/equiv/equiv.log
$(BUILD)/equiv/equiv.log: $(BUILD)/synth.v
	rm -rf $(BUILD)/equiv && mkdir -p $(BUILD)/equiv/in
	$(call reference,$(LEVEL),$(RTL_FILES),$(BUILD)/equiv/in/ref.v,$(LIBERTY_FILES),$(BLACKBOXES))
	cp $(BUILD)/synth.v $(BUILD)/equiv/in/net.v
	cp -r $(BUILD)/stages $(BUILD)/equiv/in/stages
	$(call equivalence,$(BUILD)/equiv,$(LEVEL),$(LIBERTY_FILES),$(CLOCKS)) || { tail -3 $@; rm -f $@; exit 1; }
	@tail -1 $@

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own, so a
# change restarts the flow from the stage that it touches.
STAGES := 1_floorplan 2_tapcell 3_power_grid 4_scan_swap 5_global_place 6_scan_stitch 7_repair_design 8_detail_place \
  9_clock_tree 10_global_route 11_recover 12_detail_route 13_antenna 14_fill 15_eco
SCRIPT_1_floorplan ?= floorplan
SCRIPT_2_tapcell ?= tapcell
SCRIPT_3_power_grid ?= power_grid
SCRIPT_4_scan_swap ?= scan_swap
SCRIPT_5_global_place ?= global_place
SCRIPT_6_scan_stitch ?= scan_stitch
SCRIPT_7_repair_design ?= repair_design
SCRIPT_8_detail_place ?= detail_place
SCRIPT_report ?= report
SCRIPT_9_clock_tree ?= clock_tree
SCRIPT_10_global_route ?= global_route
SCRIPT_11_recover ?= recover
SCRIPT_12_detail_route ?= detail_route
SCRIPT_13_antenna ?= antenna
SCRIPT_14_fill ?= fill
SCRIPT_15_eco ?= eco
FLOW_COMMON := flow/open.tcl flow/save.tcl $(TOOL_HOOKS) flow/summary.tcl flow/free_ports.tcl flow/scan_nets.tcl $(SDC_FUNC) $(LEVEL_SETTINGS) \
  flow/spare_pitch.tcl flow/spare_cells.tcl
# Placement and repairs price the power of the bench's workload at the ports.
POWER_TEST_VCD := $(BUILD)/workload_ports.vcd
POWER_TEST_SCOPE := $(shell python3 scripts/design_json.py $(DESIGN_JSON) bench-top)/dut
export POWER_TEST_VCD POWER_TEST_SCOPE
FLOW_COMMON += $(POWER_TEST_VCD)
# A level that places hardened blocks remakes its layout when their views change,
# and a level's stages also depend on the scripts that its settings add.
FLOW_COMMON += $(MACRO_VIEWS) $(LEVEL_SCRIPTS)

# WORKLOAD AT THE PORTS
# The bench's workload on the RTL, with the ports of the device under test
# written as VCD for the layout stages.
PORTS_DIR := $(BUILD)/workload_ports
$(POWER_TEST_VCD): $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh) tests/power/port_dump.sv
	rm -rf $(PORTS_DIR) && mkdir -p $(PORTS_DIR)
	bench=$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-top) && \
	files="$(BENCH_CELLS) $$(python3 scripts/design_json.py $(DESIGN_JSON) bench-files)" && \
	includes="$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-inc 2>/dev/null)"; \
	period=$$(python3 scripts/design_json.py $(DESIGN_JSON) period) && \
	timescale=$$(python3 scripts/design_json.py $(DESIGN_JSON) timescale) && \
	$(call verilate_ports,$$bench,$$files tests/power/port_dump.sv tests/power/$${bench}_ports.sv,$$includes,$(PORTS_DIR)/verilated,$$timescale) && \
	$(call run_verilated,$(PORTS_DIR)/verilated,+test=workload +period_ns=$$period +ports=$@,$(PORTS_DIR)/run.log) && \
	python3 scripts/bench_verdict.py $(PORTS_DIR)/run.log && test -s $@

$(BUILD)/1_floorplan.odb: $(BUILD)/synth.v flow/$(SCRIPT_1_floorplan).tcl $(FLOW_COMMON)
	NETLIST=$< STAGE_OUT=$(basename $@) $(call place_route,flow/$(SCRIPT_1_floorplan).tcl,$(basename $@).log)

# From the clock tree on, stages time the fast corner beside the slow one, and
# after it the port delays count from the tree's mean arrival.
LATE_STAGES := 9_clock_tree 10_global_route 11_recover 12_detail_route 13_antenna 14_fill 15_eco
$(foreach stage,$(LATE_STAGES),$(eval STAGE_ENV_$(stage) := FAST_LIBERTY_FILES="$$(LIBERTY_FAST)"))
$(foreach stage,$(filter-out 9_clock_tree,$(LATE_STAGES)),$(eval STAGE_ENV_$(stage) += CLOCK_TREE_BUILT=1))
STAGE_ENV_9_clock_tree += CHAIN_LISTING_IN=$(BUILD)/6_scan_stitch.chain
STAGE_ENV_7_repair_design := SPARE_LISTING=$(BUILD)/spares.txt
# The repair of the routed layout reads the sign-off's extraction of it.
STAGE_ENV_15_eco += ECO_SPEF=$(BUILD)/14_fill.spef

define stage_rule
$(BUILD)/$(2).odb: $(BUILD)/$(1).odb flow/$(SCRIPT_$(2)).tcl $(FLOW_COMMON)
	$(STAGE_ENV_$(2)) STAGE_IN=$$< STAGE_OUT=$$(basename $$@) $$(call place_route,flow/$(SCRIPT_$(2)).tcl,$$(basename $$@).log)
endef
$(foreach i,2 3 4 5 6 7 8 9 10 11 12 13 14 15,$(eval $(call stage_rule,$(word $(shell expr $(i) - 1),$(STAGES)),$(word $(i),$(STAGES)))))
# A level with hardened blocks stitches their chains into its own. Behind the
# tree each chain is ordered again by clock leaf, and its listing written anew.
$(BUILD)/6_scan_stitch.odb: $(MACRO_CHAINS)
$(BUILD)/9_clock_tree.odb: flow/scan_order.tcl
CHAIN_LISTING := 9_clock_tree.chain

floorplan: $(BUILD)/4_scan_swap.odb
place: $(BUILD)/8_detail_place.odb
clock-tree: $(BUILD)/9_clock_tree.odb
route: $(BUILD)/15_eco.odb

report: $(BUILD)/report.rpt
$(BUILD)/report.rpt: $(BUILD)/8_detail_place.odb flow/$(SCRIPT_report).tcl flow/report_common.tcl $(FLOW_COMMON)
	STAGE_IN=$< STAGE_OUT=$(basename $@) $(call place_route,flow/$(SCRIPT_report).tcl,$(basename $@).log)
	@cat $@

# MEASURE
# The placed layout's setup by unit and its twenty worst paths in parts, at
# the slow corner on placement's wire estimates with ideal clocks, and the
# report's cell counts with the SLVT share.
.PHONY: measure
measure: $(BUILD)/measure.rst
$(BUILD)/measure.rst: $(BUILD)/8_detail_place.odb $(BUILD)/report.rpt flow/grade_measure.tcl scripts/grade_measure.py
	STAGE_IN=$< STAGE_OUT=$(BUILD)/measure $(call place_route,flow/grade_measure.tcl,$(BUILD)/measure.log)
	python3 scripts/grade_measure.py $(BUILD)/measure --title "$(LEVEL) placed at $(LAYOUT_CLOCK) MHz" > $@.tmp
	grep -h "SLVT\|^cells\|utilization\|tile timing view" $(BUILD)/report.rpt >> $@.tmp
	mv $@.tmp $@
	@cat $@

# PICTURE
# The placed layout drawn from its DEF, reduced to 16 colours to stay small.
image: doc/images/$(LEVEL)_placed.png
doc/images/$(LEVEL)_placed.png: $(BUILD)/8_detail_place.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(BUILD)/placed.png openroad -no_init -exit flow/image.tcl > $(BUILD)/image.log 2>&1
	magick $(BUILD)/placed.png -resize "1000x1000>" -colors 16 -strip PNG8:$@

# The routed layout, fill cells hidden, so the wires show over the cells.
image-routed: doc/images/$(LEVEL)_routed.png
doc/images/$(LEVEL)_routed.png: $(BUILD)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$(BUILD)/routed.png IMAGE_ROUTED=1 openroad -no_init -exit flow/image.tcl > $(BUILD)/image_routed.log 2>&1
	magick $(BUILD)/routed.png -resize "1000x1000>" -colors 16 -strip PNG8:$@

# PARASITICS OF THE ROUTED LAYOUT
# The sign-off's extraction, OpenROAD's extractor on the stage's DEF, feeds
# the repair of the routed layout and the report of its timing.
$(BUILD)/%.spef: $(BUILD)/%.odb flow/handoff_parasitics.tcl
	DEF_IN=$(BUILD)/$*.def SPEF_OUT=$@ $(call timer,flow/handoff_parasitics.tcl,$(BUILD)/$*.spef.log)

$(BUILD)/15_eco.odb: $(BUILD)/14_fill.spef

# The final layout's worst slacks at both corners in each mode, on the
# router's extraction and on the sign-off's.
$(BUILD)/final.timing: $(BUILD)/final.def $(BUILD)/15_eco.spef flow/routed_timing.tcl
	for mode in func shift; do \
	  $(STAGE_ENV_15_eco) STAGE_IN=$(BUILD)/final.odb ROUTED_MODE=$$mode ROUTED_SPEF=$(BUILD)/15_eco.spef \
	    SDC_FILE=$$(test $$mode = func && echo $(SDC_FUNC) || echo constraints/$(LEVEL).$$mode.sdc) \
	    $(call place_route,flow/routed_timing.tcl,$(BUILD)/final.$$mode.timing) || exit 1; \
	done
	grep -h "^ROUTED" $(BUILD)/final.func.timing $(BUILD)/final.shift.timing | tee $@

# The routed layout's SLVT cells by unit, and its setup at SS with them and
# with each in its LVT twin, on the sign-off's extraction.
.PHONY: slvt-value
slvt-value: $(BUILD)/final.def $(BUILD)/15_eco.spef flow/slvt_value.tcl
	$(STAGE_ENV_15_eco) STAGE_IN=$(BUILD)/final.odb ROUTED_SPEF=$(BUILD)/15_eco.spef \
	  $(call place_route,flow/slvt_value.tcl,$(BUILD)/slvt_value.log)
	@grep -h "^SLVT" $(BUILD)/slvt_value.log

# The update loop at SS on the sign-off's extraction: the worst setup through
# the accumulators' outputs and into their inputs, and into the saturation
# flag, whose compare loads those outputs.
.PHONY: update-loop
update-loop: $(BUILD)/final.def $(BUILD)/15_eco.spef flow/update_loop.tcl
	$(STAGE_ENV_15_eco) STAGE_IN=$(BUILD)/final.odb ROUTED_SPEF=$(BUILD)/15_eco.spef \
	  $(call place_route,flow/update_loop.tcl,$(BUILD)/update_loop.log)
	@grep -h "^UPDATE LOOP" $(BUILD)/update_loop.log

# The routed layout's spare groups over its cells, each with the diamond of
# its distance target.
image-spares: doc/images/$(LEVEL)_spares.png
doc/images/$(LEVEL)_spares.png: $(BUILD)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< --lef $(CELL_LEFS) $(MACRO_LEFS) --target-um $(SPARE_TARGET) \
	  --scale $(if $(filter mimo_tile,$(LEVEL)),12,2.4) --out $(BUILD)/spares.ppm
	magick $(BUILD)/spares.ppm -colors 16 -strip PNG8:$@

# FINAL LAYOUT
final: $(BUILD)/final.def $(BUILD)/final.timing
$(BUILD)/final.def: $(BUILD)/15_eco.odb
	cp $(BUILD)/15_eco.odb $(BUILD)/final.odb
	cp $(BUILD)/15_eco.v $(BUILD)/final.v
	cp $(BUILD)/15_eco.def $@

# The routed DEF and the cells' layouts merge into one GDS, on the platform's
# layer map, with the cells kept as instances.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# A level with hardened blocks merges their own GDS in place of their abstracts.
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py $(MACRO_GDS)
	klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd macro_gds="$(MACRO_GDS)" -rd def_file=$< -rd top=$(LEVEL) -rd out=$@ -r scripts/gds_merge.py > $(BUILD)/gds.log 2>&1 || { tail -5 $(BUILD)/gds.log; exit 1; }
	@tail -1 $(BUILD)/gds.log

# VIEWS
# The block's LEF, with its outline, supply straps and pins, and its Liberty at
# each corner, each written in a session of its own. The views' constraints
# leave out the port drivers, which the models would count into every arc.
# The session frees scan_en as repair does, so one view serves both modes: it
# holds the func arcs and those of scan_in, scan_en and scan_out, which the
# check below requires at every scan port of VIEW_SCAN_PORTS.
VIEW_CORNERS := SS TT FF
views: $(BUILD)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib)
abstract: $(BUILD)/$(LEVEL).lef
$(BUILD)/$(LEVEL).lef: $(BUILD)/final.def flow/abstract.tcl $(FLOW_COMMON)
	CLOCK_TREE_BUILT=1 STAGE_IN=$(BUILD)/final.odb ABSTRACT_OUT=$@ $(call place_route,flow/abstract.tcl,$(BUILD)/abstract.log)
	echo $@ > $(BUILD)/LEF_READY

$(BUILD)/views.sdc: $(SDC_FUNC)
	grep -v set_driving_cell $< > $@

# The views time the block on the parasitics that the sign-off and the
# hand-off folder take, from OpenROAD's extractor in a session of the timer.
# The router's own extraction reads 2 to 3% more capacitance on the tile's
# nets, and views written on it lay up to 8.8 ps from flat timing across the
# tiles' edges (run edge_agreement).
$(BUILD)/$(LEVEL).spef: $(BUILD)/final.def flow/handoff_parasitics.tcl
	DEF_IN=$< SPEF_OUT=$@ $(call timer,flow/handoff_parasitics.tcl,$(BUILD)/handoff_parasitics.log)

$(BUILD)/$(LEVEL)_%.lib: $(BUILD)/final.def $(BUILD)/$(LEVEL).spef $(BUILD)/views.sdc flow/views.tcl $(FLOW_COMMON)
	LIBERTY_FILES="$(subst _SS_,_$*_,$(LIBERTY_FILES))" MACRO_LIBERTY="$(subst _SS.,_$*.,$(MACRO_LIBERTY))" \
	  SDC_FILE=$(BUILD)/views.sdc CLOCK_TREE_BUILT=1 VIEW_SPEF=$(BUILD)/$(LEVEL).spef \
	  STAGE_IN=$(BUILD)/final.odb VIEW_NAME=$(LEVEL)_$* VIEW_OUT=$@ $(call place_route,flow/views.tcl,$(BUILD)/views_$*.log)
	python3 scripts/view_arcs.py $@ $(foreach port,$(VIEW_SCAN_PORTS),'$(port)')

synth-tile floorplan-tile place-tile report-tile abstract-tile clock-tree-tile route-tile final-tile gds-tile views-tile:
	$(MAKE) $(@:-tile=) LEVEL=mimo_tile

synth-top floorplan-top place-top report-top clock-tree-top route-top final-top gds-top views-top image-top image-routed-top:
	$(MAKE) $(@:-top=) LEVEL=satinwood_mimo

# BENCH
# Every run of the bench on the RTL, in the two-state and the four-state simulator.
BENCH_JSON ?= designs/satinwood_mimo.json
BENCH_DIR := build/bench
# The clock gates instantiate the kit's cell, which the RTL's simulations take
# from its behavioural model.
BENCH_CELLS := tb/cells/ICGx1_ASAP7_75t_L.sv
bench:
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	top=$$(python3 scripts/design_json.py $(BENCH_JSON) bench-top) && \
	files="$(BENCH_CELLS) $$(python3 scripts/design_json.py $(BENCH_JSON) bench-files)" && \
	includes="$$(python3 scripts/design_json.py $(BENCH_JSON) bench-inc 2>/dev/null)"; \
	period=$$(python3 scripts/design_json.py $(BENCH_JSON) period) && \
	timescale=$$(python3 scripts/design_json.py $(BENCH_JSON) timescale) && \
	$(call verilate,$$top,$$files,$$includes,$(BENCH_DIR)/verilated,$$timescale) && \
	python3 scripts/design_json.py $(BENCH_JSON) runs > $(BENCH_DIR)/runs.txt && \
	failed=0; \
	while IFS="$$(printf '\t')" read -r name plusargs; do \
	  $(call run_verilated,$(BENCH_DIR)/verilated,$$plusargs +period_ns=$$period,$(BENCH_DIR)/$$name.two_state.log); \
	  python3 scripts/bench_verdict.py $(BENCH_DIR)/$$name.two_state.log || failed=1; \
	  $(call simulate,$$top,$$files,$$includes,$$plusargs +period_ns=$$period,$(BENCH_DIR)/$$name.four_state.log,$$timescale); \
	  python3 scripts/bench_verdict.py $(BENCH_DIR)/$$name.four_state.log || failed=1; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed = 0

clean:
	rm -rf $(BUILD) $(BENCH_DIR)

# SURVIVING MUTANTS
# A mutant that no test catches is either shown equivalent to the RTL, beside a
# control mutant that must differ, or run beside the RTL to see what it changes.
# The clamp of the partial gradients: the tile synthesized with the mutant,
# proved against the tile's RTL.
MUTANT_DIR := build/checks/mutants
TILE_RTL := $(shell python3 scripts/design_json.py designs/mimo_tile.json files)
mutant-proofs:
	rm -rf $(MUTANT_DIR)/proofs && mkdir -p $(MUTANT_DIR)/proofs
	for mutant in gradient_clamp_bit2:0 gradient_clamp_bit7:1; do \
	  name=$${mutant%:*}; expected=$${mutant#*:}; dir=$(MUTANT_DIR)/proofs/$$name; \
	  mkdir -p $$dir/equiv/in && cp -r rtl $$dir/rtl && patch -s -p1 -d $$dir < tests/mutants/$$name.patch || exit 1; \
	  TOP=mimo_tile RTL_FILES="$(patsubst rtl/%,$$dir/rtl/%,$(TILE_RTL))" BLACKBOXES= DONT_USE="$(SYNTH_DONT_USE)" \
	    SDC_FILE=constraints/mimo_tile.func.sdc $(call synthesize,$$dir) || exit 1; \
	  $(call reference,mimo_tile,$(TILE_RTL),$$dir/equiv/in/ref.v,$(LIBERTY_FILES),) || exit 1; \
	  cp $$dir/synth.v $$dir/equiv/in/net.v && cp -r $$dir/stages $$dir/equiv/in/stages; \
	  $(call equivalence,$$dir/equiv,mimo_tile,$(LIBERTY_FILES),clk); result=$$?; \
	  echo "$$name: equivalence exit $$result, expected $$expected"; \
	  test $$result = $$expected || exit 1; \
	done

# The netlist of a sign-off mutant run beside the RTL, under random traffic,
# configuration, actions and both resets. A difference in out_x or out_y while
# out_vld is low is counted apart, because such data carry no meaning.
MUTANT_RUN ?= build/signoff/release_satinwood_mimo/mutants
LOCKSTEP_RUNS ?= tests/mutants/lockstep_runs.txt
LOCKSTEP_RTL := $(filter-out rtl/satinwood_mimo.sv,$(shell python3 scripts/design_json.py designs/satinwood_mimo.json files))
mutant-lockstep:
	rm -rf $(MUTANT_DIR)/lockstep && mkdir -p $(MUTANT_DIR)/lockstep
	$(call verilate_netlist,lockstep_tb,$(MUTANT_RUN)/bench0/models.sv $(LOCKSTEP_RTL) $(MUTANT_RUN)/rtl19.sv \
	  $(MUTANT_RUN)/nets.v $(MUTANT_RUN)/mutated.v tests/mutants/lockstep_tb.sv,rtl,$(MUTANT_DIR)/lockstep/verilated)
	grep -v '^#' $(LOCKSTEP_RUNS) | while read -r name plusargs; do \
	  $(call run_netlist,$(MUTANT_DIR)/lockstep/verilated,$$plusargs,1,$(MUTANT_DIR)/lockstep/$$name.log); \
	  echo "$$name: $$(grep -h LOCKSTEP $(MUTANT_DIR)/lockstep/$$name.log)"; \
	done | tee $(MUTANT_DIR)/lockstep/summary.txt

# CLOCK GATING
# Every clock gate of the level's RTL, or of its sign-off mutant netlist with
# one mutant switched on, must be closed late in each quiet window and open in
# every checked cycle of its domain's reset. The netlist is that of the level's
# whole sign-off run, whose draw numbers its mutants as the release run does.
# The runs list gives each run's design and the verdict that it must reach. A
# run without a verdict line counts as an error, never as an expected failure.
GATING_DIR := build/checks/gating/$(LEVEL)
GATING_NETLIST ?= build/signoff/$(LEVEL)/mutants
GATING_RUNS ?= tests/gating/$(LEVEL)_runs.txt
GATING_SEED ?= 1
GATING_TB := $(if $(filter mimo_tile,$(LEVEL)),tile_gating_tb,gating_tb)
GATING_FILES := tests/gating/gate_check.sv tests/gating/$(GATING_TB).sv
gating-check:
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	$(call verilate_netlist,$(GATING_TB),$(BENCH_CELLS) $(RTL_FILES) $(GATING_FILES),,$(GATING_DIR)/rtl)
	$(call verilate_netlist,$(GATING_TB),$(GATING_NETLIST)/bench0/models.sv rtl/mimo_pkg.sv $(GATING_NETLIST)/nets.v \
	  $(GATING_NETLIST)/mutated.v $(GATING_FILES),,$(GATING_DIR)/netlist)
	failed=0; runs=0; \
	while read -r name design expected plusargs; do \
	  case "$$name" in ''|'#'*) continue;; esac; \
	  runs=$$((runs + 1)); \
	  log=$(GATING_DIR)/$$name.log; start=$$(date +%s%N); \
	  $(call run_netlist,$(GATING_DIR)/$$design,$$plusargs,$(GATING_SEED),$$log); status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if test $$status = 0 && grep -q '^GATING PASS' $$log; then seen=pass; \
	  elif test $$status != 0 && grep -q '^GATING FAIL' $$log; then seen=fail; \
	  else seen=error; fi; \
	  echo "$$name: expected $$expected, seen $$seen, exit $$status, $$milliseconds ms"; \
	  grep -h '^GATING MISS' $$log | head -3; \
	  test $$seen = $$expected || failed=1; \
	done < $(GATING_RUNS) > $(GATING_DIR)/summary.txt || failed=1; \
	cat $(GATING_DIR)/summary.txt; \
	test $$failed = 0 -a $$runs -gt 0

# PROOFS
# The tile's symbol-gate mutant against the RTL. PROOF_PATCH takes another
# mutation of the control, and PROOF_TASK one engine alone.
PROOF_PATCH ?= tests/proofs/symbol_gate/stage6_open.patch
PROOF_TASK ?= pdr
.PHONY: proof-symbol-gate
proof-symbol-gate:
	tests/proofs/symbol_gate/prove.sh $(PROOF_PATCH) build/proofs/$(basename $(notdir $(PROOF_PATCH))) $(PROOF_TASK)

# Tile (1, 4)'s valid chain without its reset against the RTL, in unit proofs
# joined by the top's connections. The controls must each end on a counterexample.
.PHONY: proof-valid-reset proof-valid-reset-controls
proof-valid-reset:
	tests/proofs/valid_reset/prove.sh proofs build/proofs/valid_reset

proof-valid-reset-controls:
	tests/proofs/valid_reset/prove.sh controls build/proofs/valid_reset_controls

# CHECKS ON THE NETLISTS
# Each check reads the final layout of its level, or the placed one while the
# level is not yet routed, through a netlist and parasitics written from it.
# CHECK_LAYOUTS may name a folder that holds a copy of a level's layouts.
CHECK_LAYOUTS ?= $(BUILD)
CHECK_STAGE ?= $(if $(wildcard $(CHECK_LAYOUTS)/final.odb),final,8_detail_place)
CHECK_DIR := build/checks/$(LEVEL)/$(CHECK_STAGE)
TILE_CHECK_DIR := build/checks/mimo_tile/final
CELL_MODELS := build/checks/cells.v
CLOCK_GATE_MODELS := tests/cells/clock_gates.v
CHECK_THREADS := 4

.PHONY: check-views tile-views scan-shift scan-shift-run xcheck gating-routed flat-timing clock-report edge-budgets

$(CELL_MODELS): $(LIBERTY_LVT) $(LIBERTY_SLVT)
	mkdir -p $(dir $@)
	$(call cell_models,$^,$@) || { tail -3 $@.log; exit 1; }

# The checks read each layout as it stands and never remake a stage of the
# flow, which another run may be working on. The netlist and parasitics are
# written again whenever the layout's path, size or time differ from the last.
CHECK_LAYOUT := $(CHECK_LAYOUTS)/$(CHECK_STAGE).odb
check-views:
	@test -f $(CHECK_LAYOUT) || { echo "no layout $(CHECK_LAYOUT)"; exit 1; }
	mkdir -p $(CHECK_DIR)
	source="$$(realpath $(CHECK_LAYOUT)) $$(stat -c %s-%Y $(CHECK_LAYOUT))"; \
	if test ! -f $(CHECK_DIR)/netlist.v -o "$$source" != "$$(cat $(CHECK_DIR)/source.txt 2>/dev/null)" \
	  -o flow/check_views.tcl -nt $(CHECK_DIR)/netlist.v -o flow/handoff_parasitics.tcl -nt $(CHECK_DIR)/netlist.v; then \
	  rm -f $(CHECK_DIR)/netlist.v $(CHECK_DIR)/source.txt $(CHECK_DIR)/parasitics.spef && \
	  CHECK_OUT=$(CHECK_DIR) STAGE_IN=$(CHECK_LAYOUT) $(call place_route,flow/check_views.tcl,$(CHECK_DIR)/views.log) && \
	  if grep -q "^extracted" $(CHECK_DIR)/parasitics.txt; then \
	    DEF_IN=$(CHECK_LAYOUTS)/$(CHECK_STAGE).def SPEF_OUT=$(CHECK_DIR)/parasitics.spef \
	      $(call timer,flow/handoff_parasitics.tcl,$(CHECK_DIR)/parasitics.log); fi && \
	  test -s $(CHECK_DIR)/parasitics.spef && echo "$$source" > $(CHECK_DIR)/source.txt; \
	fi
	@test -f $(CHECK_DIR)/netlist.v && cat $(CHECK_DIR)/parasitics.txt
check-views: PNR_THREADS := $(CHECK_THREADS)

# A top's checks read the tile's final layout too.
TILE_VIEWS := $(if $(filter mimo_tile,$(LEVEL)),,$(TILE_CHECK_DIR)/netlist.v)
TILE_CHECK_VIEWS := $(MAKE) --no-print-directory LEVEL=mimo_tile BUILD=build/mimo_tile CHECK_LAYOUTS=build/mimo_tile \
  CHECK_STAGE=final CHECK_DIR=$(TILE_CHECK_DIR) check-views
tile-views:
	$(if $(TILE_VIEWS),$(TILE_CHECK_VIEWS))

# SCAN SHIFT
# The script finds each chain's length and polarity in the stitcher's listing
# and in the netlist, runs scan-shift-run with them, and judges its log.
# SCAN_FAULT and SCAN_LISTING_FAULT name sed scripts of tests/cases/scan_faults
# that spoil a copy of the netlist or the listing, to see the check fail.
SCAN_FAULT ?=
SCAN_LISTING_FAULT ?=
SCAN_DIR := $(CHECK_DIR)/scan$(if $(SCAN_FAULT)$(SCAN_LISTING_FAULT),_fault)
SCAN_NETLIST := $(if $(SCAN_FAULT),$(SCAN_DIR)/netlist.v,$(CHECK_DIR)/netlist.v)
LAYOUT_LISTING ?= $(CHECK_LAYOUTS)/$(CHAIN_LISTING)
SCAN_LISTING := $(if $(SCAN_LISTING_FAULT),$(SCAN_DIR)/listing.chain,$(LAYOUT_LISTING))
SCAN_SEED ?= 1
SCAN_TB := $(if $(filter mimo_tile,$(LEVEL)),tile_scan_shift_tb,scan_shift_tb)
scan-shift: check-views tile-views $(CELL_MODELS)
	mkdir -p $(SCAN_DIR)
	$(if $(SCAN_FAULT),sed -f $(SCAN_FAULT) $(CHECK_DIR)/netlist.v > $(SCAN_NETLIST) && ! cmp -s $(CHECK_DIR)/netlist.v $(SCAN_NETLIST))
	$(if $(SCAN_LISTING_FAULT),sed -f $(SCAN_LISTING_FAULT) $(LAYOUT_LISTING) > $(SCAN_LISTING) \
	  && ! cmp -s $(LAYOUT_LISTING) $(SCAN_LISTING))
	python3 scripts/scan_shift.py --level $(LEVEL) --netlist $(SCAN_NETLIST) --listing $(SCAN_LISTING) \
	  $(if $(TILE_VIEWS),--tile-netlist $(TILE_CHECK_DIR)/netlist.v --tile-listing build/mimo_tile/$(CHAIN_LISTING)) \
	  --out $(SCAN_DIR) --run "$(MAKE) --no-print-directory scan-shift-run LEVEL=$(LEVEL) CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_LAYOUTS=$(CHECK_LAYOUTS) CHECK_DIR=$(CHECK_DIR) LAYOUT_LISTING=$(LAYOUT_LISTING) \
	  SCAN_FAULT=$(SCAN_FAULT) SCAN_LISTING_FAULT=$(SCAN_LISTING_FAULT) SCAN_SEED=$(SCAN_SEED)"

scan-shift-run:
	mkdir -p $(SCAN_DIR)
	$(call verilate_netlist,$(SCAN_TB),tests/scan/$(SCAN_TB).sv $(CELL_MODELS) $(CLOCK_GATE_MODELS) $(TILE_VIEWS) $(SCAN_NETLIST),tests/scan,$(SCAN_DIR)/verilated)
	$(call run_netlist,$(SCAN_DIR)/verilated,$(SCAN_PLUSARGS),$(SCAN_SEED),$(SCAN_DIR)/shift.log)

# UNKNOWN STATE AFTER RESET
# The RTL top and the tile's final netlist start from an unknown state in the
# four-state simulator, with both resets at their minimum length.
# XCHECK_FAULT names a patch of tests/cases/xcheck_faults for a copy of the RTL,
# and XCHECK_TILE_FAULT a sed script for a copy of the tile's netlist.
XCHECK_FAULT ?=
XCHECK_TILE_FAULT ?=
XCHECK_DIR := build/checks/xcheck$(if $(XCHECK_FAULT)$(XCHECK_TILE_FAULT),_fault)
XCHECK_RTL_DIR := $(if $(XCHECK_FAULT),$(XCHECK_DIR)/rtl,rtl)
XCHECK_RTL := $(XCHECK_RTL_DIR)/mimo_pkg.sv \
  $(filter-out $(XCHECK_RTL_DIR)/mimo_pkg.sv,$(patsubst rtl/%,$(XCHECK_RTL_DIR)/%,$(sort $(wildcard rtl/*.sv))))
XCHECK_TILE := $(if $(XCHECK_TILE_FAULT),$(XCHECK_DIR)/tile_netlist.v,$(TILE_CHECK_DIR)/netlist.v)
xcheck: $(CELL_MODELS)
	$(TILE_CHECK_VIEWS)
	rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	$(if $(XCHECK_FAULT),cp -r rtl $(XCHECK_RTL_DIR) && patch -s -p1 -d $(XCHECK_DIR) < $(XCHECK_FAULT))
	$(if $(XCHECK_TILE_FAULT),sed -f $(XCHECK_TILE_FAULT) $(TILE_CHECK_DIR)/netlist.v > $(XCHECK_TILE) && ! cmp -s $(TILE_CHECK_DIR)/netlist.v $(XCHECK_TILE))
	failed=0; \
	$(call simulate,xcheck_tb,$(XCHECK_RTL) $(CLOCK_GATE_MODELS) tests/xcheck/xcheck_tb.sv,,,$(XCHECK_DIR)/top_rtl.log); \
	python3 scripts/bench_verdict.py $(XCHECK_DIR)/top_rtl.log || failed=1; \
	$(call simulate,tile_xcheck_tb,$(CELL_MODELS) $(CLOCK_GATE_MODELS) $(XCHECK_TILE) tests/xcheck/tile_xcheck_tb.sv,,,$(XCHECK_DIR)/tile_netlist.log); \
	python3 scripts/bench_verdict.py $(XCHECK_DIR)/tile_netlist.log || failed=1; \
	grep -h -E "XCHECK|BENCH FAIL" $(XCHECK_DIR)/top_rtl.log $(XCHECK_DIR)/tile_netlist.log | head -40; \
	test $$failed = 0

# DIRECTED TESTS
# Each bench of tests/directed runs on the RTL in the four-state simulator.
# directed-faults runs them on a copy of the RTL with each patch of
# tests/directed/faults applied, and fails if a fault passes every bench. A
# fault is caught only by a BENCH FAIL line: a bench that ends without one is
# an error.
DIRECTED_DIR := build/directed
DIRECTED_TESTS := $(sort $(wildcard tests/directed/*_tb.sv))
DIRECTED_FAULTS := $(sort $(wildcard tests/directed/faults/*.patch))
DIRECTED_RTL := $(shell python3 scripts/design_json.py designs/satinwood_mimo.json files)
.PHONY: directed directed-faults
directed:
	@test -n "$(DIRECTED_TESTS)" || { echo "no bench in tests/directed"; exit 1; }
	rm -rf $(DIRECTED_DIR)/clean && mkdir -p $(DIRECTED_DIR)/clean
	failed=0; \
	for test in $(DIRECTED_TESTS); do top=$$(basename $$test .sv); log=$(DIRECTED_DIR)/clean/$$top.log; \
	  $(call simulate,$$top,$(BENCH_CELLS) $(DIRECTED_RTL) $$test,,,$$log,1ps/1ps) || failed=1; \
	  python3 scripts/bench_verdict.py $$log || failed=1; \
	done; \
	test $$failed = 0

directed-faults:
	@test -n "$(DIRECTED_TESTS)" -a -n "$(DIRECTED_FAULTS)" || { echo "no bench or no fault in tests/directed"; exit 1; }
	failed=0; \
	for fault in $(DIRECTED_FAULTS); do name=$$(basename $$fault .patch); dir=$(DIRECTED_DIR)/$$name; \
	  rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/rtl && patch -s -p1 -d $$dir < $$fault || exit 1; \
	  caught=""; \
	  for test in $(DIRECTED_TESTS); do top=$$(basename $$test .sv); log=$$dir/$$top.log; \
	    $(call simulate,$$top,$(BENCH_CELLS) $(patsubst rtl/%,$$dir/rtl/%,$(DIRECTED_RTL)) $$test,,,$$log,1ps/1ps); \
	    if python3 scripts/bench_verdict.py $$log > /dev/null 2>&1; then continue; fi; \
	    grep -q "^BENCH FAIL" $$log || { echo "$$name: $$top ended without a verdict"; failed=1; continue; }; \
	    caught="$$caught $$top"; \
	  done; \
	  if test -n "$$caught"; then echo "$$name: caught by$$caught"; grep -h -m 1 "^BENCH FAIL" $$dir/*.log; \
	  else echo "$$name: survives"; failed=1; fi; \
	done; \
	test $$failed = 0

# CLOCK GATING OF THE FINAL LAYOUT
# The clock gating check on the final netlist of the level, with the tile's
# final netlist in the top. The flow resizes the clock gates, so every size of
# the kit's gate is bound to the check.
# GATING_FAULT names a sed script of tests/cases/gating_faults that spoils a
# copy of the level's netlist.
GATING_FAULT ?=
GATING_ROUTED_DIR := $(CHECK_DIR)/gating$(if $(GATING_FAULT),_fault)
GATING_ROUTED_NETLIST := $(if $(GATING_FAULT),$(GATING_ROUTED_DIR)/netlist.v,$(CHECK_DIR)/netlist.v)
gating-routed: check-views tile-views $(CELL_MODELS)
	rm -rf $(GATING_ROUTED_DIR) && mkdir -p $(GATING_ROUTED_DIR)
	$(if $(GATING_FAULT),sed -f $(GATING_FAULT) $(CHECK_DIR)/netlist.v > $(GATING_ROUTED_NETLIST) \
	  && ! cmp -s $(CHECK_DIR)/netlist.v $(GATING_ROUTED_NETLIST))
	$(call verilate_netlist,$(GATING_TB),$(CELL_MODELS) $(CLOCK_GATE_MODELS) rtl/mimo_pkg.sv $(TILE_VIEWS) $(GATING_ROUTED_NETLIST) \
	  $(GATING_FILES) tests/gating/gate_check_cells.sv,,$(GATING_ROUTED_DIR)/verilated)
	$(call run_netlist,$(GATING_ROUTED_DIR)/verilated,,$(GATING_SEED),$(GATING_ROUTED_DIR)/run.log); status=$$?; \
	grep -h '^GATING' $(GATING_ROUTED_DIR)/run.log | grep -v 'never open with traffic:'; \
	test $$status = 0 && grep -q '^GATING PASS' $(GATING_ROUTED_DIR)/run.log

# FLAT TIMING
# The top's netlist with the final netlist of every tile, at the slow and the
# fast corner in both modes, beside the same top timed against the tile's views.
# FLAT_TILE_SPEF may name a spoiled file of tests/cases/flat_faults instead.
FLAT_TILE_SPEF ?= $(TILE_CHECK_DIR)/parasitics.spef
FLAT_DIR := $(CHECK_DIR)/flat$(if $(filter-out $(TILE_CHECK_DIR)/parasitics.spef,$(FLAT_TILE_SPEF)),_fault)
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
# Clock slew at the tiles' clock pins while the top has no tree, in ps: what
# the top's first routed layout gave at each corner.
TILE_CLOCK_SLEW_SS := 26
TILE_CLOCK_SLEW_FF := 18
define flat_session
	TOP_NETLIST=$(CHECK_DIR)/netlist.v TOP_SPEF=$(CHECK_DIR)/parasitics.spef \
	  TOP_PARASITICS=$$(cut -d' ' -f1 $(CHECK_DIR)/parasitics.txt) \
	  TILE_NETLIST=$(TILE_CHECK_DIR)/netlist.v TILE_SPEF=$(FLAT_TILE_SPEF) \
	  TILE_LIBERTY=build/mimo_tile/mimo_tile_$(3).lib LIBERTY_FILES="$(subst _SS_,_$(3)_,$(LIBERTY_LVT) $(LIBERTY_SLVT))" \
	  SDC_FILE=$(call mode_sdc,$(4),$(LEVEL)) FLAT_VIEW=$(2) FLAT_CORNER=$(3) FLAT_MODE=$(4) TILE_CLOCK_SLEW=$(TILE_CLOCK_SLEW_$(3)) \
	  FLAT_OUT=$(5)/$(2)_$(3)_$(4) $(call place_route,flow/$(1).tcl,$(5)/$(2)_$(3)_$(4).log)

endef

flat-timing: check-views tile-views
	@test -n "$(TILE_VIEWS)" || { echo "flat timing needs a level with tiles"; exit 1; }
	rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	$(foreach view,flat abstract,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,flat_timing,$(view),$(corner),$(mode),$(FLAT_DIR)))))
	python3 scripts/flat_timing.py $(FLAT_DIR) $(FLAT_CORNERS) -- $(FLAT_MODES)
flat-timing: PNR_THREADS := $(CHECK_THREADS)

# EDGE BUDGETS
# The tile's -min port budgets against what the routed top gives every tile:
# flat timing at the fast corner in both modes reads, at each tile pin, the
# earliest input arrival and the -min output delay that the flat hold slack
# through the pin stands for, both from the mean early clock arrival at that
# tile's registers. The check fails where a pin reads less than the budget of
# its group in the tile's constraints. EDGE_FAULT names a sed script of
# tests/cases/edge_faults for a copy of those constraints.
EDGE_FAULT ?=
EDGE_DIR := $(CHECK_DIR)/edge$(if $(EDGE_FAULT),_fault)
EDGE_SDC = $(if $(EDGE_FAULT),$(EDGE_DIR)/mimo_tile.$(1).sdc,$(call mode_sdc,$(1),mimo_tile))
edge-budgets: check-views tile-views
	@test -n "$(TILE_VIEWS)" || { echo "edge budgets need a level with tiles"; exit 1; }
	rm -rf $(EDGE_DIR) && mkdir -p $(EDGE_DIR)
	$(if $(EDGE_FAULT),$(foreach mode,$(FLAT_MODES),sed -f $(EDGE_FAULT) $(call mode_sdc,$(mode),mimo_tile) > $(call EDGE_SDC,$(mode)) && \
	  ! cmp -s $(call mode_sdc,$(mode),mimo_tile) $(call EDGE_SDC,$(mode)) &&) true)
	$(foreach mode,$(FLAT_MODES),$(call flat_session,edge_budgets,flat,FF,$(mode),$(EDGE_DIR)))
	python3 scripts/edge_budgets.py $(EDGE_DIR) --corner FF $(foreach mode,$(FLAT_MODES),--mode $(mode) $(call EDGE_SDC,$(mode))) \
	  > $(EDGE_DIR)/edge_budgets.txt; status=$$?; cat $(EDGE_DIR)/edge_budgets.txt; test $$status = 0
edge-budgets: PNR_THREADS := $(CHECK_THREADS)

# CLOCK REPORT
# Insertion at the top's registers and at every tile's clock pin, insertion
# inside the tiles, from the flat netlist and from the tile's views, and the
# skew between the top's registers and the tile registers that they talk to.
CLOCK_DIR := $(CHECK_DIR)/clock
clock-report: check-views tile-views
	@test -n "$(TILE_VIEWS)" || { echo "the clock report needs a level with tiles"; exit 1; }
	rm -rf $(CLOCK_DIR) && mkdir -p $(CLOCK_DIR)
	$(foreach corner,$(FLAT_CORNERS),$(call flat_session,clock_report,flat,$(corner),func,$(CLOCK_DIR)))
	python3 scripts/clock_report.py $(CLOCK_DIR) $(foreach corner,$(FLAT_CORNERS),$(corner):build/mimo_tile/mimo_tile_$(corner).lib)
clock-report: PNR_THREADS := $(CHECK_THREADS)

# POWER
# The bench's workload runs on a stage's netlist without cell delays, from its
# start to its end, and the place-and-route tool reads the activity at the
# typical corner with the stage's parasitics. The top's tiles run as RTL, since
# each tile's power comes from its own run. The check fails when the activity
# annotates less than POWER_MIN_ANNOTATED percent of the pins. POWER_SPEF may
# name other parasitics of the same layout.
# POWER_ACTIVITY_FAULT names a sed script of tests/cases/power_faults that
# spoils a copy of the activity, to see the check fail.
POWER_STAGE ?= 10_global_route
POWER_MIN_ANNOTATED := 95
POWER_ACTIVITY_FAULT ?=
POWER_VIEWS := build/checks/$(LEVEL)/$(POWER_STAGE)
POWER_SPEF ?= $(POWER_VIEWS)/parasitics.spef
POWER_DIR := $(POWER_VIEWS)/power$(if $(POWER_ACTIVITY_FAULT),_fault)
POWER_ACTIVITY := $(POWER_DIR)/activity$(if $(POWER_ACTIVITY_FAULT),_fault).saif
POWER_TREE := $(if $(filter $(LATE_STAGES) final,$(POWER_STAGE)),CLOCK_TREE_BUILT=1)
POWER_BLOCK_VIEWS := $(foreach block,$(BLACKBOXES),build/$(block)/$(block)_TT.lib)
.PHONY: power power-breakdown clock-power
power: $(CELL_MODELS)
	@for view in $(POWER_BLOCK_VIEWS); do test -f $$view || { echo "no typical view $$view"; exit 1; }; done
	$(MAKE) --no-print-directory check-views LEVEL=$(LEVEL) CHECK_LAYOUTS=$(CHECK_LAYOUTS) CHECK_STAGE=$(POWER_STAGE)
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	bench=$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-top) && \
	files="$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-files | grep -v -x -F 'rtl/$(LEVEL).sv')" && \
	includes="$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-inc 2>/dev/null)"; \
	period=$$(python3 scripts/design_json.py $(DESIGN_JSON) period) && \
	timescale=$$(python3 scripts/design_json.py $(DESIGN_JSON) timescale) && \
	$(call verilate_activity,$$bench,$(CELL_MODELS) $(CLOCK_GATE_MODELS) $$files $(POWER_VIEWS)/netlist.v \
	  tests/power/activity_dump.sv tests/power/$${bench}_bind.sv,$$includes,$(POWER_DIR)/verilated,$$timescale) \
	  || { tail -5 $(POWER_DIR)/verilated.log; exit 1; }; \
	$(call run_netlist,$(POWER_DIR)/verilated,+test=workload +period_ns=$$period +activity=$(POWER_DIR)/activity.saif,1,$(POWER_DIR)/bench.log); \
	python3 scripts/bench_verdict.py $(POWER_DIR)/bench.log
	$(if $(POWER_ACTIVITY_FAULT),sed -f $(POWER_ACTIVITY_FAULT) $(POWER_DIR)/activity.saif > $(POWER_ACTIVITY) \
	  && ! cmp -s $(POWER_DIR)/activity.saif $(POWER_ACTIVITY))
	bench=$$(python3 scripts/design_json.py $(DESIGN_JSON) bench-top) && \
	LIBERTY_FILES="$(LIBERTY_TYPICAL)" MACRO_LIBERTY="$(POWER_BLOCK_VIEWS)" $(POWER_TREE) \
	  STAGE_IN=$(CHECK_LAYOUTS)/$(POWER_STAGE).odb POWER_SPEF=$(POWER_SPEF) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$$bench/dut POWER_OUT=$(POWER_DIR) \
	  $(call place_route,flow/power.tcl,$(POWER_DIR)/power.log) || { grep -h -i "error" $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power_summary.py $(POWER_DIR) --activity $(POWER_ACTIVITY) --blocks $(BLACKBOXES) \
	  --min-annotated $(POWER_MIN_ANNOTATED) --title "power $(LEVEL) $(POWER_STAGE) at TT"
power: PNR_THREADS := $(CHECK_THREADS)

# The power session's table by class of cell, with the cells added and resized
# since synthesis, by unit in the tile and by column at the top. Rebuffers that
# the placed layout already holds count as the placement's own repair.
power-breakdown:
	python3 scripts/power_breakdown.py --power $(POWER_DIR)/instances.tsv --netlist $(POWER_VIEWS)/netlist.v \
	  --synth $(CHECK_LAYOUTS)/synth.v --lef $(CELL_LEFS) $(MACRO_LEFS) --def $(CHECK_LAYOUTS)/$(POWER_STAGE).def \
	  --placed $(CHECK_LAYOUTS)/8_detail_place.def --level $(LEVEL) --clock-ports $(CLOCKS) \
	  $(if $(CORRELATION_COLUMN),--correlation-column $(CORRELATION_COLUMN)) \
	  --title "$(LEVEL) at $(POWER_STAGE)" --out $(POWER_DIR)/breakdown.rst

# The power session's clock trees, one row for each clock port and each clock
# gate, down to the next gates or clock pins, with their wires from the DEF.
# It reads a routed stage alone, because the parasitics written before routing
# leave out the clock nets of a session whose clocks are ideal.
clock-power:
	python3 scripts/clock_power.py --power $(POWER_DIR)/instances.tsv --netlist $(POWER_VIEWS)/netlist.v \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBERTY_TYPICAL) $(POWER_BLOCK_VIEWS) \
	  --def $(CHECK_LAYOUTS)/$(POWER_STAGE).def --spef $(POWER_SPEF) --clock-ports $(CLOCKS) \
	  --title "$(LEVEL) at $(POWER_STAGE)" --out $(POWER_DIR)/clock_power.rst

# PLACED CHECKS
.PHONY: check-placed equiv-placed early floorplan-check ci
# The stitched placement is held to its constraints in each mode: every warning
# of the constraints fails, and so does an endpoint that no mode times. Macros
# must lie in the core apart, and every supply pin must be on a connected grid.
PLACED := $(BUILD)/6_scan_stitch
check-placed: $(PLACED).odb flow/check_placed.tcl
	for mode in func shift; do \
	  STAGE_IN=$< STAGE_OUT=$(PLACED).$$mode SDC_FILE=$$(test $$mode = func && echo $(SDC_FUNC) || echo constraints/$(LEVEL).$$mode.sdc) \
	    $(call place_route,flow/check_placed.tcl,$(PLACED).$$mode.check.log) \
	    || { grep -h "FAIL\|Error" $(PLACED).$$mode.check.log; exit 1; }; \
	done
	comm -12 $(PLACED).func.unconstrained $(PLACED).shift.unconstrained > $(PLACED).unconstrained
	@if test -s $(PLACED).unconstrained; then \
	  echo "unconstrained in every mode:"; head $(PLACED).unconstrained; exit 1; fi
	@echo "placed check $(LEVEL): PASS"

# The stitched netlist against the RTL, with scan_en at 0 and the scan outputs
# left out of both. A hardened block's scan_in is left open in both, and in the
# synthesis stages that guide the proof, since the top's chains feed it from
# their own flip-flops where the RTL wires a port. The block's own proof shows
# that it never reads scan_in with scan_en at 0.
OPEN_BLOCK_PINS := $(addsuffix .scan_in,$(BLACKBOXES))
equiv-placed: $(PLACED).odb flow/write_netlist.tcl
	rm -rf $(BUILD)/equiv_placed && mkdir -p $(BUILD)/equiv_placed/in
	STAGE_IN=$< STAGE_OUT=$(BUILD)/equiv_placed/placed $(call place_route,flow/write_netlist.tcl,$(BUILD)/equiv_placed/write.log)
	python3 scripts/drop_ports.py $(BUILD)/equiv_placed/placed.v $(BUILD)/equiv_placed/in/net.v scan_out \
	  $(addprefix --open ,$(OPEN_BLOCK_PINS))
	$(call reference,$(LEVEL),$(RTL_FILES),$(BUILD)/equiv_placed/in/ref.v,$(LIBERTY_FILES),$(BLACKBOXES),scan_out)
	cp -r $(BUILD)/stages $(BUILD)/equiv_placed/in/stages
	$(if $(OPEN_BLOCK_PINS),for netlist in $(BUILD)/equiv_placed/in/ref.v $(BUILD)/equiv_placed/in/stages/*.v; do \
	  python3 scripts/drop_ports.py $$netlist $$netlist $(addprefix --open ,$(OPEN_BLOCK_PINS)) > /dev/null || exit 1; done)
	$(call equivalence,$(BUILD)/equiv_placed,$(LEVEL),$(LIBERTY_FILES),$(CLOCKS)) \
	  || { tail -5 $(BUILD)/equiv_placed/equiv.log; exit 1; }
	@tail -1 $(BUILD)/equiv_placed/equiv.log

# The sign-off's early checks of constraints and taps, on the stitched placement
# or, for a level that is not placed here, on its synthesized netlist.
EARLY_INPUT ?= $(PLACED).def
early:
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out build/signoff/early_$(call clock_name,$(CLOCK),$(LEVEL))

# The placed layout and the flow's settings against the floorplan and scan
# targets. A level with hardened blocks also has its cells judged against the
# blocks' halos once they are legalized.
# FLOORPLAN_FAULT names a sed script of tests/cases/floorplan_faults/LEVEL,
# which spoils copies of both layouts, of the stitcher's listing or of the
# level's settings, as its name ends in .def.sed, .listing.sed or .settings.sed.
# floorplan-check-faults runs each one, which must fail with the message that
# the script's expect line gives.
FLOORPLAN_FAULT ?=
FLOORPLAN_FAULT_DIR := $(BUILD)/floorplan_fault
FLOORPLAN_LEGAL_SOURCE := $(if $(BLACKBOXES),$(BUILD)/8_detail_place.def)
spoiled = $(if $(filter %.$(1).sed,$(FLOORPLAN_FAULT)),$(FLOORPLAN_FAULT_DIR)/$(notdir $(2)),$(2))
spoil = $(if $(filter %.$(2).sed,$(FLOORPLAN_FAULT)),sed -f $(FLOORPLAN_FAULT) $(1) > $(call spoiled,$(2),$(1)) &&)
changed = $(if $(filter %.$(2).sed,$(FLOORPLAN_FAULT)),! cmp -s $(1) $(call spoiled,$(2),$(1)) ||)
floorplan-check: $(PLACED).def $(FLOORPLAN_LEGAL_SOURCE)
	$(if $(FLOORPLAN_FAULT),rm -rf $(FLOORPLAN_FAULT_DIR) && mkdir -p $(FLOORPLAN_FAULT_DIR) && \
	  $(foreach file,$(PLACED).def $(FLOORPLAN_LEGAL_SOURCE),$(call spoil,$(file),def)) \
	  $(call spoil,$(PLACED).chain,listing) $(call spoil,$(LEVEL_SETTINGS),settings) \
	  { $(foreach file,$(PLACED).def $(FLOORPLAN_LEGAL_SOURCE),$(call changed,$(file),def)) \
	    $(call changed,$(PLACED).chain,listing) $(call changed,$(LEVEL_SETTINGS),settings) false; })
	python3 scripts/check_floorplan.py $(LEVEL) $(call spoiled,def,$(PLACED).def) --floorplan-def $(BUILD)/4_scan_swap.def \
	  $(if $(FLOORPLAN_LEGAL_SOURCE),--legal-def $(call spoiled,def,$(FLOORPLAN_LEGAL_SOURCE))) \
	  --listing $(call spoiled,listing,$(PLACED).chain) --settings $(call spoiled,settings,$(LEVEL_SETTINGS))

FLOORPLAN_FAULTS := $(wildcard tests/cases/floorplan_faults/$(LEVEL)/*.sed)
.PHONY: floorplan-check-faults
floorplan-check-faults:
	@test -n "$(FLOORPLAN_FAULTS)" || { echo "no floorplan faults for $(LEVEL)"; exit 1; }
	@for fault in $(FLOORPLAN_FAULTS); do \
	  expect=$$(sed -n 's/^# expect: //p' $$fault); \
	  test -n "$$expect" || { echo "$$fault: no expect line"; exit 1; }; \
	  if $(MAKE) --no-print-directory floorplan-check FLOORPLAN_FAULT=$$fault > $(BUILD)/floorplan_fault.log 2>&1; \
	  then echo "$$fault: the check passed"; exit 1; fi; \
	  grep -qF "FAIL $$expect" $(BUILD)/floorplan_fault.log \
	    || { echo "$$fault: no failure '$$expect'"; grep "FAIL\|could not" $(BUILD)/floorplan_fault.log | head -5; exit 1; }; \
	  echo "$$(basename $$fault): fails with '$$expect'"; done

# SCAN LINKS
# The routed top's chains against its north strip: each chain takes the
# strip's registers first and leaves the strip once. SCAN_LINKS_LAYOUT may
# name another routed top's folder, such as release 1.6's, which fails.
SCAN_LINKS_LAYOUT ?= $(CHECK_LAYOUTS)
.PHONY: scan-links
scan-links:
	python3 scripts/scan_links.py $(SCAN_LINKS_LAYOUT)/final.def $(SCAN_LINKS_LAYOUT)/$(CHAIN_LISTING) \
	  --block-lef $(firstword $(MACRO_LEFS)) --block $(firstword $(BLACKBOXES))

# SPARE CELLS
# The routed layout against the spares' listing and the plan's targets.
# SPARE_FAULT names a sed script of tests/cases/spare_faults that spoils a
# copy of the layout, and check-spares-faults runs each one, which must fail
# for its own reason.
SPARE_FAULT ?=
# After a metal-only ECO the layout keeps the start's listing, and the check
# reads the ECO's connections.
SPARE_LISTING ?= $(CHECK_LAYOUTS)/spares.txt
SPARE_CONNECTIONS ?=
SPARE_AREA_RANGE := 1 2
SPARE_DIR := $(CHECK_DIR)/spares$(if $(SPARE_FAULT),_fault)
SPARE_DEF := $(if $(SPARE_FAULT),$(SPARE_DIR)/final.def,$(CHECK_LAYOUTS)/final.def)
.PHONY: check-spares check-spares-faults
check-spares:
	@test -f $(CHECK_LAYOUTS)/final.def -a -f $(SPARE_LISTING) || { echo "no routed layout with spares in $(CHECK_LAYOUTS)"; exit 1; }
	mkdir -p $(SPARE_DIR)
	$(if $(SPARE_FAULT),sed -f $(SPARE_FAULT) $(CHECK_LAYOUTS)/final.def > $(SPARE_DEF) \
	  && ! cmp -s $(CHECK_LAYOUTS)/final.def $(SPARE_DEF))
	python3 scripts/check_spares.py --level $(LEVEL) --def $(SPARE_DEF) --listing $(SPARE_LISTING) \
	  $(if $(SPARE_CONNECTIONS),--eco-connections $(SPARE_CONNECTIONS)) \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --mix '$(SPARE_MIX)' --target-um $(SPARE_TARGET) \
	  --area-min-pct $(word 1,$(SPARE_AREA_RANGE)) --area-max-pct $(word 2,$(SPARE_AREA_RANGE)) --vt $(SPARE_VT) \
	  --out $(SPARE_DIR)/report.txt

SPARE_FAULT_REASONS := moved_spare:moved removed_spare:missing output_on_logic:output input_off_tie:input far_cell:distance
# After an ECO the distance is reported, not judged, and a pin off the ECO's
# connections fails instead.
SPARE_ECO_FAULT_REASONS := moved_spare:moved removed_spare:missing output_on_logic:output eco_pin_off:eco
check-spares-faults:
	@for pair in $(if $(SPARE_CONNECTIONS),$(SPARE_ECO_FAULT_REASONS),$(SPARE_FAULT_REASONS)); do fault=$${pair%%:*}; reason=$${pair#*:}; \
	  rm -f $(CHECK_DIR)/spares_fault/report.txt; \
	  if $(MAKE) --no-print-directory check-spares SPARE_FAULT=tests/cases/spare_faults/$$fault.sed > /dev/null 2>&1; \
	  then echo "$$fault: the check passed"; exit 1; fi; \
	  grep -q "^SPARES FAIL $$reason" $(CHECK_DIR)/spares_fault/report.txt \
	    || { echo "$$fault: no '$$reason' failure"; exit 1; }; \
	  echo "$$fault: fails on $$reason"; done

# LANDING CHECKS
# The model's own unit tests, then the sign-off's source, bench, coverage and
# mutant checks. The tile is taken through global placement and its chain,
# with the placed checks, equivalence, the floorplan check and the early
# sign-off, and through routing with the spare check and its spoiled layouts
# to its LEF and its timing views at the three corners.
# The top is placed on the tile's views through legalization, with the placed
# checks, the floorplan check and its spoiled copies, and the early sign-off.
ci:
	python3 tests/test_model.py
	signoff run signoff/satinwood_mimo.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench -j 6
	signoff run signoff/satinwood_mimo_1200.toml --only design,bench --out build/signoff/ci_bench_1200 -j 6
	$(MAKE) directed directed-faults
	$(MAKE) LEVEL=mimo_tile $(BUILD_TILE)/6_scan_stitch.odb
	$(MAKE) LEVEL=mimo_tile check-placed equiv-placed floorplan-check early
	$(MAKE) LEVEL=mimo_tile final
	$(MAKE) LEVEL=mimo_tile check-spares check-spares-faults
	$(MAKE) LEVEL=mimo_tile views
	$(MAKE) LEVEL=satinwood_mimo $(BUILD_TOP)/8_detail_place.odb
	$(MAKE) LEVEL=satinwood_mimo check-placed floorplan-check floorplan-check-faults early
BUILD_TILE := build/mimo_tile
BUILD_TOP := build/satinwood_mimo

# TILE SUPPLY LANDINGS
# The tile's IR run is fed where the top's M7 straps land on its M6 supply pins.
# Both targets read the top's grid and the tile's abstract as they stand and
# never remake either. The check fails when the committed sources differ from
# what the script writes now.
LANDINGS := signoff/mimo_tile.power.toml
LANDINGS_GRID ?= build/satinwood_mimo/3_power_grid.def
LANDINGS_TILE_LEF ?= build/mimo_tile/mimo_tile.lef
LANDINGS_COMMAND := python3 scripts/tile_landings.py $(LANDINGS_GRID) $(LANDINGS_TILE_LEF)
.PHONY: tile-landings tile-landings-check
tile-landings:
	$(LANDINGS_COMMAND) --out $(LANDINGS)

tile-landings-check:
	mkdir -p build/checks
	$(LANDINGS_COMMAND) --out build/checks/tile_landings.toml
	@diff -u $(LANDINGS) build/checks/tile_landings.toml || { echo "tile landings: FAIL, $(LANDINGS) is stale"; exit 1; }
	@echo "tile landings: PASS"

# FUNCTIONAL ECO
include flow/functional_eco.mk

.PHONY: all
all:
	$(MAKE) LEVEL=mimo_tile final gds views
	$(MAKE) LEVEL=satinwood_mimo final gds views

# SIGN-OFF
# Every level from its sources to GDS and views, the sign-off of each, and the
# project's own checks. The tile comes first, since the top reads its views and
# its sign-off report.
.PHONY: signoff signoff-tile signoff-top
signoff: signoff-tile signoff-top
	$(MAKE) xcheck directed directed-faults proof-valid-reset proof-valid-reset-controls

# Each level's one layout is signed off at the 1.2 GHz grade's clock and at
# 1.1 GHz, and the checks that read constraints run at both.
SIGNOFF_CLOCKS := 1200 1100
signoff-tile:
	$(MAKE) LEVEL=mimo_tile final gds views
	signoff run signoff/mimo_tile_1200.toml
	signoff run signoff/mimo_tile.toml
	$(MAKE) LEVEL=mimo_tile floorplan-check scan-shift gating-check gating-routed check-spares check-spares-faults

# The top's grid stands only once its layout is built. A stale landing file
# means the tile's IR run above was fed at the wrong points.
signoff-top:
	$(MAKE) LEVEL=satinwood_mimo final gds views
	$(MAKE) tile-landings-check
	signoff run signoff/satinwood_mimo_1200.toml
	signoff run signoff/satinwood_mimo.toml
	$(MAKE) LEVEL=satinwood_mimo floorplan-check scan-shift scan-links gating-check gating-routed clock-report \
	  check-spares check-spares-faults update-loop
	$(foreach clock,$(SIGNOFF_CLOCKS),$(MAKE) LEVEL=satinwood_mimo CLOCK=$(clock) flat-timing edge-budgets &&) true

# HAND-OFF
# The views that chip integration takes for a level: GDS, LEF, Liberty at each
# corner, the routed netlist, the parasitics and the constraints of each mode
# at each corner. Each corner's constraints give every port delay as a number,
# so they need no helper. The timer sessions run OpenROAD, as the sign-off does.
# One folder for each clock: the layout and views are the same, the constraints differ.
HANDOFF_DIR := build/handoff/$(call clock_name,$(CLOCK),$(LEVEL))
HANDOFF_SOURCE ?= $(BUILD)
HANDOFF_MODES := func shift
HANDOFF_THREADS := 4
timer = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(1) > $(2) 2>&1 || { tail -3 $(2); exit 1; }
flat_timer = sta -no_init -no_splash -threads 2 -exit $(1) > $(2) 2>&1 || { tail -3 $(2); exit 1; }

# OpenSTA passes no clock edge through an ICG whose SE is held at 1 while the
# clock arc keeps its when condition, so in shift mode it leaves the registers
# behind the clock gates unconstrained. The timer sessions read a run-time copy
# of the kit's sequential library without that condition, as the sign-off does.
TIMER_LIBERTY_DIR := build/timer_liberty
corner_liberty = $(subst _SS_,_$(1)_,$(LIBERTY_LVT) $(LIBERTY_SLVT))
timer_sequential = $(patsubst $(LIB_DIR)/%,$(TIMER_LIBERTY_DIR)/%,$(filter %.lib,$(call corner_liberty,$(1))))
timer_liberty = $(call timer_sequential,$(1)) $(filter-out %.lib,$(call corner_liberty,$(1)))
$(TIMER_LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@
	@test $$(grep -c "when : \"(ENA)" $<) -gt 0 && ! grep -q "when : \"(ENA)" $@

define handoff_constraints
	LIBERTY_FILES="$(call timer_liberty,$(1))" MACRO_LIBERTY="$(subst _SS.,_$(1).,$(MACRO_LIBERTY))" \
	  DEF_IN=$(HANDOFF_SOURCE)/final.def SPEF_IN=$(HANDOFF_DIR)/$(LEVEL).spef SDC_FILE=$(call mode_sdc,$(2),$(LEVEL)) \
	  HANDOFF_CORNER=$(1) SDC_OUT=$(HANDOFF_DIR)/$(LEVEL).$(2).$(1).sdc \
	  $(call timer,flow/handoff_constraints.tcl,$(BUILD)/handoff_$(2)_$(1).log)

endef

.PHONY: handoff handoff-read
HANDOFF_VIEWS := $(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/$(LEVEL).lef \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SOURCE)/$(LEVEL)_$(corner).lib)
handoff: $(HANDOFF_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(call timer_sequential,$(corner)))
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SOURCE)/final.gds $(HANDOFF_SOURCE)/final.v $(HANDOFF_SOURCE)/$(LEVEL).lef $(HANDOFF_DIR)/
	cp $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_SOURCE)/$(LEVEL)_$(corner).lib) $(HANDOFF_SOURCE)/$(LEVEL).spef $(HANDOFF_DIR)/
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_constraints,$(corner),$(mode))))
	@grep -h "^ARRIVAL" $(foreach corner,$(VIEW_CORNERS),$(BUILD)/handoff_func_$(corner).log)
	@ls $(HANDOFF_DIR)

# The hand-off folder read in a fresh session for each corner and mode, as
# integration reads it: its netlist, parasitics and constraints, the kit's
# cells, and the hand-off LEF and Liberty of the blocks that it places.
# At a level with blocks, the same folders are also read flat, each block as
# its hand-off netlist and parasitics, and the two reads must agree within
# EDGE_TOLERANCE ps on every path across a block's edge.
READ_CORNERS := SS TT FF
EDGE_TOLERANCE := 5
READ_DIR := build/handoff_read/$(call clock_name,$(CLOCK),$(LEVEL))
define handoff_read
	LIBERTY_FILES="$(call timer_liberty,$(1))" \
	  BLOCK_LEFS="$(foreach block,$(BLACKBOXES),build/handoff/$(call clock_name,$(CLOCK),$(block))/$(block).lef)" \
	  BLOCK_LIBERTY="$(foreach block,$(BLACKBOXES),build/handoff/$(call clock_name,$(CLOCK),$(block))/$(block)_$(1).lib)" \
	  BLOCK_NETLISTS="$(foreach block,$(BLACKBOXES),build/handoff/$(call clock_name,$(CLOCK),$(block))/final.v)" \
	  BLOCK_PARASITICS="$(foreach block,$(BLACKBOXES),build/handoff/$(call clock_name,$(CLOCK),$(block))/$(block).spef)" \
	  BLOCK_NAMES="$(BLACKBOXES)" HANDOFF_FLAT=$(if $(filter flat,$(3)),1,0) \
	  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) READ_OUT=$(READ_DIR)/$(3)_$(2)_$(1) \
	  $(call $(if $(filter flat,$(3)),flat_timer,timer),flow/handoff_read.tcl,$(READ_DIR)/$(3)_$(2)_$(1).log)

endef

# The flat reads take about six minutes each and run side by side.
handoff-read: $(foreach corner,$(READ_CORNERS),$(call timer_sequential,$(corner)))
	rm -rf $(READ_DIR) && mkdir -p $(READ_DIR)
	$(foreach corner,$(READ_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_read,$(corner),$(mode),read)))
	$(if $(BLACKBOXES),jobs=""; $(foreach corner,$(READ_CORNERS),$(foreach mode,$(HANDOFF_MODES),( $(strip $(call handoff_read,$(corner),$(mode),flat)) ) & jobs="$$jobs $$!"; )) \
	  failed=0; for job in $$jobs; do wait $$job || failed=1; done; test $$failed = 0)
	@cat $(foreach corner,$(READ_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(READ_DIR)/read_$(mode)_$(corner).rpt))
	$(if $(BLACKBOXES),python3 scripts/edge_agreement.py $(READ_DIR) $(EDGE_TOLERANCE) $(HANDOFF_MODES))

# ECO
# The last stage repairs the routed layout where it misses setup, or hold by
# ECO_HOLD_MARGIN, on extracted wires at the slow and fast corners. Where
# nothing misses it only copies the layout.
.PHONY: eco
eco: $(BUILD)/15_eco.odb
