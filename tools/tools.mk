# Tool commands and their own options, included by the Makefile

# Synthesis
# Inputs come from the environment; see tools/synth.tcl.
SYNTH = gatesyn tools/synth.tcl

# Place and route
# Runs one OpenROAD Tcl script and exits.
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Simulation
SIM = poppy sim --threads $(THREADS) --top $(BENCH_TOP) --seed $(SEED)

# Equivalence
EQUIV = eqcheck --config

# Lint
# The cell and macro models are read as trusted files and not judged.
LINT = gatesyn lint --rules chip --threads $(THREADS) --top $(TOP) \
	$(addprefix -G ,$(TOP_PARAMS)) $(addprefix --ours ,$(MODELS))
