# ------------------------------------------------------------------
# bench_x.mk  simulator commands of the four-state bench check
# ------------------------------------------------------------------

# Template of one run for tests/bench_x/bench_x.py: four states, the
# kit's functional cell models, two threads a run
BENCH_X_SIM = poppy sim -DFUNCTIONAL --timescale 1ns/1ps -nospecify --seed 1 --threads 2 \
	--top {top} {defines} -f {files} {plusargs}

# The same run with the part named by BENCH_ONES_TOP in two states,
# starting from all ones
BENCH_ONES_SIM = $(BENCH_X_SIM) --two-state=1 --two-state-module $(BENCH_ONES_TOP)
