SIM_THREADS ?= 4
export SIM_THREADS
SIMULATE = tools/simulate.sh
