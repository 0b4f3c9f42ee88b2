# SIMULATION
# Four-state by default. Netlists run with the kit's cell models and without
# their specify blocks, so every cell is zero delay.
SIM_THREADS ?= 1
SIM_GATE_OPTIONS := -nospecify
SIM_DEFINE = -D $(1)

# sim_run FOLDER,FILE_LIST,TOP,OPTIONS,PLUSARGS,LOG
sim_run = cd $(1) && $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(4) -f $(2) --top $(3) --seed 1 $(5) > $(6) 2>&1

# EQUIVALENCE
# eq_run FOLDER,TOP,NETLIST,SDC,LIBERTY_FILES,CLOCKS,RESETS,REMOVED_PORTS,BLACKBOXES,STATIC_INPUTS,SOURCES
SIM_EQ_THREADS ?= 4
eq_run = THREADS=$(SIM_EQ_THREADS) CLOCK_GATING=$(CLOCK_GATING) $(PROJECT)/tools/eq_check.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" "$(8)" "$(9)" "$(10)" $(11)
