BENCH_DIR := build/bench
BENCH_BINARY := $(BENCH_DIR)/Vlsu_tb
BENCH_SOURCES := tb/lsu_tb_ref.sv tb/lsu_tb_traffic.sv tb/lsu_tb.sv
BENCH_PERIOD_NS := 0.943
BENCH_RUNS := workload latency rates formats random:1 random:2 hazards oneline core_reset \
              reg_reset registers resets

.PHONY: bench bench-build

bench: $(BENCH_BINARY)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=1; \
	  case $$run in *:*) seed=$${run#*:};; esac; \
	  log=$(BENCH_DIR)/$$test-$$seed.log; \
	  timeout 120 ./$(BENCH_BINARY) +verilator+quiet +test=$$test +seed=$$seed \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^FIGURE ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "pass $$test seed $$seed"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test seed $$seed ($$log)"; \
	    grep -m 5 "BENCH FAIL" $$log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) $(wildcard rtl/*.v rtl/*.vh tb/models/*.v)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Irtl -Itb/models -j 3 \
	  --top-module lsu_tb -Mdir $(BENCH_DIR)/obj -o ../Vlsu_tb $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; false)
