# Testbench runs in Verilator

BENCH_DIR := build/bench/local
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_TESTS ?= $(sort $(patsubst tests/cases/%.len,%,$(wildcard tests/cases/*.len)))
BENCH_PERIOD_NS ?= 8.333
TEST ?= workload

.PHONY: bench bench-one bench-four-state

# build the bench with the kit's memory and clock gate models
$(BENCH_PROGRAM): tb/t2_comb_demap_tb.sv tb/files.f rtl/files.f $(wildcard rtl/*.sv rtl/*.svh)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module t2_comb_demap_tb --Mdir $(BENCH_DIR)/obj -o bench -f tb/files.f > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# run one test, listing up to the bench's 20 errors
# Verilator stops at the first $error unless its error limit is raised.
bench-one: $(BENCH_PROGRAM)
	$(BENCH_PROGRAM) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21

# run every test in tests/cases and fail if any run fails
bench: $(BENCH_PROGRAM)
	@failed=""; \
	for test in $(BENCH_TESTS); do \
	  $(BENCH_PROGRAM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$test.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL, see $(BENCH_DIR)/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed"

# run one test in the four-state simulator, whose command line the tool settings give
bench-four-state:
	@test -n "$(FOUR_STATE_RUN)" || { echo "FOUR_STATE_RUN is not set in the tool settings"; exit 1; }
	$(FOUR_STATE_RUN) +test=$(TEST)
