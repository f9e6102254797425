# Simulator commands for the netlist and reset tests

SIM_THREADS ?= 4

# Run a netlist with the kit's cell models
# $(call sim_netlist,FILE_LIST,TOP,PLUSARGS) starts from an unknown state. The models' specify
# blocks hold only zero-valued checks and paths, so they are left out.
sim_netlist = $(SIM_CMD) -f $(1) --top $(2) --seed 1 -nospecify --threads $(SIM_THREADS) $(3)

# Run RTL in four states
# $(call sim_rtl,FILE_LIST,TOP,PLUSARGS) starts every variable unknown.
sim_rtl = $(SIM_CMD) -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS) $(3)
