# ==============================================================================
# bench.mk  Testbench builds, runs and scenario files
# ==============================================================================

PYTHON       ?= python3
FLOW_HOME    ?= /opt/orfs/flow
VERILATOR    := verilator
BENCH_BUILD  := build/tb
BENCH_CELLS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_LIMIT  := timeout 600

# RTL in the order of design.json, the macro models after it
BENCH_RTL    := $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"]))' 2>/dev/null || \
                  echo rtl/ahq_pkg.sv $(filter-out rtl/ahq_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_MODELS := $(wildcard models/*.sv)
BENCH_FILES  := tb/ahq_bench.sv tb/ahq_tb.sv
BENCH_WIRING := tb/ahq_tb_wiring.svh

# Runs as listed in design.json
BENCH_RUNS := \
  "+test=workload" \
  "+test=lists" \
  "+test=prune" \
  "+test=terminate" \
  "+test=malformed" \
  "+test=backpressure" \
  "+test=apb" \
  "+test=reset_traffic" \
  "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7" \
  "+test=random1 +seed=1" \
  "+test=random2 +seed=2" \
  "+test=keys256"

# Runs of the extra bench in the top's sign-off configuration
BENCH_EXTRA_RUNS := \
  "+test=keys256_stress" \
  "+test=keys256_reset" \
  "+test=reopen_finish"

BENCH_VFLAGS := --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
                --timescale 1ns/1ps -v $(BENCH_CELLS)

.PHONY: bench bench-build bench-extra bench-slices4 bench-draws bench-draws-slices4 bench-keys256 bench-fourstate cases \
        cases-check

# ------------------------------------------------------------------------------
# Scenario files
# ------------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BENCH_BUILD)/cases
	$(PYTHON) model/gen_cases.py --out $(BENCH_BUILD)/cases
	diff -r -q tests/cases $(BENCH_BUILD)/cases

# ------------------------------------------------------------------------------
# Sign-off bench in Verilator, every run
# ------------------------------------------------------------------------------
$(BENCH_BUILD)/ahq_tb/ahq_tb: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(BENCH_WIRING)
	mkdir -p $(BENCH_BUILD)/ahq_tb
	$(VERILATOR) $(BENCH_VFLAGS) --top-module ahq_tb -Mdir $(BENCH_BUILD)/ahq_tb -o ahq_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_BUILD)/ahq_tb.build.log 2>&1

bench-build: $(BENCH_BUILD)/ahq_tb/ahq_tb

# Every run of a list on one testbench binary, with its time and figures
define run_bench
	mkdir -p $(BENCH_BUILD)/logs
	@failed=0; total_start=$$(date +%s%N); \
	for run in $(1); do \
	  name=$$(echo "$$run" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_BUILD)/logs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_LIMIT) $(2) $$run +period_ns=0.847 > $$log 2>&1; \
	  status=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-60s PASS %7d ms\n' "$$name" $$ms; \
	  else \
	    printf '%-60s FAIL %7d ms (%s)\n' "$$name" $$ms "$$last"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	echo "all runs $$(( ($$(date +%s%N) - total_start) / 1000000 )) ms"; \
	exit $$failed
endef

bench: $(BENCH_BUILD)/ahq_tb/ahq_tb
	$(call run_bench,$(BENCH_RUNS),$(BENCH_BUILD)/ahq_tb/ahq_tb +verilator+seed+1)

bench-extra: $(BENCH_BUILD)/ahq_tb/ahq_tb
	$(call run_bench,$(BENCH_EXTRA_RUNS),$(BENCH_BUILD)/ahq_tb/ahq_tb +verilator+seed+1)

# ------------------------------------------------------------------------------
# Runs with four slices (not part of the sign-off bench)
# ------------------------------------------------------------------------------
SLICES4_RUNS := \
  "+test=slices4" \
  "+test=offer_order_slices4"

$(BENCH_BUILD)/slices4/ahq_tb_slices4: $(BENCH_RTL) $(BENCH_MODELS) tb/ahq_bench.sv tb/ahq_tb_slices4.sv $(BENCH_WIRING)
	mkdir -p $(BENCH_BUILD)/slices4
	$(VERILATOR) $(BENCH_VFLAGS) --top-module ahq_tb_slices4 -Mdir $(BENCH_BUILD)/slices4 -o ahq_tb_slices4 \
	  $(BENCH_RTL) $(BENCH_MODELS) tb/ahq_bench.sv tb/ahq_tb_slices4.sv > $(BENCH_BUILD)/slices4.build.log 2>&1

bench-slices4: $(BENCH_BUILD)/slices4/ahq_tb_slices4
	$(call run_bench,$(SLICES4_RUNS),$(BENCH_BUILD)/slices4/ahq_tb_slices4)

# ------------------------------------------------------------------------------
# The workload's figures over DRAWS draws of its distances, keys and shader
# latencies, with six and with four slices (not part of the sign-off bench)
# ------------------------------------------------------------------------------
DRAWS ?= 16

bench-draws: $(BENCH_BUILD)/ahq_tb/ahq_tb
	rm -rf $(BENCH_BUILD)/draws/slices6
	$(PYTHON) scripts/bench_draws.py --binary $(BENCH_BUILD)/ahq_tb/ahq_tb --slices 6 --draws $(DRAWS) \
	  --out $(BENCH_BUILD)/draws/slices6

bench-draws-slices4: $(BENCH_BUILD)/slices4/ahq_tb_slices4
	rm -rf $(BENCH_BUILD)/draws/slices4
	$(PYTHON) scripts/bench_draws.py --binary $(BENCH_BUILD)/slices4/ahq_tb_slices4 --slices 4 --draws $(DRAWS) \
	  --out $(BENCH_BUILD)/draws/slices4

# ------------------------------------------------------------------------------
# Many-keys run alone
# ------------------------------------------------------------------------------
bench-keys256: $(BENCH_BUILD)/ahq_tb/ahq_tb
	mkdir -p $(BENCH_BUILD)/logs
	$(BENCH_LIMIT) $(BENCH_BUILD)/ahq_tb/ahq_tb +verilator+seed+1 +test=keys256 +period_ns=0.847 \
	  > $(BENCH_BUILD)/logs/keys256.log 2>&1
	grep '^FIGURE' $(BENCH_BUILD)/logs/keys256.log
	test "$$(grep -v '^- ' $(BENCH_BUILD)/logs/keys256.log | tail -1)" = "BENCH PASS"

# ------------------------------------------------------------------------------
# Four-state run in the simulator: no unknown control output after a reset
# ------------------------------------------------------------------------------
bench-fourstate: $(BENCH_RTL) $(BENCH_MODELS) tb/ahq_tb_xcheck.sv $(BENCH_WIRING)
	mkdir -p $(BENCH_BUILD)/fourstate
	cd $(BENCH_BUILD)/fourstate && $(BENCH_LIMIT) $(SIM) --timescale 1ns/1ps +incdir+$(CURDIR) \
	  $(addprefix $(CURDIR)/,$(BENCH_RTL) $(BENCH_MODELS) tb/ahq_tb_xcheck.sv) -v $(BENCH_CELLS) \
	  --top-module ahq_tb_xcheck > run.log 2>&1; \
	  status=$$?; tail -5 run.log; test $$status -eq 0 && grep -q '^FOURSTATE PASS' run.log
