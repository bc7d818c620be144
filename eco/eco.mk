# Release 1.5: metal-only ECO on the routed layout of release 1.4
#
# The SRAM wrapper's change is a patch to a copy of the frozen RTL in the build folder. The patched RTL is
# synthesized again for the proofs. The ECO stage reconnects the SRAM pins on release 1.4's routed database,
# as make rebuilds it, and routes the changed nets again. Views, pictures and the project's own checks of
# the ECO layout come from their own scripts with the ECO layout's paths.

ECO := $(BUILD)/eco
ECO_RTL := $(ECO)/rtl
ECO_SYNTH := $(ECO)/synth
ECO_PNR := $(ECO)/pnr
ECO_VIEWS := $(ECO)/views
ECO_CHECKS := $(ECO)/checks
ECO_PATCH := eco/sram_2p_512x32.patch
ECO_VIEW_RUN := r18
# Further edits of the design description: the speed grade names its own functional constraints
ECO_DESIGN_EDITS ?=

.PHONY: eco-rtl eco-patch-check eco-synth eco-layout eco-gds eco-views eco-views-commit eco-picture

# Patched RTL
# The patch applies to the frozen wrapper; every other source is read from rtl/.
eco-rtl: $(ECO_RTL)/sram_2p_512x32.sv $(ECO)/files.f $(ECO)/tb_files.f $(ECO)/design.json

$(ECO_RTL)/sram_2p_512x32.sv: rtl/sram_2p_512x32.sv $(ECO_PATCH)
	@mkdir -p $(@D)
	patch --quiet --no-backup-if-mismatch -p1 -o - rtl/sram_2p_512x32.sv < $(ECO_PATCH) > $@.next
	mv $@.next $@

# File lists and design description that name the patched wrapper in place of the frozen one
$(ECO)/files.f: rtl/files.f
	@mkdir -p $(@D)
	sed 's|^rtl/sram_2p_512x32.sv$$|$(ECO_RTL)/sram_2p_512x32.sv|' $< > $@
	@grep -qx '$(ECO_RTL)/sram_2p_512x32.sv' $@ || { echo "eco: rtl/files.f names no rtl/sram_2p_512x32.sv"; exit 1; }

$(ECO)/tb_files.f: tb/files.f
	@mkdir -p $(@D)
	sed 's|^-f rtl/files.f$$|-f $(ECO)/files.f|' $< > $@
	@grep -qx -- '-f $(ECO)/files.f' $@ || { echo "eco: tb/files.f does not read rtl/files.f"; exit 1; }

$(ECO)/design.json: design.json
	@mkdir -p $(@D)
	sed -e 's|"rtl/sram_2p_512x32.sv"|"$(ECO_RTL)/sram_2p_512x32.sv"|' $(ECO_DESIGN_EDITS) $< > $@
	@grep -q '"$(ECO_RTL)/sram_2p_512x32.sv"' $@ || { echo "eco: design.json names no rtl/sram_2p_512x32.sv"; exit 1; }

# The patch must still apply to the frozen wrapper, and connect A_WEN to the write enable and B_REN to the
# read enable; ECO_PATCH_CHECKED names another patch for the check's bad case.
ECO_PATCH_CHECKED = $(ECO_PATCH)
.PHONY: eco-patch-check-case
eco-patch-check:
	@mkdir -p $(ECO)/patch_check
	patch --quiet --no-backup-if-mismatch -p1 -o - rtl/sram_2p_512x32.sv < $(ECO_PATCH_CHECKED) > $(ECO)/patch_check/sram_2p_512x32.sv
	@diff rtl/sram_2p_512x32.sv $(ECO)/patch_check/sram_2p_512x32.sv | grep -E '^>.*\.(A_WEN|B_REN)\(' > $(ECO)/patch_check/pins.txt || true
	@test "$$(grep -c -E 'A_WEN\(write_enable\)|B_REN\(read_enable\)' $(ECO)/patch_check/pins.txt)" = 2 \
	  || { cat $(ECO)/patch_check/pins.txt; echo "eco-patch-check: FAIL, the patch does not connect A_WEN and B_REN to the enables"; exit 1; }
	@echo "eco-patch-check: the patch applies to rtl/sram_2p_512x32.sv and connects A_WEN and B_REN to the enables"

# The check must refuse a patch that puts B_REN on the write enable
eco-patch-check-case:
	@echo "== eco-patch-check on eco/cases/sram_2p_512x32_wrong_enable.patch, expected to fail"
	@mkdir -p $(ECO)
	@if $(MAKE) --no-print-directory eco-patch-check ECO_PATCH_CHECKED=eco/cases/sram_2p_512x32_wrong_enable.patch > $(ECO)/patch_check_case.log 2>&1; then \
	  cat $(ECO)/patch_check_case.log; echo "eco-patch-check-case: the check passed a wrong patch"; exit 1; fi
	@grep FAIL $(ECO)/patch_check_case.log
	@echo "eco-patch-check-case: refused as expected"

# Synthesis of the patched RTL, with the release's script and settings
eco-synth: $(ECO_SYNTH)/$(TOP).v

$(STAMPS)/eco_synth.sum: tools/synth.tcl $(ECO)/files.f $(ECO_RTL)/sram_2p_512x32.sv $(RTL_FILES) constraints/func.sdc FORCE
	$(call write_stamp,$(SYNTH_VERSION))

$(ECO_SYNTH)/$(TOP).v: $(STAMPS)/eco_synth.sum
	@echo "== eco synth"
	@mkdir -p $(ECO_SYNTH)
	@$(SYNTH_RUN) $(ECO)/files.f $(ECO_SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO_SYNTH)/synth.log; echo "eco synth: failed, see $(ECO_SYNTH)/synth.log"; exit 1; }
	@cat $(ECO_SYNTH)/$(TOP).counts.txt

# The ECO stage on release 1.4's routed database
# It starts from build/pnr/6_final.odb, which make rebuilds with release 1.4's unchanged flow.
eco-layout: $(ECO_PNR)/6_eco.odb

$(STAMPS)/eco_layout.sum: eco/sram_enables.tcl flow/kit.tcl flow/scenes.tcl $(PNR)/6_final.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(ECO_PNR)/6_eco.odb: $(STAMPS)/eco_layout.sum
	@echo "== eco sram_enables"
	@mkdir -p $(ECO_PNR)
	@$(PNR_RUN) eco/sram_enables.tcl > $(ECO_PNR)/sram_enables.log 2>&1 || { tail -30 $(ECO_PNR)/sram_enables.log; echo "sram_enables: failed, see $(ECO_PNR)/sram_enables.log"; exit 1; }
	@if grep -E '$(PNR_LOG_FAULTS)' $(ECO_PNR)/sram_enables.log; then echo "sram_enables: a constraint matches nothing"; exit 1; fi
	@grep -E '^sram_enables:' $(ECO_PNR)/sram_enables.log

# GDS of the ECO layout
eco-gds: $(ECO_PNR)/6_eco.gds

$(STAMPS)/eco_gds.sum: scripts/merge_gds.py $(ECO_PNR)/6_eco.odb FORCE
	$(call write_stamp,$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'))
$(ECO_PNR)/6_eco.gds: $(STAMPS)/eco_gds.sum
	@echo "== eco gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py $(ECO_PNR)/6_eco.def $@ --top $(TOP)

# Hand-off views of the ECO layout, one session a corner
# The committed views under views/ are release 1.5's, copied from here by make eco-views-commit.
eco-views: $(foreach corner,$(CORNERS),$(ECO_VIEWS)/$(TOP)_$(corner).spef)

$(STAMPS)/eco_views.sum: flow/views.tcl constraints/func.sdc constraints/shift.sdc $(ECO_PNR)/6_eco.odb FORCE
	$(call write_stamp,$(PNR_VERSION) $(ECO_VIEW_RUN))
$(ECO_VIEWS)/$(TOP)_%.spef: $(STAMPS)/eco_views.sum
	@echo "== eco views $*"
	@mkdir -p $(ECO_VIEWS)
	@VIEW_DB=$(ECO_PNR)/6_eco.odb VIEW_DIR=$(ECO_VIEWS) VIEW_TARGET="make eco-views" VIEW_CORNER=$* VIEW_RUN=$(ECO_VIEW_RUN) \
	  $(PNR_RUN) flow/views.tcl > $(ECO_VIEWS)/views_$*.log 2>&1 || { tail -30 $(ECO_VIEWS)/views_$*.log; echo "eco views: failed, see $(ECO_VIEWS)/views_$*.log"; exit 1; }
	@grep -E "^views:" $(ECO_VIEWS)/views_$*.log

eco-views-commit: eco-views
	@mkdir -p views
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/

# Layout picture of the ECO layout
eco-picture: $(ECO_PNR)/6_eco.png

$(STAMPS)/eco_picture.sum: flow/picture.tcl $(ECO_PNR)/6_eco.odb FORCE
	$(call write_stamp,eco)
$(ECO_PNR)/6_eco.png: $(STAMPS)/eco_picture.sum
	@echo "== eco picture"
	@PICTURE_DEF=$(ECO_PNR)/6_eco.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(ECO_PNR)/picture.log 2>&1 || { tail -20 $(ECO_PNR)/picture.log; exit 1; }
	@test -s $@

# The project's own checks on the ECO layout
# The same scripts and limits as release 1.4's layout checks, on the ECO layout's files. The scan chains'
# lengths come from release 1.4's stitched netlist, which the ECO does not change.
.PHONY: eco-layout-checks eco-check-fanout eco-check-port-flops eco-check-floorplan eco-check-utilisation
.PHONY: eco-check-tm2-spacing eco-check-clocks eco-scan-flush eco-check-views eco-check-spares eco-four-state
eco-layout-checks: eco-check-fanout eco-check-port-flops eco-check-floorplan eco-check-utilisation eco-check-tm2-spacing \
  eco-check-clocks eco-scan-flush eco-check-views eco-check-spares eco-four-state

eco-check-fanout: $(ECO_PNR)/6_eco.odb
	python3 scripts/check_fanout.py $(ECO_PNR)/6_eco.v

eco-check-port-flops: $(ECO_PNR)/6_eco.odb
	python3 scripts/check_port_flops.py $(ECO_PNR)/6_eco.def $(ECO_PNR)/6_eco.v

# The port register and scan chain groups trace the placed netlist, before the clock tree and the hold
# buffers: they read release 1.4's placed layout, whose cells and places the ECO keeps (the sign-off
# command's frozen check). The other groups read the ECO layout itself.
eco-check-floorplan: $(ECO_PNR)/6_eco.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(ECO_PNR)/6_eco.def --only utilisation,srams,pins,layers
	python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(PNR)/placed.def --only ports,chains

eco-check-utilisation: $(ECO_PNR)/6_eco.odb
	python3 scripts/check_utilisation.py $(ECO_PNR)/6_eco.def --max $(UTILISATION_CEILING)

eco-check-spares: $(ECO_PNR)/6_eco.odb
	python3 scripts/check_spares.py $(ECO_PNR)/6_eco.def --limit $(SPARE_REACH)

eco-check-tm2-spacing: $(ECO_PNR)/6_eco.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(ECO_PNR)/6_eco.gds

eco-check-clocks: eco-views
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  CLOCK_VIEWS=$(ECO_VIEWS) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(STA_RUN) scripts/clock_report.tcl | grep -v -e '^OpenSTA' -e '^License' -e '^This' -e '^under' -e '^$$' || status=1; \
	done; done; exit $$status

eco-scan-flush: $(CHECKS)/scan_chains.args $(ECO_PNR)/6_eco.odb
	$(SCAN_SIM_RUN) $(SCAN_MODELS) $(ECO_PNR)/6_eco.v tb/scan_flush_tb.sv -f $(CHECKS)/scan_chains.args

eco-check-views: eco-views
	@mkdir -p $(ECO_CHECKS)/views
	python3 scripts/compare_views.py --corner slow --views $(ECO_VIEWS) --work $(ECO_CHECKS)/views | tee $(ECO_CHECKS)/views/slow.txt
	python3 scripts/compare_views.py --corner fast --views $(ECO_VIEWS) --work $(ECO_CHECKS)/views | tee $(ECO_CHECKS)/views/fast.txt

# Four-state runs of the bench on the patched RTL
ECO_FOUR_STATE_RUN = $(subst -f tb/files.f,-f $(ECO)/tb_files.f,$(FOUR_STATE_RUN))
eco-four-state: eco-rtl
	@case "$(ECO_FOUR_STATE_RUN)" in *"-f $(ECO)/tb_files.f"*) ;; *) echo "eco-four-state: the four-state command reads no tb/files.f"; exit 1 ;; esac
	$(ECO_FOUR_STATE_RUN) +test=reset_both
	$(ECO_FOUR_STATE_RUN) +test=reset_core

# The project's own equivalence proof of the ECO
# The reference job proves the patched RTL equal to its synthesized netlist, and the layout job proves that
# netlist equal to the ECO layout's final netlist, with release 1.4's procedure and job files.
.PHONY: eco-equiv eco-equiv-case
eco-equiv: private RTL_LIST := $(ECO)/files.f
eco-equiv: private SYNTH := $(ECO_SYNTH)
eco-equiv: private EQUIV := $(ECO)/equiv
eco-equiv: private EQUIV_LAYOUT_NETLIST := $(ECO_PNR)/6_eco.v
eco-equiv: $(ECO_PNR)/6_eco.odb $(ECO_SYNTH)/$(TOP).v equiv-x-case
	$(run_equiv)

# The layout job must fail on an ECO netlist with one of the ten pins left on its tie net
# A copy of the last eco-equiv layout job reads the ECO netlist with P0's A_WEN put back beside A_DLY on the
# tie-high net, and only exit 1 (not equivalent) counts.
ECO_EQUIV_CASE := $(ECO)/equiv/layout_case
eco-equiv-case:
	@echo "== eco equiv with pb_store.sram_p0.macro/A_WEN left on its tie, expected to differ"
	@test -s $(ECO)/equiv/layout/job.yaml || { echo "eco-equiv-case: run make eco-equiv first"; exit 1; }
	@rm -rf $(ECO_EQUIV_CASE)
	@mkdir -p $(ECO_EQUIV_CASE)/in
	@cp $(ECO)/equiv/layout/in/synth.v $(ECO_EQUIV_CASE)/in/
	@cp $(ECO)/equiv/layout/job.yaml $(ECO_EQUIV_CASE)/job.yaml
	python3 scripts/tie_pin.py $(ECO)/equiv/layout/in/placed.v $(ECO_EQUIV_CASE)/in/placed.v 'pb_store.sram_p0.macro' A_WEN A_DLY
	@start=$$(date +%s); cd "$$(realpath $(ECO_EQUIV_CASE))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  code=$$(cat exit_code); grep -o 'Verdict: .*' run.log | cut -c1-240; \
	  if [ "$$code" != 1 ]; then echo "eco-equiv-case: the job ended with exit $$code, not 1, see $(ECO_EQUIV_CASE)"; exit 1; fi; \
	  grep 'diagnosis: suspect' run.log | head -2 | sed 's/.*diagnosis: /  /' | cut -c1-160; \
	  echo "eco-equiv-case: the netlist with A_WEN on its tie was found not equivalent in $$(($$(date +%s) - start)) s, as expected"

# SRAM power saved by the ECO, estimated from the Liberty's idle-edge energies and the workload's activity
# It reads the activity that the sign-off command annotated in the ECO's run, and the power figures of both
# runs of make signoff.
.PHONY: eco-power
ECO_SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)-eco
eco-power:
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/sram_idle_power.py --liberty $(ECO_SRAM_LIBERTY) --activity $(ECO_SIGNOFF)/activity/activity.tcl \
	  --srams $(foreach s,e0 e1 e2 p0 p1,pb_store.sram_$(s).macro) \
	  --before $(BUILD)/signoff/$(TOP)/report.json --after $(ECO_SIGNOFF)/report.json | tee $(ECO_CHECKS)/power.txt

# The estimate must refuse runs whose measured SRAM drop is not the one that its reasoning gives: here
# release 1.4's own run stands for the ECO's, so the measured drop is 0
.PHONY: eco-power-case
eco-power-case:
	@echo "== eco-power with release 1.4's run in place of the ECO's, expected to fail"
	@mkdir -p $(ECO_CHECKS)
	@if python3 scripts/sram_idle_power.py --liberty $(ECO_SRAM_LIBERTY) --activity $(ECO_SIGNOFF)/activity/activity.tcl \
	  --srams $(foreach s,e0 e1 e2 p0 p1,pb_store.sram_$(s).macro) \
	  --before $(BUILD)/signoff/$(TOP)/report.json --after $(BUILD)/signoff/$(TOP)/report.json > $(ECO_CHECKS)/power_case.txt 2>&1; then \
	  cat $(ECO_CHECKS)/power_case.txt; echo "eco-power-case: the estimate passed runs that do not differ"; exit 1; fi
	@grep FAIL $(ECO_CHECKS)/power_case.txt
	@echo "eco-power-case: refused as expected"

# Slack at the SRAM enable pins and the moved pins, release 1.4's run against the ECO's, every mode and corner
.PHONY: eco-pin-slack
eco-pin-slack:
	@mkdir -p $(ECO_CHECKS)
	python3 eco/pin_slack.py --before $(BUILD)/signoff/$(TOP) --after $(ECO_SIGNOFF) \
	  --srams $(foreach s,e0 e1 e2 p0 p1,pb_store.sram_$(s).macro) | tee $(ECO_CHECKS)/pin_slack.txt
