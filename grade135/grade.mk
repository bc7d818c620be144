# The 135 MHz speed grade t2_comb_demap_135
#
# make GRADE=135 runs the flow's rules in build/g135 with the grade's constraints and settings (Makefile,
# section Speed grade). This file holds the grade's own settings for make and its own targets.

# Synthesis goal of the grade
GRADE_SYNTH_GOAL := balanced

# The grade's design description names its own functional constraints as the flow's
# The bench's clocks stay as the description gives them: the bench runs at 120 MHz, and the grade's limits
# scale its throughput figures by 135/120.
GRADE_DESIGN := build/g135/design.json
$(GRADE_DESIGN): design.json
	@mkdir -p $(@D)
	sed -e 's|"constraints/func.sdc"|"constraints/func_135.sdc"|' $< > $@.next
	@grep -q '"constraints/func_135.sdc"' $@.next || { echo "grade: design.json names no constraints/func.sdc"; exit 1; }
	@mv $@.next $@

# Sign-off run of the layout that the grade's committed views come from
GRADE_VIEW_RUN := r25

# LEF abstract of the grade against the 120 MHz block's
# The grade is a drop-in for the 120 MHz block, so its abstract must match the committed one in outline, pins,
# pin shapes and supply straps. GRADE_VIEWS names another folder of built views.
GRADE_VIEWS ?= build/g135/views
GRADE_CHECKS := build/g135/checks

.PHONY: grade-lef-check grade-lef-check-case

grade-lef-check:
	@mkdir -p $(GRADE_CHECKS)
	python3 scripts/compare_lef.py views/$(TOP).lef $(GRADE_VIEWS)/$(TOP).lef | tee $(GRADE_CHECKS)/lef.txt

# The comparison must refuse an abstract with one pin moved
# It reads only the committed abstract, so it runs on a clean checkout.
grade-lef-check-case:
	@echo "== grade-lef-check on views/$(TOP).lef with tests/cases/lef_pin_moved.sed, expected to fail"
	@mkdir -p $(GRADE_CHECKS)
	@sed -f tests/cases/lef_pin_moved.sed views/$(TOP).lef > $(GRADE_CHECKS)/lef_pin_moved.lef
	@if cmp -s views/$(TOP).lef $(GRADE_CHECKS)/lef_pin_moved.lef; then echo "grade-lef-check-case: the sed script changed nothing"; exit 1; fi
	@code=0; python3 scripts/compare_lef.py views/$(TOP).lef $(GRADE_CHECKS)/lef_pin_moved.lef > $(GRADE_CHECKS)/lef_pin_moved.txt 2>&1 || code=$$?; \
	  if [ $$code != 1 ]; then cat $(GRADE_CHECKS)/lef_pin_moved.txt; echo "grade-lef-check-case: the comparison ended with exit $$code, not 1"; exit 1; fi
	@grep -F 'FAIL pin cin_chan[0]:' $(GRADE_CHECKS)/lef_pin_moved.txt || { cat $(GRADE_CHECKS)/lef_pin_moved.txt; echo "grade-lef-check-case: no finding names cin_chan[0]"; exit 1; }
	@if grep '^FAIL' $(GRADE_CHECKS)/lef_pin_moved.txt | grep -vF 'FAIL pin cin_chan[0]:'; then echo "grade-lef-check-case: findings on other pins"; exit 1; fi
	@echo "grade-lef-check-case: refused as expected"

# Layout, sign-off and own checks of the grade
# Each target runs the flow's rules with GRADE=135, so that every stage, view and check reads the grade's
# folder, constraints and settings.
.PHONY: grade-layout grade-signoff grade-checks grade-equiv grade-power grade-power-case
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=135
GRADE_SIGNOFF := build/g135/signoff/$(TOP)_135

grade-layout:
	$(GRADE_MAKE) $(GRADE_DESIGN) gds views picture

# The sign-off command on the grade's configuration, then the own checks
grade-signoff: grade-layout
	$(SIGNOFF_TOOL) run signoff/$(TOP)_135.toml -j $(THREADS) --out $(GRADE_SIGNOFF)
	$(MAKE) --no-print-directory grade-checks

# The own checks of the 120 MHz block, on the grade's layout: register fanout, port flops, floorplan and scan
# chains, utilisation, TopMetal2 spacing, clock insertion and skew, scan flush, timing models against the
# routed block, spare cells, four-state runs, the LEF against the 120 MHz block's, the equivalence proof and
# its bad cases, the SRAM enables, and the power estimate
grade-checks:
	$(GRADE_MAKE) check-floorplan layout-checks four-state grade-lef-check grade-equiv equiv-case enables enables-equiv-case grade-power

# Equivalence of the grade's final netlist with the RTL
# The reference job proves the RTL equal to the grade's synthesized netlist, and the layout job proves that
# netlist equal to the final netlist, register copies folded. The jobs stand where the bad cases (make
# equiv-case and make enables-equiv-case) read them.
ifeq ($(GRADE),135)
grade-equiv: private EQUIV_LAYOUT_NETLIST := build/g135/pnr/6_final.v
grade-equiv: build/g135/pnr/6_final.odb build/g135/synth/$(TOP).v equiv-x-case
	$(run_equiv)
else
grade-equiv:
	$(GRADE_MAKE) grade-equiv
endif

# Power on the workload at 135 MHz: the sign-off command's figures by group, and the project's estimate with
# the SRAM correction of make power (scripts/sram_idle_power.py), against the grade's limit; the 120 MHz
# block's figures times 135/120 beside them
GRADE_POWER_LIMIT := 126
grade-power:
	@mkdir -p $(GRADE_CHECKS)
	$(POWER_ESTIMATE) --activity $(GRADE_SIGNOFF)/activity/activity.tcl --measured $(GRADE_SIGNOFF)/report.json \
	  --limit $(GRADE_POWER_LIMIT) | tee $(GRADE_CHECKS)/power.txt
	$(POWER_ESTIMATE) --activity build/signoff/$(TOP)/activity/activity.tcl --measured build/signoff/$(TOP)/report.json \
	  --scale 1.125 | tee $(GRADE_CHECKS)/power_120_scaled.txt

# The estimate must refuse a run whose corrected power is over the limit
grade-power-case:
	@echo "== grade-power on tests/cases/power_report_over.json, expected to fail"
	@mkdir -p $(GRADE_CHECKS)
	@if $(POWER_ESTIMATE) --activity $(GRADE_SIGNOFF)/activity/activity.tcl --measured tests/cases/power_report_over.json \
	  --limit $(GRADE_POWER_LIMIT) > $(GRADE_CHECKS)/power_case.txt 2>&1; then \
	  cat $(GRADE_CHECKS)/power_case.txt; echo "grade-power-case: the estimate passed a run over the limit"; exit 1; fi
	@grep FAIL $(GRADE_CHECKS)/power_case.txt
	@echo "grade-power-case: refused as expected"

# Continuous integration of the grade (make ci): the sign-off command's lock and design checks on the grade's
# configuration, the grade's placement and the sign-off command's early checks on it
.PHONY: grade-function grade-place grade-early
grade-function:
	$(GRADE_MAKE) $(GRADE_DESIGN)
	$(SIGNOFF_TOOL) run signoff/$(TOP)_135.toml --only lock,design --out build/g135/ci/function

grade-place:
	$(GRADE_MAKE) place

grade-early:
	$(GRADE_MAKE) early


# Endpoint slack at 7.407 ns: the 120 MHz block's layout (the cause of the plan) and the grade's layout
# Each table times the layout at the slow corner with the parasitics of its sign-off run, and lists the
# histogram and the path classes below 0.3 ns (scripts/slack_classes.py).
.PHONY: grade-cause grade-slack
grade-cause:
	@mkdir -p $(GRADE_CHECKS)
	FLOW_GRADE=120 SLACK_DB=build/pnr/6_final.odb SLACK_SPEF=build/signoff/$(TOP)/parasitics/slow_1p08V_125C.spef \
	  SLACK_SDC=constraints/func_135.sdc SLACK_OUT=$(GRADE_CHECKS)/block_120_at_7.407.tsv $(PNR_RUN) scripts/endpoint_slack.tcl \
	  > $(GRADE_CHECKS)/block_120_at_7.407.log 2>&1 || { tail -20 $(GRADE_CHECKS)/block_120_at_7.407.log; exit 1; }
	python3 scripts/slack_classes.py $(GRADE_CHECKS)/block_120_at_7.407.tsv | tee $(GRADE_CHECKS)/block_120_at_7.407.txt

grade-slack:
	@mkdir -p $(GRADE_CHECKS)
	FLOW_GRADE=135 SLACK_DB=build/g135/pnr/6_final.odb SLACK_SPEF=$(GRADE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  SLACK_SDC=constraints/func_135.sdc SLACK_OUT=$(GRADE_CHECKS)/grade_at_7.407.tsv $(PNR_RUN) scripts/endpoint_slack.tcl \
	  > $(GRADE_CHECKS)/grade_at_7.407.log 2>&1 || { tail -20 $(GRADE_CHECKS)/grade_at_7.407.log; exit 1; }
	python3 scripts/slack_classes.py $(GRADE_CHECKS)/grade_at_7.407.tsv --below 0.3 | tee $(GRADE_CHECKS)/grade_at_7.407.txt

# The kit's extra DRC rules on the grade's GDS, alone. From three threads up the sign-off command runs them as six
# decks on tiles, in about 70 minutes at three (run r25); at two it runs the kit's deck whole on one core,
# which had not ended after 143 minutes on the derivative (run r26)
.PHONY: grade-drc-extra
grade-drc-extra:
	$(SIGNOFF_TOOL) run signoff/$(TOP)_135.toml -D drc_rules=extra --only drc -j $(THREADS) --out build/g135/signoff/$(TOP)_135.extra_drc

