# Release 1.8: testbench runs and vector checks of the symmetric LLR clamp
#
# The testbench of release 1.8 is a copy of tb/t2_comb_demap_tb.sv with eco/t2_comb_demap_tb_llr.patch, which
# also fails on any LLR of -32 on llr_data. It plays the vector sets of the release's testbench, with each set
# whose LLRs reach -32 replaced by its eco_llr_ set (the same stimulus, written by the model with the symmetric
# clamp), the saturation scenario eco_llr_saturation and the memory test eco_llr_mbist_late_alias. The release
# 1.5 RTL of the bad cases is the frozen RTL with release 1.5's wrapper patch alone, from the copy in
# $(ECO_LLR_RTL).

ECO_LLR_TB := $(ECO_LLR)/tb/t2_comb_demap_tb.sv
ECO_LLR_TB_PATCH := eco/t2_comb_demap_tb_llr.patch
ECO_LLR_BENCH_DIR := $(ECO_LLR)/bench
ECO_LLR_BENCH_PROGRAM := $(ECO_LLR_BENCH_DIR)/obj/bench
ECO_LLR_BENCH_CHECK15_DIR := $(ECO_LLR)/bench_check15
ECO_LLR_BENCH_CHECK15_PROGRAM := $(ECO_LLR_BENCH_CHECK15_DIR)/obj/bench
ECO_LLR_BENCH_RELEASE15_DIR := $(ECO_LLR)/bench_release15
ECO_LLR_BENCH_RELEASE15_PROGRAM := $(ECO_LLR_BENCH_RELEASE15_DIR)/obj/bench
ECO_LLR_BENCH_CHECKS := $(ECO_LLR)/bench_checks
ECO_LLR_BENCH_SOURCES := tb/sram_fault_pkg.sv tb/sram_macro_model.sv tb/files.f rtl/files.f $(wildcard rtl/*.sv rtl/*.svh)

# the release's vector sets whose LLRs reach -32, each replaced by its eco_llr_ set
ECO_LLR_SOURCES := workload ret_protocol reset_core reset_ring reset_both update_traffic deep_fade mutant_cases \
  mbist_clean mbist_faults mbist_reset mbist_traffic
ECO_LLR_BENCH_TESTS ?= pair_order pair_errors stored_faults $(addprefix eco_llr_,$(ECO_LLR_SOURCES)) eco_llr_saturation \
  eco_llr_mbist_late_alias
ECO_LLR_BENCH_SHORT_TESTS ?= eco_llr_saturation eco_llr_workload eco_llr_deep_fade eco_llr_reset_both eco_llr_mutant_cases
ECO_LLR_BENCH_SHORT_SECONDS := 300

# The release's testbench (tb/bench.mk) plays every set in tests/cases; the eco_llr_ sets are release 1.8's.
BENCH_TESTS := $(filter-out eco_llr_%,$(BENCH_TESTS))

.PHONY: eco-llr-tb eco-llr-bench eco-llr-bench-short eco-llr-bench-one eco-llr-bench-bad
.PHONY: eco-llr-tb-patch-check eco-llr-tb-patch-check-case eco-llr-vectors-check eco-llr-vectors-check-case

# Testbench copy with the LLR range check
eco-llr-tb: $(ECO_LLR_TB)

$(ECO_LLR_TB): tb/t2_comb_demap_tb.sv $(ECO_LLR_TB_PATCH)
	@mkdir -p $(@D)
	patch --quiet --no-backup-if-mismatch -p1 -o - tb/t2_comb_demap_tb.sv < $(ECO_LLR_TB_PATCH) > $@.next
	mv $@.next $@

# File lists
# The patched testbench on the patched RTL; the patched and the release's testbench on release 1.5's RTL.
$(ECO_LLR_BENCH_DIR)/files.f: $(ECO_LLR)/tb_files.f
	@mkdir -p $(@D)
	sed 's|^tb/t2_comb_demap_tb.sv$$|$(ECO_LLR_TB)|' $< > $@
	@grep -qx '$(ECO_LLR_TB)' $@ || { echo "eco-llr-bench: $< names no tb/t2_comb_demap_tb.sv"; exit 1; }

$(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f: rtl/files.f
	@mkdir -p $(@D)
	sed 's|^rtl/sram_2p_512x32.sv$$|$(ECO_LLR_RTL)/sram_2p_512x32.sv|' $< > $@
	@grep -qx '$(ECO_LLR_RTL)/sram_2p_512x32.sv' $@ || { echo "eco-llr-bench: rtl/files.f names no rtl/sram_2p_512x32.sv"; exit 1; }
	@! grep -q 'eco_llr/rtl/dm_llr.sv' $@ || { echo "eco-llr-bench: release 1.5's file list names the patched dm_llr"; exit 1; }

$(ECO_LLR_BENCH_CHECK15_DIR)/files.f: tb/files.f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f
	@mkdir -p $(@D)
	sed -e 's|^-f rtl/files.f$$|-f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f|' -e 's|^tb/t2_comb_demap_tb.sv$$|$(ECO_LLR_TB)|' $< > $@
	@test "$$(grep -c -x -e '-f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f' -e '$(ECO_LLR_TB)' $@)" = 2 \
	  || { echo "eco-llr-bench: tb/files.f does not read rtl/files.f and tb/t2_comb_demap_tb.sv"; exit 1; }

$(ECO_LLR_BENCH_RELEASE15_DIR)/files.f: tb/files.f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f
	@mkdir -p $(@D)
	sed 's|^-f rtl/files.f$$|-f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f|' $< > $@
	@grep -qx -- '-f $(ECO_LLR_BENCH_RELEASE15_DIR)/rtl_files.f' $@ || { echo "eco-llr-bench: tb/files.f does not read rtl/files.f"; exit 1; }

# Build each testbench with the kit's memory and clock gate models
# $(1) is the folder and $(2) the file list.
define eco_llr_build
	mkdir -p $(1)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  --top-module t2_comb_demap_tb --Mdir $(1)/obj -o bench -f $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }
endef

$(ECO_LLR_BENCH_PROGRAM): $(ECO_LLR_BENCH_DIR)/files.f $(ECO_LLR_TB) $(ECO_LLR)/files.f $(ECO_LLR_RTL)/sram_2p_512x32.sv \
  $(ECO_LLR_RTL)/dm_llr.sv $(ECO_LLR_BENCH_SOURCES)
	$(call eco_llr_build,$(ECO_LLR_BENCH_DIR),$(ECO_LLR_BENCH_DIR)/files.f)

$(ECO_LLR_BENCH_CHECK15_PROGRAM): $(ECO_LLR_BENCH_CHECK15_DIR)/files.f $(ECO_LLR_TB) $(ECO_LLR_RTL)/sram_2p_512x32.sv \
  $(ECO_LLR_BENCH_SOURCES)
	$(call eco_llr_build,$(ECO_LLR_BENCH_CHECK15_DIR),$(ECO_LLR_BENCH_CHECK15_DIR)/files.f)

$(ECO_LLR_BENCH_RELEASE15_PROGRAM): $(ECO_LLR_BENCH_RELEASE15_DIR)/files.f tb/t2_comb_demap_tb.sv $(ECO_LLR_RTL)/sram_2p_512x32.sv \
  $(ECO_LLR_BENCH_SOURCES)
	$(call eco_llr_build,$(ECO_LLR_BENCH_RELEASE15_DIR),$(ECO_LLR_BENCH_RELEASE15_DIR)/files.f)

# Run tests and fail if any run fails, or if they take longer than a limit
# $(1) is the program, $(2) the tests and $(3) the limit in seconds, 0 for none; each run's log goes beside
# the program's folder. A run without the range check's count fails, and so does an eco_llr_ run in which
# the check saw no LLR.
define eco_llr_runs
	@failed=""; \
	first=$$(date +%s); \
	for test in $(2); do \
	  log=$(dir $(patsubst %/,%,$(dir $(1))))$$test.log; \
	  start=$$(date +%s); \
	  $(1) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $$log 2>&1; \
	  checked=$$(sed -n 's/.*: \([0-9]*\) LLRs checked against \[-31, 31\]$$/\1/p' $$log | head -1); \
	  if [ -z "$$checked" ]; then \
	    echo "$$test: FAIL, the range check reported no count, see $$log"; failed="$$failed $$test"; \
	  elif [ "$$checked" = 0 ] && [ "$${test#eco_llr_}" != "$$test" ]; then \
	    echo "$$test: FAIL, the range check saw no LLR, see $$log"; failed="$$failed $$test"; \
	  elif grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "$$test: pass ($$checked LLRs checked against [-31, 31], $$(($$(date +%s) - start)) s)"; \
	  else \
	    echo "$$test: FAIL, see $$log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	seconds=$$(($$(date +%s) - first)); \
	echo "$@: $(words $(2)) tests in $$seconds s"; \
	if [ $(3) -gt 0 ] && [ $$seconds -gt $(3) ]; then echo "$@: FAIL, over the limit of $(3) s"; exit 1; fi; \
	test -z "$$failed"
endef

# every test of release 1.8 on the patched RTL
eco-llr-bench: $(ECO_LLR_BENCH_PROGRAM)
	$(call eco_llr_runs,$(ECO_LLR_BENCH_PROGRAM),$(ECO_LLR_BENCH_TESTS),0)

# a few of them, within a time limit, for CI
eco-llr-bench-short: $(ECO_LLR_BENCH_PROGRAM)
	$(call eco_llr_runs,$(ECO_LLR_BENCH_PROGRAM),$(ECO_LLR_BENCH_SHORT_TESTS),$(ECO_LLR_BENCH_SHORT_SECONDS))

# run one test of release 1.8
eco-llr-bench-one: $(ECO_LLR_BENCH_PROGRAM)
	$(ECO_LLR_BENCH_PROGRAM) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21

# Bad cases of the testbench
# Release 1.5's RTL gives -32 where release 1.8's vectors expect -31: the release's testbench must fail on
# llr_data for the saturation scenario and the workload. The patched testbench must fail on release 1.5's RTL
# with the saturation scenario's vectors at the full clamp, which that RTL meets: every report is then the
# range check's, first in llr_data[5:0].
eco-llr-bench-bad: $(ECO_LLR_BENCH_RELEASE15_PROGRAM) $(ECO_LLR_BENCH_CHECK15_PROGRAM)
	@failed=""; \
	for run in 1.5:eco_llr_saturation 1.5:eco_llr_workload 1.8:eco_llr_saturation_full; do \
	  test=$${run#*:}; \
	  case $$run in \
	    1.5:*) program=$(ECO_LLR_BENCH_RELEASE15_PROGRAM); log=$(ECO_LLR_BENCH_RELEASE15_DIR)/$$test.log; \
	           expected="llr_data expected [0-9a-f]*, actual" ;; \
	    1.8:*) program=$(ECO_LLR_BENCH_CHECK15_PROGRAM); log=$(ECO_LLR_BENCH_CHECK15_DIR)/$$test.log; \
	           expected="LLR of -32 in llr_data\[5:0\] (bit 0 of the symbol), outside \[-31, 31\]" ;; \
	  esac; \
	  $$program +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+21 > $$log 2>&1; \
	  if ! grep -q '^BENCH FAIL$$' $$log || ! grep -q "$$expected" $$log; then \
	    echo "$$test on release 1.5's RTL: NOT refused as expected, see $$log"; failed="$$failed $$test"; \
	  elif [ $${run%%:*} = 1.8 ] && grep '%Error' $$log | grep -qv 'LLR of -32 in llr_data'; then \
	    echo "$$test on release 1.5's RTL: refused, but not by the range check alone, see $$log"; failed="$$failed $$test"; \
	  else \
	    echo "$$test on release 1.5's RTL with release $${run%%:*}'s testbench: fails as expected: $$(grep -m1 "$$expected" $$log | sed 's/.*Assertion failed in [^:]*: //')"; \
	  fi; \
	done; \
	test -z "$$failed"

# Vector checks
# Each eco_llr_ set must equal its release set line for line, but for every LLR of -32, which is -31. The
# saturation scenario at the full clamp must give -32 in every field of every constellation.
eco-llr-vectors-check:
	@mkdir -p $(ECO_LLR_BENCH_CHECKS)
	@failed=""; \
	for name in $(ECO_LLR_SOURCES); do \
	  echo "== $$name"; \
	  python3 scripts/llr_floor_counts.py tests/cases/$$name.vec --symmetric tests/cases/eco_llr_$$name.vec \
	    > $(ECO_LLR_BENCH_CHECKS)/vectors_$$name.log 2>&1 || failed="$$failed $$name"; \
	  grep -E '^(FAIL|PASS)|LLRs of -32$$' $(ECO_LLR_BENCH_CHECKS)/vectors_$$name.log; \
	done; \
	echo "== saturation"; \
	python3 scripts/llr_floor_counts.py tests/cases/eco_llr_saturation_full.vec --every-field \
	  --symmetric tests/cases/eco_llr_saturation.vec || failed="$$failed saturation"; \
	test -z "$$failed" || { echo "eco-llr-vectors-check: FAIL:$$failed"; exit 1; }

# The count must refuse the workload, whose LLRs of -32 miss four fields
eco-llr-vectors-check-case:
	@echo "== llr_floor_counts on tests/cases/workload.vec, expected to fail"
	@mkdir -p $(ECO_LLR_BENCH_CHECKS)
	@if python3 scripts/llr_floor_counts.py tests/cases/workload.vec --every-field > $(ECO_LLR_BENCH_CHECKS)/vectors_case.log 2>&1; then \
	  cat $(ECO_LLR_BENCH_CHECKS)/vectors_case.log; echo "eco-llr-vectors-check-case: the count passed the workload"; exit 1; fi
	@grep '^FAIL no LLR of -32 in' $(ECO_LLR_BENCH_CHECKS)/vectors_case.log
	@echo "eco-llr-vectors-check-case: refused as expected"

# Testbench patch check
# The patch must still apply to the release's testbench and call its range check, against 6'b100000 in all
# eight fields, once a cycle (make eco-llr-patch-check checks the RTL patches). ECO_LLR_TB_PATCH_CHECKED names
# another patch for the bad case.
ECO_LLR_TB_PATCH_CHECKED = $(ECO_LLR_TB_PATCH)
ECO_LLR_TB_CHECK_DIR := $(ECO_LLR_BENCH_CHECKS)/tb_patch

eco-llr-tb-patch-check:
	@mkdir -p $(ECO_LLR_TB_CHECK_DIR)
	patch --quiet --no-backup-if-mismatch -p1 -o - tb/t2_comb_demap_tb.sv < $(ECO_LLR_TB_PATCH_CHECKED) > $(ECO_LLR_TB_CHECK_DIR)/t2_comb_demap_tb.sv
	@test "$$(grep -c -x -F '      check_llr_range(cycle);' $(ECO_LLR_TB_CHECK_DIR)/t2_comb_demap_tb.sv)" = 1 \
	  && grep -q -x -F "  localparam logic [5:0] LLR_EXCLUDED = 6'b100000;" $(ECO_LLR_TB_CHECK_DIR)/t2_comb_demap_tb.sv \
	  && grep -q -x -F '  localparam int LLR_FIELDS = 8;' $(ECO_LLR_TB_CHECK_DIR)/t2_comb_demap_tb.sv \
	  && grep -q -F 'if (llr_data[6 * field +: 6] === LLR_EXCLUDED) begin' $(ECO_LLR_TB_CHECK_DIR)/t2_comb_demap_tb.sv \
	  || { echo "eco-llr-tb-patch-check: FAIL, the testbench patch does not check every llr_data field against 6'b100000 each cycle"; exit 1; }
	@echo "eco-llr-tb-patch-check: the patch applies to tb/t2_comb_demap_tb.sv, and the copy checks the eight llr_data fields each cycle"

# The check must refuse a testbench patch whose range check is never called
eco-llr-tb-patch-check-case:
	@echo "== eco-llr-tb-patch-check on eco/cases/llr_tb_range_check_not_called.patch, expected to fail"
	@mkdir -p $(ECO_LLR_BENCH_CHECKS)
	@if $(MAKE) --no-print-directory eco-llr-tb-patch-check ECO_LLR_TB_PATCH_CHECKED=eco/cases/llr_tb_range_check_not_called.patch \
	  > $(ECO_LLR_BENCH_CHECKS)/tb_patch_check_case.log 2>&1; then \
	  cat $(ECO_LLR_BENCH_CHECKS)/tb_patch_check_case.log; echo "eco-llr-tb-patch-check-case: the check passed a wrong patch"; exit 1; fi
	@grep FAIL $(ECO_LLR_BENCH_CHECKS)/tb_patch_check_case.log
	@echo "eco-llr-tb-patch-check-case: refused as expected"
