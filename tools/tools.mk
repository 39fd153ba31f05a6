# THREADS
SYNTH_THREADS := 4
PNR_THREADS := 8
SIM_THREADS := 4

# SYNTHESIS
# $(call synthesize,FOLDER), with TOP, RTL_FILES, BLACKBOXES, SDC_FILE, LIBERTY_FILES and DONT_USE in the environment.
synthesize = OUT_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) TMPDIR=/tmp \
  gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# PLACE AND ROUTE
# $(call place_route,SCRIPT,LOG)
place_route = laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null

# SIMULATION
# $(call verilate,TOP,FILES,INCLUDES,FOLDER): builds the two-state bench binary FOLDER/bench.
verilate = verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top-module $(1) \
  $(addprefix -I,$(3)) --Mdir $(4) -o bench $(2) > $(4).log 2>&1
# $(call run_verilated,FOLDER,PLUSARGS,LOG)
run_verilated = $(1)/bench +verilator+quiet $(2) > $(3) 2>&1
# $(call simulate,TOP,FILES,INCLUDES,PLUSARGS,LOG): four-state simulation, compiled and run at once.
simulate = poppy sim --threads 1 --top $(1) $(addprefix -I,$(3)) $(2) $(4) > $(5) 2>&1

# EQUIVALENCE
# $(call reference,TOP,FILES,OUT): the RTL as a word-level reference.
reference = gatesyn ref --top $(1) -o $(3) $(2)
# $(call equivalence,JOB,LOG)
equivalence = eqcheck --config $(1) > $(2) 2>&1
