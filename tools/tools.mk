# HOOKS
# Procedures that hold the place-and-route tool's own options, for the flow's stages.
export TOOL_HOOKS := tools/hooks.tcl

# THREADS
SYNTH_THREADS := 4
PNR_THREADS := 8
SIM_THREADS := 4

# SYNTHESIS
# $(call synthesize,FOLDER), with TOP, RTL_FILES, BLACKBOXES, SDC_FILE, LIBERTY_FILES and DONT_USE in the environment,
# and SYNTH_POWER_WEIGHT with SYNTH_ACTIVITY and SYNTH_ACTIVITY_SCOPE where power has a weight.
synthesize = OUT_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
  gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1
# $(call eco_synthesize,FOLDER), with the same environment and SYNTH_LIKE naming the choices of an earlier
# run, or empty: release 1.3's script, which also writes FOLDER/choices.txt.
eco_synthesize = OUT_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
  gatesyn --run-record $(1)/run.json tools/eco_synth.tcl > $(1)/synth.log 2>&1

# PLACE AND ROUTE
# $(call place_route,SCRIPT,LOG)
place_route = laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# SIMULATION
# $(call verilate,TOP,FILES,INCLUDES,FOLDER[,TIMESCALE]): builds the two-state bench binary FOLDER/bench.
verilate = verilator --binary --timing $(if $(5),--timescale $(5)) -Wno-fatal -j $(SIM_THREADS) --top-module $(1) \
  $(addprefix -I,$(3)) --Mdir $(4) -o bench $(2) > $(4).log 2>&1
# $(call verilate_ports,TOP,FILES,INCLUDES,FOLDER[,TIMESCALE]): the same binary, which writes VCD where the bench calls $dumpfile.
verilate_ports = verilator --binary --timing --trace $(if $(5),--timescale $(5)) -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
  --top-module $(1) $(addprefix -I,$(3)) --Mdir $(4) -o bench $(2) > $(4).log 2>&1
# $(call run_verilated,FOLDER,PLUSARGS,LOG)
run_verilated = $(1)/bench +verilator+quiet $(2) > $(3) 2>&1
# $(call simulate,TOP,FILES,INCLUDES,PLUSARGS,LOG[,TIMESCALE]): four-state simulation, compiled and run at once.
simulate = poppy sim --threads 1 $(if $(6),--timescale $(6)) --top $(1) $(addprefix -I,$(3)) $(2) $(4) > $(5) 2>&1

# NETLIST SIMULATION
# $(call cell_models,LIBERTY,OUT): a model without delays of every cell that the
# Liberty files describe. Clock gates get none and need a model of their own.
cell_models = gatesyn models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1

# $(call verilate_netlist,TOP,FILES,INCLUDES,FOLDER): two-state bench binary FOLDER/bench,
# whose registers start from a random state.
verilate_netlist = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
  --x-initial unique --x-assign unique --top-module $(1) $(addprefix -I,$(3)) --Mdir $(4) -o bench $(2) > $(4).log 2>&1
# $(call verilate_activity,TOP,FILES,INCLUDES,FOLDER,TIMESCALE): the same binary, which writes a SAIF
# file of every signal, those that start with an underscore too, where the bench calls $dumpfile.
verilate_activity = verilator --binary --timing --timescale $(5) --trace-saif --trace-underscore -Wno-fatal -Wno-lint \
  -Wno-style -j $(SIM_THREADS) --x-initial unique --x-assign unique --top-module $(1) $(addprefix -I,$(3)) --Mdir $(4) \
  -o bench $(2) > $(4).log 2>&1
# $(call run_netlist,FOLDER,PLUSARGS,SEED,LOG)
run_netlist = $(1)/bench +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$(3) $(2) > $(4) 2>&1

# EQUIVALENCE
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))]

# $(call reference,TOP,FILES,OUT,LIBERTY,BLACKBOXES): the RTL as a word-level reference.
# A sixth argument names outputs that the netlist compared lacks, such as scan outputs.
reference = gatesyn ref --top $(1) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) $(addprefix --remove-port ,$(6)) \
  -o $(3) --findings $(3).findings $(2) > $(3).log 2>&1

# $(call equivalence,FOLDER,TOP,LIBERTY,CLOCKS[,UNGUIDED]): proves FOLDER/in/net.v against FOLDER/in/ref.v
# with scan_en at 0, guided by the stages in FOLDER/in/stages unless a fifth argument is given. The checker refuses paths through links and
# inputs beside its job, so it runs in the real folder with its inputs one below. Only exit 0 passes.
equivalence = (cd $$(realpath $(1)) && { \
  echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: $(call quoted_list,$(3))"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: $(call quoted_list,$(4))"; \
  $(if $(word 2,$(4)),echo "control_rule: off";) \
  $(if $(5),,echo "hints: ['in/stages']";) \
  echo "constants: {scan_en: 0}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(SYNTH_THREADS)"; \
  } > job.yaml && eqcheck --config job.yaml > equiv.log 2>&1)
