# Solver solve-time test

# Seeds and episodes per seed, at both MAC_CELLS values
SOLVER_SEEDS ?= 61 62 63 64 65 66 67 68
SOLVER_EPISODES ?= 36

.PHONY: solver-test
solver-test:
	SOLVER_SEEDS='$(SOLVER_SEEDS)' SOLVER_EPISODES=$(SOLVER_EPISODES) tb/solver/run.sh
