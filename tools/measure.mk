# Simulator behind the measurement scripts, included by the top Makefile

SIM_THREADS ?= 4
BENCH_RUNS = SIM_THREADS=$(SIM_THREADS) tools/bench_runs.sh
