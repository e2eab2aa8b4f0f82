# Simulator behind the measurement scripts, included by the top Makefile

SIM_THREADS ?= 4
# DESIGN names the design.json whose RTL and bench the runs take
BENCH_RUNS = SIM_THREADS=$(SIM_THREADS) DESIGN=$(DESIGN) tools/bench_runs.sh
