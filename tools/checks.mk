# Tool commands of the project's own checks, included by checks.mk

# Simulation models of the kit's cells, without delays. Clock gates get none,
# so the one the design uses comes from tb/cells.
CELL_MODELS_FROM_LIBERTY = gatesyn models

# Four-state simulation of a testbench named after --top. A netlist runs
# with its cells' specify blocks off.
CHECK_SIM = poppy sim --threads $(THREADS) --seed $(SEED) --timescale 1ns/1ps $(addprefix +define+,$(RTL_DEFINES)) --top
NETLIST_SIM_OPTIONS = -nospecify

# Equivalence of a netlist of the flow with the RTL
EQUIV_CHECK = tools/equiv.sh
