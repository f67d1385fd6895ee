# FOUR-STATE SIMULATION
# $(1) file list, $(2) top, $(3) log, $(4) plusargs
# The cells run from their kit models without their specify blocks, so the
# netlist starts from X and has no delays.
check_sim = poppy sim -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1

# TWO-STATE SIMULATION
# $(1) file list, $(2) top, $(3) build folder
check_sim_build = poppy verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module $(2) \
	--Mdir $(3) -f $(1) > $(3)/build.log 2>&1

# $(1) build folder, $(2) top, $(3) seed, $(4) plusargs, $(5) log
# Registers and memories start from random values of the given seed.
check_sim_run = $(1)/V$(2) +verilator+rand+reset+2 +verilator+seed+$(3) $(4) > $(5) 2>&1

# LAYOUT TCL
# $(1) script, $(2) log; the script reads its inputs from the environment.
check_layout_tcl = laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null
