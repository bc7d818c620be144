# Release 1.8: metal-only ECO with spare cells on the routed layout of release 1.5
#
# Every LLR within [-31, 31]: an LLR that release 1.5 gives as -32 is given as -31. The RTL change is a patch
# to a copy of the frozen RTL, on top of release 1.5's wrapper patch; the patched RTL is synthesized again for
# the proofs. The ECO stage connects spare cells on release 1.5's routed database, as make rebuilds it
# (make eco-layout), and routes the changed nets again. Views, pictures and the project's own checks of the
# layout come from the same scripts as release 1.5's, with this layout's paths.

ECO_LLR := $(BUILD)/eco_llr
ECO_LLR_RTL := $(ECO_LLR)/rtl
ECO_LLR_SYNTH := $(ECO_LLR)/synth
ECO_LLR_PNR := $(ECO_LLR)/pnr
ECO_LLR_VIEWS := $(ECO_LLR)/views
ECO_LLR_CHECKS := $(ECO_LLR)/checks
ECO_LLR_PATCH := eco/dm_llr_symmetric.patch
ECO_LLR_VIEW_RUN := r24

.PHONY: eco-llr-rtl eco-llr-patch-check eco-llr-patch-check-case eco-llr-synth

# Patched RTL
# The copy holds release 1.5's wrapper and the LLR output stage with the symmetric clamp; every other source
# is read from rtl/.
eco-llr-rtl: $(ECO_LLR_RTL)/sram_2p_512x32.sv $(ECO_LLR_RTL)/dm_llr.sv $(ECO_LLR)/files.f $(ECO_LLR)/tb_files.f $(ECO_LLR)/design.json

$(ECO_LLR_RTL)/sram_2p_512x32.sv: rtl/sram_2p_512x32.sv $(ECO_PATCH)
	@mkdir -p $(@D)
	patch --quiet --no-backup-if-mismatch -p1 -o - rtl/sram_2p_512x32.sv < $(ECO_PATCH) > $@.next
	mv $@.next $@

$(ECO_LLR_RTL)/dm_llr.sv: rtl/dm_llr.sv $(ECO_LLR_PATCH)
	@mkdir -p $(@D)
	patch --quiet --no-backup-if-mismatch -p1 -o - rtl/dm_llr.sv < $(ECO_LLR_PATCH) > $@.next
	mv $@.next $@

# File lists that name the two patched files in place of the frozen ones
$(ECO_LLR)/files.f: rtl/files.f
	@mkdir -p $(@D)
	sed -e 's|^rtl/sram_2p_512x32.sv$$|$(ECO_LLR_RTL)/sram_2p_512x32.sv|' -e 's|^rtl/dm_llr.sv$$|$(ECO_LLR_RTL)/dm_llr.sv|' $< > $@
	@test "$$(grep -c -x -e '$(ECO_LLR_RTL)/sram_2p_512x32.sv' -e '$(ECO_LLR_RTL)/dm_llr.sv' $@)" = 2 \
	  || { echo "eco-llr: rtl/files.f does not name both rtl/sram_2p_512x32.sv and rtl/dm_llr.sv"; exit 1; }

$(ECO_LLR)/tb_files.f: tb/files.f
	@mkdir -p $(@D)
	sed 's|^-f rtl/files.f$$|-f $(ECO_LLR)/files.f|' $< > $@
	@grep -qx -- '-f $(ECO_LLR)/files.f' $@ || { echo "eco-llr: tb/files.f does not read rtl/files.f"; exit 1; }

# The design description of the sign-off command names the copies, the patched testbench's among them; it is
# eco/design_llr.json as committed.
$(ECO_LLR)/design.json: eco/design_llr.json $(ECO_LLR)/tb/t2_comb_demap_tb.sv
	@mkdir -p $(@D)
	cp $< $@

# Synthesis of the patched RTL, with the release's script and settings
eco-llr-synth: $(ECO_LLR_SYNTH)/$(TOP).v

$(STAMPS)/eco_llr_synth.sum: tools/synth.tcl $(ECO_LLR)/files.f $(ECO_LLR_RTL)/sram_2p_512x32.sv $(ECO_LLR_RTL)/dm_llr.sv $(RTL_FILES) constraints/func.sdc FORCE
	$(call write_stamp,$(SYNTH_VERSION))

$(ECO_LLR_SYNTH)/$(TOP).v: $(STAMPS)/eco_llr_synth.sum
	@echo "== eco-llr synth"
	@mkdir -p $(ECO_LLR_SYNTH)
	@$(SYNTH_RUN) $(ECO_LLR)/files.f $(ECO_LLR_SYNTH) > $(ECO_LLR_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_LLR_SYNTH)/synth.log; echo "eco-llr synth: failed, see $(ECO_LLR_SYNTH)/synth.log"; exit 1; }
	@cat $(ECO_LLR_SYNTH)/$(TOP).counts.txt

# The patches must still apply to the frozen files and make the change that they name; ECO_LLR_PATCH_CHECKED
# names another patch for the check's bad case. The LLR patch must put both LLR assignments of the output
# stage through the symmetric clamp, which sets bit 0 where bit 5 is 1 and bits 4 to 1 are 0.
ECO_LLR_PATCH_CHECKED = $(ECO_LLR_PATCH)
eco-llr-patch-check:
	@mkdir -p $(ECO_LLR)/patch_check
	$(MAKE) --no-print-directory eco-patch-check
	patch --quiet --no-backup-if-mismatch -p1 -o - rtl/dm_llr.sv < $(ECO_LLR_PATCH_CHECKED) > $(ECO_LLR)/patch_check/dm_llr.sv
	@diff rtl/dm_llr.sv $(ECO_LLR)/patch_check/dm_llr.sv | grep -E '^> .*llr_data\[' > $(ECO_LLR)/patch_check/outputs.txt || true
	@test "$$(grep -c -E '<= symmetric\(' $(ECO_LLR)/patch_check/outputs.txt)" = 2 \
	  && grep -q -x -F '    symmetric = {llr[5:1], llr[0] | (llr[5] & ~(llr[4] | llr[3] | llr[2] | llr[1]))};' $(ECO_LLR)/patch_check/dm_llr.sv \
	  || { cat $(ECO_LLR)/patch_check/outputs.txt; echo "eco-llr-patch-check: FAIL, the patch does not put both LLR assignments through the clamp of -32 to -31"; exit 1; }
	@echo "eco-llr-patch-check: both patches apply to copies of the frozen files; the LLR patch clamps both output assignments"

# The check must refuse a patch that leaves the Q assignments on the old clamp
eco-llr-patch-check-case:
	@echo "== eco-llr-patch-check on eco/cases/llr_one_assignment.patch, expected to fail"
	@mkdir -p $(ECO_LLR)
	@if $(MAKE) --no-print-directory eco-llr-patch-check ECO_LLR_PATCH_CHECKED=eco/cases/llr_one_assignment.patch > $(ECO_LLR)/patch_check_case.log 2>&1; then \
	  cat $(ECO_LLR)/patch_check_case.log; echo "eco-llr-patch-check-case: the check passed a wrong patch"; exit 1; fi
	@grep FAIL $(ECO_LLR)/patch_check_case.log
	@echo "eco-llr-patch-check-case: refused as expected"

# The ECO stage on release 1.5's routed database
# It starts from build/eco/pnr/6_eco.odb, which make rebuilds with release 1.4's flow and release 1.5's ECO.
.PHONY: eco-llr-layout eco-llr-gds eco-llr-views eco-llr-views-commit eco-llr-picture
eco-llr-layout: $(ECO_LLR_PNR)/6_eco_llr.odb

$(STAMPS)/eco_llr_layout.sum: eco/llr_clamp.tcl flow/kit.tcl flow/scenes.tcl $(ECO_PNR)/6_eco.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(ECO_LLR_PNR)/6_eco_llr.odb: $(STAMPS)/eco_llr_layout.sum
	@echo "== eco-llr llr_clamp"
	@mkdir -p $(ECO_LLR_PNR)
	@ECO_LLR_START=$(ECO_PNR)/6_eco.odb ECO_LLR_OUT=$(ECO_LLR_PNR) $(PNR_RUN) eco/llr_clamp.tcl > $(ECO_LLR_PNR)/llr_clamp.log 2>&1 \
	  || { tail -30 $(ECO_LLR_PNR)/llr_clamp.log; echo "llr_clamp: failed, see $(ECO_LLR_PNR)/llr_clamp.log"; exit 1; }
	@if grep -E '$(PNR_LOG_FAULTS)' $(ECO_LLR_PNR)/llr_clamp.log; then echo "llr_clamp: a constraint matches nothing"; exit 1; fi
	@grep -E '^llr_clamp: (field|longest|[0-9]+ )' $(ECO_LLR_PNR)/llr_clamp.log

# GDS of the layout
eco-llr-gds: $(ECO_LLR_PNR)/6_eco_llr.gds

$(STAMPS)/eco_llr_gds.sum: scripts/merge_gds.py $(ECO_LLR_PNR)/6_eco_llr.odb FORCE
	$(call write_stamp,$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'))
$(ECO_LLR_PNR)/6_eco_llr.gds: $(STAMPS)/eco_llr_gds.sum
	@echo "== eco-llr gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO_LLR_PNR)/6_eco_llr.def $@ --top $(TOP)

# Hand-off views, one session a corner; make eco-llr-views-commit copies them to views/release-1.8
eco-llr-views: $(foreach corner,$(CORNERS),$(ECO_LLR_VIEWS)/$(TOP)_$(corner).spef)

$(STAMPS)/eco_llr_views.sum: flow/views.tcl constraints/func.sdc constraints/shift.sdc $(ECO_LLR_PNR)/6_eco_llr.odb FORCE
	$(call write_stamp,$(PNR_VERSION) $(ECO_LLR_VIEW_RUN))
$(ECO_LLR_VIEWS)/$(TOP)_%.spef: $(STAMPS)/eco_llr_views.sum
	@echo "== eco-llr views $*"
	@mkdir -p $(ECO_LLR_VIEWS)
	@VIEW_DB=$(ECO_LLR_PNR)/6_eco_llr.odb VIEW_DIR=$(ECO_LLR_VIEWS) VIEW_TARGET="make eco-llr-views" VIEW_CORNER=$* VIEW_RUN=$(ECO_LLR_VIEW_RUN) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_LLR_VIEWS)/views_$*.log 2>&1 || { tail -30 $(ECO_LLR_VIEWS)/views_$*.log; echo "eco-llr views: failed, see $(ECO_LLR_VIEWS)/views_$*.log"; exit 1; }
	@grep -E "^views:" $(ECO_LLR_VIEWS)/views_$*.log

eco-llr-views-commit: eco-llr-views
	@mkdir -p views/release-1.8
	cp $(addprefix $(ECO_LLR_VIEWS)/,$(COMMITTED_VIEWS)) views/release-1.8/

# Layout picture
eco-llr-picture: $(ECO_LLR_PNR)/6_eco_llr.png

$(STAMPS)/eco_llr_picture.sum: flow/picture.tcl $(ECO_LLR_PNR)/6_eco_llr.odb FORCE
	$(call write_stamp,eco_llr)
$(ECO_LLR_PNR)/6_eco_llr.png: $(STAMPS)/eco_llr_picture.sum
	@echo "== eco-llr picture"
	@PICTURE_DEF=$(ECO_LLR_PNR)/6_eco_llr.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(ECO_LLR_PNR)/picture.log 2>&1 || { tail -20 $(ECO_LLR_PNR)/picture.log; exit 1; }
	@test -s $@

# The project's own checks on the layout
# The same scripts and limits as release 1.5's layout checks, on this layout's files. The scan chains'
# lengths and the port registers come from release 1.4's stitched and placed netlists, which neither ECO
# changes (the sign-off command's frozen check).
.PHONY: eco-llr-layout-checks eco-llr-check-fanout eco-llr-check-port-flops eco-llr-check-floorplan eco-llr-check-utilisation
.PHONY: eco-llr-check-tm2-spacing eco-llr-check-clocks eco-llr-scan-flush eco-llr-check-views eco-llr-check-spares
.PHONY: eco-llr-check-spares-case eco-llr-four-state eco-llr-check-sram-enables eco-llr-lef-check
eco-llr-layout-checks: eco-llr-check-fanout eco-llr-check-port-flops eco-llr-check-floorplan eco-llr-check-utilisation \
  eco-llr-check-tm2-spacing eco-llr-check-clocks eco-llr-scan-flush eco-llr-check-views eco-llr-check-spares \
  eco-llr-check-spares-case eco-llr-four-state eco-llr-check-sram-enables eco-llr-lef-check

eco-llr-check-fanout: $(ECO_LLR_PNR)/6_eco_llr.odb
	python3 scripts/check_fanout.py $(ECO_LLR_PNR)/6_eco_llr.v

eco-llr-check-port-flops: $(ECO_LLR_PNR)/6_eco_llr.odb
	python3 scripts/check_port_flops.py $(ECO_LLR_PNR)/6_eco_llr.def $(ECO_LLR_PNR)/6_eco_llr.v

eco-llr-check-floorplan: $(ECO_LLR_PNR)/6_eco_llr.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(ECO_LLR_PNR)/6_eco_llr.def --only utilisation,srams,pins,layers
	python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(PNR)/placed.def --only ports,chains

eco-llr-check-utilisation: $(ECO_LLR_PNR)/6_eco_llr.odb
	python3 scripts/check_utilisation.py $(ECO_LLR_PNR)/6_eco_llr.def --max $(UTILISATION_CEILING)

# The spare cells: the distance rule, and with the netlist the 48 gates that the fix uses told from the free
# ones; the bad case leaves one used gate's output open in a copy of the netlist.
ECO_LLR_SPARES_USED := 48
eco-llr-check-spares: $(ECO_LLR_PNR)/6_eco_llr.odb
	@mkdir -p $(ECO_LLR_CHECKS)
	python3 scripts/check_spares.py $(ECO_LLR_PNR)/6_eco_llr.def --limit $(SPARE_REACH) --netlist $(ECO_LLR_PNR)/6_eco_llr.v --used $(ECO_LLR_SPARES_USED) \
	  | tee $(ECO_LLR_CHECKS)/spares.txt | grep -v '^used spare'

eco-llr-check-spares-case: $(ECO_LLR_PNR)/6_eco_llr.odb
	@mkdir -p $(ECO_LLR_CHECKS)
	sed -f tests/cases/spares_output_open.sed $(ECO_LLR_PNR)/6_eco_llr.v > $(ECO_LLR_CHECKS)/spares_output_open.v
	@if cmp -s $(ECO_LLR_PNR)/6_eco_llr.v $(ECO_LLR_CHECKS)/spares_output_open.v; then echo "eco-llr-check-spares-case: the sed script changed nothing"; exit 1; fi
	$(call expect_failure,eco_llr_spares_case,python3 scripts/check_spares.py $(ECO_LLR_PNR)/6_eco_llr.def --limit $(SPARE_REACH) --netlist $(ECO_LLR_CHECKS)/spares_output_open.v --used $(ECO_LLR_SPARES_USED))
	$(call expect_failure,spares_case,python3 scripts/check_spares.py tests/cases/spares_cluster_missing.def --limit $(SPARE_REACH))

eco-llr-check-tm2-spacing: $(ECO_LLR_PNR)/6_eco_llr.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(ECO_LLR_PNR)/6_eco_llr.gds

eco-llr-check-clocks: eco-llr-views
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  CLOCK_VIEWS=$(ECO_LLR_VIEWS) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(STA_RUN) scripts/clock_report.tcl | grep -v -e '^OpenSTA' -e '^License' -e '^This' -e '^under' -e '^$$' || status=1; \
	done; done; exit $$status

eco-llr-scan-flush: $(CHECKS)/scan_chains.args $(ECO_LLR_PNR)/6_eco_llr.odb
	$(SCAN_SIM_RUN) $(SCAN_MODELS) $(ECO_LLR_PNR)/6_eco_llr.v tb/scan_flush_tb.sv -f $(CHECKS)/scan_chains.args

eco-llr-check-views: eco-llr-views
	@mkdir -p $(ECO_LLR_CHECKS)/views
	python3 scripts/compare_views.py --corner slow --views $(ECO_LLR_VIEWS) --work $(ECO_LLR_CHECKS)/views | tee $(ECO_LLR_CHECKS)/views/slow.txt
	python3 scripts/compare_views.py --corner fast --views $(ECO_LLR_VIEWS) --work $(ECO_LLR_CHECKS)/views | tee $(ECO_LLR_CHECKS)/views/fast.txt

# The LEF abstract must equal release 1.5's by the project's comparison (make grade-lef-check-case shows the
# comparison refusing a moved pin)
eco-llr-lef-check: eco-llr-views
	@mkdir -p $(ECO_LLR_CHECKS)
	python3 scripts/compare_lef.py views/$(TOP).lef $(ECO_LLR_VIEWS)/$(TOP).lef | tee $(ECO_LLR_CHECKS)/lef.txt

eco-llr-check-sram-enables: $(ECO_LLR_PNR)/6_eco_llr.odb
	python3 scripts/check_sram_enables.py $(ECO_LLR_PNR)/6_eco_llr.v

# Four-state runs of release 1.8's testbench on the patched RTL, with the reset vector sets of the symmetric
# clamp
ECO_LLR_FOUR_STATE_RUN = $(subst -f tb/files.f,-f $(ECO_LLR)/bench/files.f,$(FOUR_STATE_RUN))
eco-llr-four-state: eco-llr-rtl $(ECO_LLR)/bench/files.f $(ECO_LLR)/tb/t2_comb_demap_tb.sv
	@case "$(ECO_LLR_FOUR_STATE_RUN)" in *"-f $(ECO_LLR)/bench/files.f"*) ;; *) echo "eco-llr-four-state: the four-state command reads no tb/files.f"; exit 1 ;; esac
	$(ECO_LLR_FOUR_STATE_RUN) +test=eco_llr_reset_both
	$(ECO_LLR_FOUR_STATE_RUN) +test=eco_llr_reset_core

# The project's own equivalence proof
# The reference job proves the patched RTL equal to its synthesized netlist, and the layout job proves that
# netlist equal to the layout's final netlist, with release 1.4's procedure and job files.
.PHONY: eco-llr-equiv eco-llr-equiv-case
eco-llr-equiv: private RTL_LIST := $(ECO_LLR)/files.f
eco-llr-equiv: private SYNTH := $(ECO_LLR_SYNTH)
eco-llr-equiv: private EQUIV := $(ECO_LLR)/equiv
eco-llr-equiv: private EQUIV_LAYOUT_NETLIST := $(ECO_LLR_PNR)/6_eco_llr.v
eco-llr-equiv: $(ECO_LLR_PNR)/6_eco_llr.odb $(ECO_LLR_SYNTH)/$(TOP).v equiv-x-case
	$(run_equiv)

# The layout job must fail on a netlist with one LLR field left on the old clamp
# A copy of the last eco-llr-equiv layout job reads the layout's netlist with field 3's bit-0 register back on
# the net that release 1.5 gives it, and only exit 1 (not equivalent) counts.
ECO_LLR_EQUIV_CASE := $(ECO_LLR)/equiv/layout_case
ECO_LLR_EQUIV_CASE_REGISTER := dm_llr.llr_data[18]$$_DFF_P_
eco-llr-equiv-case:
	@echo "== eco-llr equiv with field 3 (llr_data[23:18]) left on the old clamp, expected to differ"
	@test -s $(ECO_LLR)/equiv/layout/job.yaml || { echo "eco-llr-equiv-case: run make eco-llr-equiv first"; exit 1; }
	@rm -rf $(ECO_LLR_EQUIV_CASE)
	@mkdir -p $(ECO_LLR_EQUIV_CASE)/in
	@cp $(ECO_LLR)/equiv/layout/in/synth.v $(ECO_LLR_EQUIV_CASE)/in/
	@cp $(ECO_LLR)/equiv/layout/job.yaml $(ECO_LLR_EQUIV_CASE)/job.yaml
	python3 eco/llr_field_undo.py $(ECO_LLR)/equiv/layout/in/placed.v $(ECO_PNR)/6_eco.v $(ECO_LLR_EQUIV_CASE)/in/placed.v '$(ECO_LLR_EQUIV_CASE_REGISTER)'
	@start=$$(date +%s); cd "$$(realpath $(ECO_LLR_EQUIV_CASE))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  code=$$(cat exit_code); grep -o 'Verdict: .*' run.log | cut -c1-240; \
	  if [ "$$code" != 1 ]; then echo "eco-llr-equiv-case: the job ended with exit $$code, not 1, see $(ECO_LLR_EQUIV_CASE)"; exit 1; fi; \
	  grep 'diagnosis: suspect' run.log | head -2 | sed 's/.*diagnosis: /  /' | cut -c1-160; \
	  echo "eco-llr-equiv-case: the netlist with field 3 on the old clamp was found not equivalent in $$(($$(date +%s) - start)) s, as expected"

# Slack at the D pins of the 48 llr_data registers, release 1.5's run against this one, every mode and corner
.PHONY: eco-llr-pin-slack
ECO_LLR_SIGNOFF := $(BUILD)/signoff/$(TOP)-eco-llr
eco-llr-pin-slack:
	@mkdir -p $(ECO_LLR_CHECKS)
	python3 eco/llr_pin_slack.py --before $(ECO_SIGNOFF) --after $(ECO_LLR_SIGNOFF) | tee $(ECO_LLR_CHECKS)/pin_slack.txt

# The report must fail on a run without timing facts, and the budget must refuse the added delay of the
# ECO's gates when it allows only 0.1 ns
.PHONY: eco-llr-pin-slack-case
eco-llr-pin-slack-case:
	$(call expect_failure,eco_llr_pin_slack_case,python3 eco/llr_pin_slack.py --before $(ECO_SIGNOFF) --after $(ECO_LLR)/no_such_run)
	$(call expect_failure,eco_llr_pin_slack_budget_case,python3 eco/llr_pin_slack.py --before $(ECO_SIGNOFF) --after $(ECO_LLR_SIGNOFF) --max-added 0.1)

include eco/eco_llr_bench.mk

# Power on the workload: the sign-off command's figures by group and the project's estimate with the SRAM
# correction of make eco-power (scripts/sram_idle_power.py), for release 1.8's run and release 1.5's
.PHONY: eco-llr-power
eco-llr-power:
	@mkdir -p $(ECO_LLR_CHECKS)
	$(GRADE_POWER) --activity $(ECO_LLR_SIGNOFF)/activity/activity.tcl --measured $(ECO_LLR_SIGNOFF)/report.json | tee $(ECO_LLR_CHECKS)/power.txt
	$(GRADE_POWER) --activity $(ECO_SIGNOFF)/activity/activity.tcl --measured $(ECO_SIGNOFF)/report.json | tee $(ECO_LLR_CHECKS)/power_release_1.5.txt

# The kit's extra DRC rules on release 1.8's GDS, alone
.PHONY: eco-llr-drc-extra
eco-llr-drc-extra:
	$(SIGNOFF_TOOL) run eco/$(TOP)_eco_llr.toml -D drc_rules=extra --only drc -j $(THREADS) --out $(BUILD)/signoff/$(TOP)-eco-llr.extra_drc

# The stage must refuse a layout that holds its fix already: run on its own result, it fails on the D net
# that a spare cell drives
.PHONY: eco-llr-layout-case
eco-llr-layout-case: $(ECO_LLR_PNR)/6_eco_llr.odb
	@echo "== llr_clamp on its own result, expected to fail"
	@mkdir -p $(ECO_LLR)/layout_case
	@if ECO_LLR_START=$(ECO_LLR_PNR)/6_eco_llr.odb ECO_LLR_OUT=$(ECO_LLR)/layout_case $(PNR_RUN) eco/llr_clamp.tcl > $(ECO_LLR)/layout_case/llr_clamp.log 2>&1; then \
	  echo "eco-llr-layout-case: the stage ran on a layout that holds its fix"; exit 1; fi
	@grep -m1 -E 'llr_clamp: register .* is driven by the spare cell' $(ECO_LLR)/layout_case/llr_clamp.log \
	  || { tail -5 $(ECO_LLR)/layout_case/llr_clamp.log; echo "eco-llr-layout-case: the stage failed for another reason"; exit 1; }
	@echo "eco-llr-layout-case: refused as expected"
