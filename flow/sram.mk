# SRAM enables, their equivalence bad case and the power estimate
#
# The SRAM wrapper drives A_WEN with the write enable and B_REN with the read enable, on the nets of A_MEN and
# B_MEN, so that an idle port has MEN, WEN and REN all 0. These targets check that on the final netlist, and
# estimate the power that the sign-off command's analysis understates with WEN or REN on MEN's net
# (signoff/pending). They read the build folder of the variant that GRADE selects.

SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
SRAM_INSTANCES := $(foreach s,e0 e1 e2 p0 p1,pb_store.sram_$(s).macro)
SIGNOFF_RUN := $(BUILD)/signoff/$(TOP)$(if $(filter 135,$(GRADE)),_135)

.PHONY: enables enables-case enables-equiv-case power power-case

# A_WEN with A_MEN and B_REN with B_MEN on one net, at every SRAM of the final netlist
enables: $(PNR)/6_final.odb
	@mkdir -p $(CHECKS)
	python3 scripts/check_sram_enables.py $(PNR)/6_final.v | tee $(CHECKS)/enables.txt

# The check must refuse a netlist whose P1 has A_WEN tied to 1
# The case's netlist names the derivative's SRAM; a copy names the SRAM of the variant that GRADE selects.
enables-case:
	@echo "== check_sram_enables on tests/cases/sram_enables_tied.v with $(SRAM_MASTER), expected to fail"
	@mkdir -p $(CHECKS)
	@sed 's/RM_IHPSG13_2P_1024x32_c2_bm_bist/$(SRAM_MASTER)/g' tests/cases/sram_enables_tied.v > $(CHECKS)/sram_enables_tied.v
	@grep -q '$(SRAM_MASTER) ' $(CHECKS)/sram_enables_tied.v || { echo "enables-case: the case names no $(SRAM_MASTER)"; exit 1; }
	@if python3 scripts/check_sram_enables.py $(CHECKS)/sram_enables_tied.v > $(CHECKS)/enables_case.txt 2>&1; then \
	  cat $(CHECKS)/enables_case.txt; echo "enables-case: the check passed a tied A_WEN"; exit 1; fi
	@grep -F 'FAIL pb_store.sram_p1.macro: A_MEN' $(CHECKS)/enables_case.txt
	@echo "enables-case: refused as expected"

# The equivalence proof's layout job must fail on the final netlist with P0's A_WEN put on the tie-high net
# beside A_DLY: a copy of the last layout job of make equiv reads the changed netlist, and only exit 1 (not
# equivalent) counts.
ENABLES_EQUIV_CASE := $(EQUIV)/layout_enables_case
enables-equiv-case:
	@echo "== equiv with pb_store.sram_p0.macro/A_WEN on its tie, expected to differ"
	@test -s $(EQUIV)/layout/job.yaml || { echo "enables-equiv-case: run make equiv first"; exit 1; }
	@rm -rf $(ENABLES_EQUIV_CASE)
	@mkdir -p $(ENABLES_EQUIV_CASE)/in
	@cp $(EQUIV)/layout/in/synth.v $(ENABLES_EQUIV_CASE)/in/
	@cp $(EQUIV)/layout/job.yaml $(ENABLES_EQUIV_CASE)/job.yaml
	python3 scripts/tie_pin.py $(EQUIV)/layout/in/placed.v $(ENABLES_EQUIV_CASE)/in/placed.v 'pb_store.sram_p0.macro' A_WEN A_DLY
	@start=$$(date +%s); cd "$$(realpath $(ENABLES_EQUIV_CASE))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  code=$$(cat exit_code); grep -o 'Verdict: .*' run.log | cut -c1-240; \
	  if [ "$$code" != 1 ]; then echo "enables-equiv-case: the job ended with exit $$code, not 1, see $(ENABLES_EQUIV_CASE)"; exit 1; fi; \
	  echo "enables-equiv-case: the netlist with A_WEN on its tie was found not equivalent in $$(($$(date +%s) - start)) s, as expected"

# Power on the workload: the sign-off command's figures by group, and the project's estimate with the SRAM
# correction (scripts/sram_idle_power.py); POWER_LIMIT, where set, is the configuration's limit in mW
POWER_ESTIMATE = python3 scripts/sram_idle_power.py --liberty $(SRAM_LIBERTY) --srams $(SRAM_INSTANCES)
power:
	@mkdir -p $(CHECKS)
	$(POWER_ESTIMATE) --activity $(SIGNOFF_RUN)/activity/activity.tcl --measured $(SIGNOFF_RUN)/report.json \
	  $(if $(POWER_LIMIT),--limit $(POWER_LIMIT)) | tee $(CHECKS)/power.txt

# The estimate must refuse a run whose corrected power is over a limit
power-case:
	@echo "== power on tests/cases/power_report_over.json with a limit of 126 mW, expected to fail"
	@mkdir -p $(CHECKS)
	@if $(POWER_ESTIMATE) --activity $(SIGNOFF_RUN)/activity/activity.tcl --measured tests/cases/power_report_over.json \
	  --limit 126 > $(CHECKS)/power_case.txt 2>&1; then \
	  cat $(CHECKS)/power_case.txt; echo "power-case: the estimate passed a run over the limit"; exit 1; fi
	@grep FAIL $(CHECKS)/power_case.txt
	@echo "power-case: refused as expected"
