# equivalence: gatesyn ref writes the reference, eqcheck proves the netlist against it
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(PYTHON) tools/equiv_job.py \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S)

# a mutant's netlist against the unchanged RTL, both from reset with free registers
EQUIV_MUTANT_BUDGET_S ?= 1200
EQUIV_MUTANT_CHECK = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) $(PYTHON) tools/equiv_job.py \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_MUTANT_BUDGET_S) --from-reset

# four-state simulation of the reset and scan testbenches
# $(1) top, $(2) files, $(3) include folder
SIM_SEED ?= 1
SIM_THREADS ?= 4
sim_four_state = $(SIM_EXE) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) $(if $(3),-I $(3)) --top $(1) $(2)

# The kit's cell models have zero-delay specify blocks only, so these are switched off. Without delays a flop
# behind clock buffers or a clock gate still takes the data of before the edge in this simulator.
sim_netlist = $(SIM_EXE) sim -nospecify --seed $(SIM_SEED) --threads $(SIM_THREADS) $(if $(3),-I $(3)) --top $(1) $(2)

# one run of the top-level testbench on RTL, $(1) test, $(2) files
sim_bench = $(SIM_EXE) sim --seed $(SIM_SEED) --threads 1 --top mdd_tb $(2) +test=$(1)
