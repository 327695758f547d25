# PROJECT CHECKS
# The checks in scripts/ run each tool on at most four threads.

# $(1) file list, $(2) top module
check_simulate = $(SIMULATOR) --threads 4 --seed 1 -f $(1) --top $(2)

# Netlists run from X with the kit's cell models and without their timing.
CHECK_NETLIST_OPTIONS = -nospecify

# Timing sessions: clock report and flat timing
CHECK_ROUTER = laypnr -exit -threads 4
