# Testbench runs in Verilator

BENCH_DIR := build/bench/local
BENCH_PROGRAM := $(BENCH_DIR)/obj/bench
BENCH_BAD_TESTS := stored_faults_unseen stored_faults_misnamed stored_faults_unlisted stored_faults_garbled mbist_fault_moved
BENCH_RANGE_BAD_TESTS := llr_saturation_full
BENCH_TESTS ?= $(filter-out $(BENCH_BAD_TESTS) $(BENCH_RANGE_BAD_TESTS) pb1024_%,$(sort $(patsubst tests/cases/%.len,%,$(wildcard tests/cases/*.len))))
BENCH_PERIOD_NS ?= 8.333
TEST ?= workload

.PHONY: bench bench-one bench-bad bench-four-state

# build the bench with the kit's memory and clock gate models
$(BENCH_PROGRAM): tb/t2_comb_demap_tb.sv tb/sram_fault_pkg.sv tb/sram_macro_model.sv tb/files.f rtl/files.f $(wildcard rtl/*.sv rtl/*.svh)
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

# The LLR range check's bad case: a bench on a copy of the RTL whose symmetric clamp in dm_llr is undone by
# tests/cases/llr_clamp_undone.patch. It plays llr_saturation_full, whose expected LLRs of -32 that RTL meets, so
# the range check must be the only report.
BENCH_RANGE_DIR := build/bench/llr_clamp_undone
BENCH_RANGE_PROGRAM := $(BENCH_RANGE_DIR)/obj/bench
BENCH_RANGE_PATCH := tests/cases/llr_clamp_undone.patch
BENCH_RANGE_EXPECTED := LLR of -32 in llr_data\[[0-9]*:[0-9]*\] (bit [0-7] of the symbol), outside \[-31, 31\]

# copy the RTL, undo the clamp and check that the copy's function symmetric passes its input unchanged
$(BENCH_RANGE_DIR)/rtl/files.f: rtl/files.f $(wildcard rtl/*.sv rtl/*.svh) $(BENCH_RANGE_PATCH)
	rm -rf $(BENCH_RANGE_DIR)/rtl
	mkdir -p $(BENCH_RANGE_DIR)/rtl
	cp rtl/*.sv rtl/*.svh $(BENCH_RANGE_DIR)/rtl/
	patch --quiet --no-backup-if-mismatch -p1 -d $(BENCH_RANGE_DIR) < $(BENCH_RANGE_PATCH)
	@grep -qx '    symmetric = llr;' $(BENCH_RANGE_DIR)/rtl/dm_llr.sv \
	  || { echo "bench-bad: $(BENCH_RANGE_PATCH) does not undo the clamp in dm_llr's function symmetric"; exit 1; }
	sed -e 's|rtl/|$(BENCH_RANGE_DIR)/rtl/|' -e 's|^+incdir+rtl$$|+incdir+$(BENCH_RANGE_DIR)/rtl|' rtl/files.f > $@.next
	@test "$$(grep -c '$(BENCH_RANGE_DIR)/rtl' $@.next)" = "$$(grep -c 'rtl/\|^+incdir+rtl$$' rtl/files.f)" \
	  || { echo "bench-bad: the copy's file list does not name the copied RTL"; exit 1; }
	mv $@.next $@

$(BENCH_RANGE_DIR)/files.f: tb/files.f $(BENCH_RANGE_DIR)/rtl/files.f
	sed 's|^-f rtl/files.f$$|-f $(BENCH_RANGE_DIR)/rtl/files.f|' tb/files.f > $@.next
	@grep -qx -- '-f $(BENCH_RANGE_DIR)/rtl/files.f' $@.next || { echo "bench-bad: tb/files.f does not read rtl/files.f"; exit 1; }
	mv $@.next $@

$(BENCH_RANGE_PROGRAM): $(BENCH_RANGE_DIR)/files.f tb/t2_comb_demap_tb.sv tb/sram_fault_pkg.sv tb/sram_macro_model.sv
	mkdir -p $(BENCH_RANGE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module t2_comb_demap_tb --Mdir $(BENCH_RANGE_DIR)/obj -o bench -f $(BENCH_RANGE_DIR)/files.f \
	  > $(BENCH_RANGE_DIR)/build.log 2>&1 || { tail -20 $(BENCH_RANGE_DIR)/build.log; exit 1; }

# run every bad input and fail unless the bench refuses it with the expected report line
# The range check's bad case must fail with the range check's report and no other.
bench-bad: $(BENCH_PROGRAM) $(BENCH_RANGE_PROGRAM)
	@failed=""; \
	for test in $(BENCH_BAD_TESTS); do \
	  case $$test in \
	    stored_faults_unseen) expected="cmb_valid expected 1, actual 0" ;; \
	    stored_faults_misnamed) expected="0 SRAM models took the 1 faults" ;; \
	    stored_faults_unlisted) expected="marks a fault that the fault list does not give" ;; \
	    stored_faults_garbled) expected="fault 0 cannot be read" ;; \
	    mbist_fault_moved) expected="mbist_fail expected 2, actual 0" ;; \
	  esac; \
	  $(BENCH_PROGRAM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $(BENCH_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $(BENCH_DIR)/$$test.log && grep -q "$$expected" $(BENCH_DIR)/$$test.log; then \
	    echo "$$test: fails as expected: $$(grep -m1 "$$expected" $(BENCH_DIR)/$$test.log)"; \
	  else \
	    echo "$$test: NOT refused, see $(BENCH_DIR)/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	for test in $(BENCH_RANGE_BAD_TESTS); do \
	  log=$(BENCH_RANGE_DIR)/$$test.log; \
	  $(BENCH_RANGE_PROGRAM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $$log 2>&1; \
	  if ! grep -q '^BENCH FAIL$$' $$log || ! grep -q "$(BENCH_RANGE_EXPECTED)" $$log; then \
	    echo "$$test with the clamp undone: NOT refused by the LLR range check, see $$log"; failed="$$failed $$test"; \
	  elif grep -E '%Error|expected [0-9a-fx]*, actual' $$log | grep -qv "$(BENCH_RANGE_EXPECTED)"; then \
	    echo "$$test with the clamp undone: refused, but not by the LLR range check alone, see $$log"; failed="$$failed $$test"; \
	  else \
	    echo "$$test with the clamp undone: fails as expected, $$(grep -c "$(BENCH_RANGE_EXPECTED)" $$log) range reports: $$(grep -m1 -o "cycle [0-9]*: $(BENCH_RANGE_EXPECTED)" $$log)"; \
	  fi; \
	done; \
	test -z "$$failed"

# run one test in the four-state simulator, whose command line the tool settings give
bench-four-state:
	@test -n "$(FOUR_STATE_RUN)" || { echo "FOUR_STATE_RUN is not set in the tool settings"; exit 1; }
	$(FOUR_STATE_RUN) +test=$(TEST)

# Testbench of the 1024-pair derivative
# PAIR_DEPTH_1024 builds the bench around t2_comb_demap_pb1024, from the derivative's RTL (make pb1024-rtl),
# with its own SRAM model. It plays the vector sets that the model writes at 1024 pairs, and the sets whose
# outputs the model gives the same at either depth.
BENCH_PB1024_DIR := build/bench/pb1024
BENCH_PB1024_PROGRAM := $(BENCH_PB1024_DIR)/obj/bench
BENCH_PB1024_RTL := build/pb1024/files.f
BENCH_PB1024_BAD_TESTS := pb1024_stored_faults_unseen pb1024_mbist_alias_moved
BENCH_PB1024_SHARED_TESTS := workload ret_protocol reset_core reset_ring reset_both update_traffic deep_fade stored_faults \
  rounding_cases flag_after_sample llr_saturation
BENCH_PB1024_TESTS ?= $(BENCH_PB1024_SHARED_TESTS) \
  $(filter-out $(BENCH_PB1024_BAD_TESTS),$(sort $(patsubst tests/cases/%.len,%,$(wildcard tests/cases/pb1024_*.len))))

.PHONY: bench-pb1024 bench-pb1024-one bench-pb1024-bad

# build the derivative's bench
$(BENCH_PB1024_PROGRAM): tb/t2_comb_demap_tb.sv tb/sram_fault_pkg.sv tb/sram_macro_model_1024.sv tb/files_pb1024.f $(BENCH_PB1024_RTL)
	mkdir -p $(BENCH_PB1024_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module t2_comb_demap_tb --Mdir $(BENCH_PB1024_DIR)/obj -o bench -f tb/files_pb1024.f > $(BENCH_PB1024_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_PB1024_DIR)/build.log; exit 1; }

# run one test on the derivative
bench-pb1024-one: $(BENCH_PB1024_PROGRAM)
	$(BENCH_PB1024_PROGRAM) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21

# run every test of the derivative and fail if any run fails
bench-pb1024: $(BENCH_PB1024_PROGRAM)
	@failed=""; \
	for test in $(BENCH_PB1024_TESTS); do \
	  $(BENCH_PB1024_PROGRAM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $(BENCH_PB1024_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(BENCH_PB1024_DIR)/$$test.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_PB1024_DIR)/$$test.log; then \
	    echo "$$test: pass"; \
	  else \
	    echo "$$test: FAIL, see $(BENCH_PB1024_DIR)/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed"

# run every bad input of the derivative and fail unless the bench refuses it with the expected report line
bench-pb1024-bad: $(BENCH_PB1024_PROGRAM)
	@failed=""; \
	for test in $(BENCH_PB1024_BAD_TESTS); do \
	  case $$test in \
	    pb1024_stored_faults_unseen) expected="cmb_valid expected 1, actual 0" ;; \
	    pb1024_mbist_alias_moved) expected="mbist_fail expected 0, actual 2" ;; \
	  esac; \
	  $(BENCH_PB1024_PROGRAM) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $(BENCH_PB1024_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $(BENCH_PB1024_DIR)/$$test.log && grep -q "$$expected" $(BENCH_PB1024_DIR)/$$test.log; then \
	    echo "$$test: fails as expected: $$(grep -m1 "$$expected" $(BENCH_PB1024_DIR)/$$test.log)"; \
	  else \
	    echo "$$test: NOT refused, see $(BENCH_PB1024_DIR)/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	test -z "$$failed"
