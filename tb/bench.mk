BENCH_DIR    := $(BUILD)/bench
BENCH_RUNS   := full half idle enable core_reset apb_reset both_resets access search slips table latency \
                reset_sweep copy_sweep reads
BENCH_PERIOD ?= 0.7407
BENCH_JOBS   ?= 4
BENCH_FILES  = rtl/cpr_pkg.sv $(filter-out rtl/cpr_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard macros/*.sv) $(wildcard tb/models/*.v) tb/cpr_tb.sv tb/cpr_probes.sv

.PHONY: bench bench-build bench-run bench-files bench-4state

bench-files:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/files.f

bench-build: bench-files
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module cpr_tb -Mdir $(BENCH_DIR)/obj -o cpr_tb \
	  -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Verilator's own closing lines start with "- " and are skipped when the last line is judged.
bench-run:
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	for run in $(or $(RUNS),$(BENCH_RUNS)); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/cpr_tb +test=$$run $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log; then \
	    printf '%-12s PASS  %6.1f s\n' $$run $$seconds; passed=$$((passed + 1)); \
	  else \
	    printf '%-12s FAIL  %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

bench: bench-build
	@$(MAKE) --no-print-directory bench-run

# Four-state run of one case: make bench-4state RUNS=full BENCH_SIM="<simulator> <its run command>"
bench-4state: bench-files
	@test -n "$(BENCH_SIM)" || { echo "BENCH_SIM names the four-state simulator, see tools/"; exit 1; }
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_SIM) -f $(BENCH_DIR)/files.f --top cpr_tb +test=$(or $(RUNS),full) $(BENCH_ARGS) \
	  +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_DIR)/logs/$(or $(RUNS),full).4state.log
