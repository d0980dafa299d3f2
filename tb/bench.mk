# Bench of mkv_top on the RTL with Verilator

BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vmkv_tb
BENCH_RTL = $(if $(wildcard rtl/files.txt),$(shell grep -v '^\s*\(#\|$$\)' rtl/files.txt),$(shell jq -r '.files[]' design.json))
BENCH_SOURCES = $(shell jq -r '.bench.files[]' design.json)
BENCH_MACROS = $(wildcard tb/macros/*.sv)
BENCH_PERIOD ?= 0.888

.PHONY: bench bench-build bench-negative

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) design.json
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module mkv_tb -Mdir $(BENCH_DIR)/obj -o Vmkv_tb \
	  $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Run every entry of the bench's plusargs and fail if any run fails
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@jq -r '.bench.plusargs[]' design.json > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(abspath $(BENCH_BIN)) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf 'PASS  %-22s %6d ms\n' "$$name" "$$milliseconds"; \
	  else \
	    printf 'FAIL  %-22s %6d ms  %s\n' "$$name" "$$milliseconds" "$$log"; failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# Negative runs: each named run, or phase of a run (run/phase), must fail with an error that holds
# the given word, on an RTL copy that tests/cases breaks for it
PYTHON ?= python3
BENCH_NEGATIVE := ready_paused:one_lane/random_qp:turned list_passed_by_hit:races/append_fill:got \
  fill_delayed:races/append_fill:took config_early:resets:cross status_fresh:ring:newer \
  redirect_region_kept:races:got replay_room_short:full:room queue_entry_early:one_lane:got \
  config_open_loop:ring/after_reset:missing config_open_loop:ring/last_update:remote \
  config_owed_stuck:ring/update_timing:old status_acknowledge_kept:ring/status_cleared:transfer

bench-negative:
	@failed=0; \
	for item in $(BENCH_NEGATIVE); do \
	  case=$${item%%:*}; rest=$${item#*:}; label=$${rest%%:*}; run=$${label%%/*}; word=$${rest#*:}; \
	  out=$(abspath $(BENCH_DIR))/cases/$$case; mkdir -p $$out; \
	  echo "bench-negative: $$case, $$label of +test=$$run must fail"; \
	  if ! $(PYTHON) tests/cases/$$case.py --files rtl/files.txt --out $$out/rtl > $$out/case.log 2>&1; then \
	    cat $$out/case.log; printf 'FAIL  %-22s the RTL copy was not made\n' "$$case"; failed=1; continue; \
	  fi; \
	  if ! $(MAKE) --no-print-directory bench-build BENCH_DIR=$$out BENCH_RTL="$$(tr '\n' ' ' < $$out/rtl/files.txt)"; then \
	    printf 'FAIL  %-22s the bench was not built\n' "$$case"; failed=1; continue; \
	  fi; \
	  $$out/obj/Vmkv_tb +test=$$run +period_ns=$(BENCH_PERIOD) > $$out/run.log 2>&1; \
	  error=$$(grep -F "ERROR $$label, " $$out/run.log | grep -m 1 -e "$$word" || true); \
	  if [ "$$(grep -v '^- ' $$out/run.log | tail -n 1)" = "BENCH FAIL" ] && [ -n "$$error" ]; then \
	    printf 'PASS  %-22s %s fails: %s\n' "$$case" "$$label" "$$error"; \
	  else \
	    printf 'FAIL  %-22s %s did not fail as it must, see %s\n' "$$case" "$$label" "$$out/run.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
