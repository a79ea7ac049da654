ifndef SIM_MK
SIM_MK := 1

# simulation for the project's own checks: $(SIM_CHECK_RUN) rtl|netlist TOP LOG FILES.. +PLUSARGS
# It exits as the simulator does, 1 on a fatal error or a failed assertion and 124 on a time-out.
SIM_THREADS ?= 4
SIM_CHECK_RUN = env SIM_THREADS=$(SIM_THREADS) bash tools/sim.sh

endif
