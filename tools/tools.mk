# synthesis
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT = tools/synth.tcl
# a failed constraint or a refused input ends the run with a nonzero status
SYNTH_RUN = $(SYNTH_EXE) --run-record $(SYN_DIR)/run.json $(SYNTH_SCRIPT)

# place and route, with OpenROAD's commands
PNR_EXE ?= laypnr
PNR_THREADS ?= 4

# simulation
SIM_EXE ?= poppy
SIM_RUN = $(SIM_EXE) sim

# equivalence
EQUIV_EXE ?= eqcheck
EQUIV_RUN = $(EQUIV_EXE) --config
