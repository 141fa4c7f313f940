# Simulator commands of the project's own checks

POPPY ?= poppy
CHECK_THREADS ?= 4

# Four-state run: $(call simulate_four_state,FILE_LIST,TOP,SEED,PLUSARGS)
simulate_four_state = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify -f $(1) --top $(2) --seed $(3) $(4)
