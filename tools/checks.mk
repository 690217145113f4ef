# CHECKS
CHECK_THREADS ?= 3
DATABASE_RUN = timeout $(CHECK_TIMEOUT) $(PNR_EXE) -no_init -exit
CELL_MODELS = yosys -q -p "$(foreach library,$(1),read_liberty -ignore_miss_func -ignore_miss_dir $(library);) write_verilog -noattr $(2)"

# A run that outlives this many seconds is stopped and fails.
CHECK_TIMEOUT ?= 1200

# The simulator exits non-zero on $$error and on a failed assertion. Gate netlists run without timing.
FOUR_STATE_SIM = timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 1 --build-threads $(CHECK_THREADS) -f $(1) --top $(2)
GATE_SIM = $(FOUR_STATE_SIM) -nospecify
