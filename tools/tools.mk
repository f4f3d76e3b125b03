# Tool commands and their own options, included by the Makefile

# Synthesis
# Inputs come from the environment; see tools/synth.tcl.
SYNTH = gatesyn tools/synth.tcl

# Place and route
# Runs one OpenROAD Tcl script and exits. Stages source the router's own
# commands from the hook folder at named points (run_hook in flow/settings.tcl).
PNR = laypnr -exit -no_splash -threads $(FLOW_THREADS)
PNR_HOOKS := tools/hooks
export PNR_HOOKS

# Simulation
SIM = poppy sim --threads $(THREADS) --top $(BENCH_TOP) --seed $(SEED) $(addprefix +define+,$(RTL_DEFINES))

# Equivalence
EQUIV = eqcheck --config

# Lint
# The cell and macro models are read as trusted files and not judged.
LINT = gatesyn lint --rules chip --threads $(FLOW_THREADS) --top $(TOP) \
	$(addprefix -D ,$(RTL_DEFINES)) $(addprefix --ours ,$(MODELS))

# Presence of every tool command the build calls
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

.PHONY: tools-present
tools-present:
	for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
