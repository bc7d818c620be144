# t2_comb_demap build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/equiv.mk
-include tb/bench.mk

TOP := t2_comb_demap

# Build variant
# The default, GRADE=120, builds the 120 MHz block in build/. GRADE=135 builds the 135 MHz speed grade with
# the same rules in build/g135, from the same RTL, with the grade's constraints and the settings of grade135/
# (grade135/grade.mk). GRADE=pb1024 builds the 1024-pair derivative in build/pb1024, from its
# patched copy of the RTL, with the settings of pb1024/ (pb1024/pb1024.mk). make passes the build to the
# stage scripts, whose flow/grade.tcl picks the folder, the constraints and the settings, and to the
# project's scripts the names of its top and SRAM. Each variant's stages run at its own pinned thread count
# (FLOW_THREADS), the one that built its release 1.9 layout (run r25).
GRADE := 120
BUILD := build
SRAM_MASTER := RM_IHPSG13_2P_512x32_c2_bm_bist
FUNC_SDC := constraints/func.sdc
FLOW_KIT := flow/kit.tcl flow/grade.tcl flow/pins_from_lef.tcl
SIGNOFF_CONFIG := signoff/t2_comb_demap.toml
include grade135/grade.mk
include pb1024/pb1024.mk
ifeq ($(GRADE),135)
BUILD := build/g135
SIGNOFF_CONFIG := signoff/t2_comb_demap_135.toml
FUNC_SDC := constraints/func_135.sdc constraints/func.sdc
FLOW_KIT += grade135/settings.tcl views/release-1.8/t2_comb_demap.lef
FLOW_THREADS := 5
export FLOW_GRADE := 135
export SYNTH_SDC := constraints/func_135.sdc
export SYNTH_GOAL := $(GRADE_SYNTH_GOAL)
else ifeq ($(GRADE),pb1024)
BUILD := build/pb1024
TOP := t2_comb_demap_pb1024
SRAM_MASTER := RM_IHPSG13_2P_1024x32_c2_bm_bist
SIGNOFF_CONFIG := signoff/t2_comb_demap_pb1024.toml
FLOW_KIT += pb1024/settings.tcl views/release-1.7/t2_comb_demap_pb1024.lef
FLOW_THREADS := 4
export FLOW_GRADE := pb1024
export SYNTH_TOP := $(TOP)
export SYNTH_SRAM := $(SRAM_MASTER)
else ifeq ($(GRADE),120)
FLOW_KIT += views/release-1.8/t2_comb_demap.lef
FLOW_THREADS := 5
else
$(error GRADE is $(GRADE), not 120, 135 or pb1024)
endif
export FLOW_TOP := $(TOP)
export FLOW_SRAM := $(SRAM_MASTER)
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
STAMPS := $(BUILD)/stamps
RTL_LIST := rtl/files.f
RTL_FILES := $(sort $(wildcard rtl/*) $(shell sed -e 's/\#.*//' -e 's|//.*||' $(RTL_LIST) 2>/dev/null | grep -v '^[+-]'))
ifeq ($(GRADE),pb1024)
# The derivative's function: the RTL with the derivative's patch and wrapper, in a copy (make pb1024-rtl)
RTL_LIST := $(PB1024_FILES)
RTL_FILES += $(PB1024_PATCH) $(PB1024_WRAPPER)
endif

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-case check-floorplan-utilisation-case equiv equiv-x-case equiv-fold-case equiv-case FORCE
FORCE:

# Stage stamps
# A stamp holds the checksums of a stage's inputs and the tool's version, and is rewritten only when they
# change, so a stage is redone after a change of content and never after a change of date alone.
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)); echo "$(1)"; } > $@.next
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; echo "$(@F): inputs changed"; fi
endef

# Run one layout stage, keep its log and show its own lines
define run_stage
	@echo "== $(1)"
	@mkdir -p $(PNR)
	@$(PNR_RUN) flow/$(1).tcl > $(PNR)/$(1).log 2>&1 || { tail -30 $(PNR)/$(1).log; echo "$(1): failed, see $(PNR)/$(1).log"; exit 1; }
	@if grep -E '$(PNR_LOG_FAULTS)' $(PNR)/$(1).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
	@grep -E '^$(1):' $(PNR)/$(1).log || true
endef

# Synthesis
synth: $(SYNTH)/$(TOP).v

$(STAMPS)/synth.sum: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) FORCE
	$(call write_stamp,$(SYNTH_VERSION) $(SYNTH_GOAL))

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sum
	@echo "== synth"
	@mkdir -p $(SYNTH)
	@$(SYNTH_RUN) $(RTL_LIST) $(SYNTH) > $(SYNTH)/synth.log 2>&1 || { tail -30 $(SYNTH)/synth.log; echo "synth: failed, see $(SYNTH)/synth.log"; exit 1; }
	@cat $(SYNTH)/$(TOP).counts.txt

# Floorplan, scan flops and power grid
floorplan: $(PNR)/floorplan.odb
pdn: $(PNR)/pdn.odb

$(STAMPS)/floorplan.sum: flow/floorplan.tcl flow/pins.tcl flow/ports.tcl $(FLOW_KIT) $(FUNC_SDC) $(SYNTH)/$(TOP).v FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan)

$(STAMPS)/scan_swap.sum: flow/scan_swap.tcl $(FLOW_KIT) $(PNR)/floorplan.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/scan_swap.odb: $(STAMPS)/scan_swap.sum
	$(call run_stage,scan_swap)

$(STAMPS)/pdn.sum: flow/pdn.tcl $(FLOW_KIT) $(PNR)/scan_swap.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn)

# Placement and scan stitching
place: $(PNR)/placed.odb $(PNR)/placed.png

$(STAMPS)/place_global.sum: flow/place_global.tcl flow/pins.tcl flow/ports.tcl $(FLOW_KIT) flow/checks.tcl $(FUNC_SDC) $(PNR)/pdn.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/place_global.odb: $(STAMPS)/place_global.sum
	$(call run_stage,place_global)

# Copies of registers over the fanout limit, placed among their loads
$(STAMPS)/register_copies.sum: flow/register_copies.tcl $(FLOW_KIT) $(PNR)/place_global.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/register_copies.odb: $(STAMPS)/register_copies.sum
	$(call run_stage,register_copies)

$(STAMPS)/scan_stitch.sum: flow/scan_stitch.tcl $(FLOW_KIT) $(PNR)/register_copies.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/scan_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call run_stage,scan_stitch)

# Spare cells for metal-only fixes, placed once the chains are stitched so that no spare register joins one
$(STAMPS)/spares.sum: flow/spares.tcl $(FLOW_KIT) $(PNR)/scan_stitch.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/spares.odb: $(STAMPS)/spares.sum
	$(call run_stage,spares)

$(STAMPS)/place_detail.sum: flow/place_detail.tcl flow/trees.tcl $(FLOW_KIT) flow/checks.tcl $(FUNC_SDC) $(PNR)/spares.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/placed.odb: $(STAMPS)/place_detail.sum
	$(call run_stage,place_detail)

$(STAMPS)/picture.sum: flow/picture.tcl flow/grade.tcl $(PNR)/placed.odb FORCE
	$(call write_stamp,placed)
$(PNR)/placed.png: $(STAMPS)/picture.sum
	@echo "== picture"
	@PICTURE_DEF=$(PNR)/placed.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(PNR)/picture.log 2>&1 || { tail -20 $(PNR)/picture.log; exit 1; }
	@test -s $@

# Constraints and taps on the placed layout
early: $(PNR)/placed.odb
	$(SIGNOFF_TOOL) run $(SIGNOFF_CONFIG) --early $(PNR)/placed.def --out $(BUILD)/signoff/$(TOP).early

# Floorplan and scan targets on the placed layout
check-floorplan: $(PNR)/placed.odb
	python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(PNR)/placed.def

# Equivalence of the placed netlist with the RTL
equiv: $(PNR)/placed.odb equiv-x-case
	$(run_equiv)

# The check of the reference's x values must refuse a reference with an undriven net
equiv-x-case:
	$(run_equiv_x_case)

# The fold of register copies must refuse a copy whose data input differs from its register's, and a copy of
# another cell (another drive strength of the same cell is the same function, and is folded)
equiv-fold-case:
	@echo "== fold_register_copies on tests/cases/register_copy_differs.v, expected to fail"
	@mkdir -p $(BUILD)/equiv_case
	@if python3 scripts/fold_register_copies.py tests/cases/register_copy_differs.v $(BUILD)/equiv_case/register_copy_differs.v \
	  > $(BUILD)/equiv_case/fold.log 2>&1; then cat $(BUILD)/equiv_case/fold.log; echo "fold_register_copies folded a copy that differs"; exit 1; fi
	@grep 'differs from' $(BUILD)/equiv_case/fold.log
	@echo "fold_register_copies refused it as expected"
	@echo "== fold_register_copies on tests/cases/register_copy_other_cell.v, expected to fail"
	@if python3 scripts/fold_register_copies.py tests/cases/register_copy_other_cell.v $(BUILD)/equiv_case/register_copy_other_cell.v \
	  > $(BUILD)/equiv_case/fold_other_cell.log 2>&1; then cat $(BUILD)/equiv_case/fold_other_cell.log; echo "fold_register_copies folded a copy of another cell"; exit 1; fi
	@grep 'is a sg13g2_sdfbbp_1, its register' $(BUILD)/equiv_case/fold_other_cell.log
	@echo "fold_register_copies refused it as expected"

# The reference job must find a broken gate in the synthesized netlist (after make equiv)
equiv-case:
	$(run_equiv_case)

# The check must refuse floorplan settings at another utilisation than the specification's
check-floorplan-utilisation-case: $(PNR)/placed.odb
	@echo "== check_floorplan with tests/cases/floorplan_utilisation_54.tcl, expected to fail"
	@mkdir -p $(BUILD)/flow
	@if python3 scripts/check_floorplan.py --floorplan $(PNR)/floorplan.def --placed $(PNR)/placed.def \
	  --settings tests/cases/floorplan_utilisation_54.tcl --only utilisation > $(BUILD)/flow/utilisation_54.log 2>&1; then \
	  cat $(BUILD)/flow/utilisation_54.log; echo "check_floorplan passed settings at 54 %"; exit 1; fi
	@grep 'FAIL utilisation' $(BUILD)/flow/utilisation_54.log
	@echo "check_floorplan failed as expected"

# The check must refuse a floorplan whose pair stream pins stand on the east edge
check-floorplan-case:
	@echo "== check_floorplan on tests/cases/floorplan_wrong_pin_side.def, expected to fail"
	@mkdir -p $(BUILD)/flow
	@if python3 scripts/check_floorplan.py --placed tests/cases/floorplan_wrong_pin_side.def --only pins > $(BUILD)/flow/wrong_pin_side.log 2>&1; then \
	  cat $(BUILD)/flow/wrong_pin_side.log; echo "check_floorplan passed a floorplan with pins on the wrong side"; exit 1; fi
	@grep 'FAIL pins' $(BUILD)/flow/wrong_pin_side.log
	@echo "check_floorplan failed as expected"

# Clock tree, routing, ECO, GDS, hand-off views and own layout checks
include flow/backend.mk

# SRAM enables, equivalence bad case and power estimate of the 120 MHz block
include flow/sram.mk

# Model check of the pair buffer's ordering rules (make model, not part of ci)
include formal/model.mk

# Sign-off: the whole flow of the 120 MHz block, the 135 MHz grade and the 1024-pair derivative, the sign-off
# command on the three layouts and the project's own checks
# The 120 MHz block is built in build/ and judged with its configuration, then its own checks, equivalence
# proof and bad cases run. Then the 135 MHz grade is built in build/g135 and the 1024-pair derivative in
# build/pb1024, each signed off with its configuration and checked likewise (make grade-signoff, make
# pb1024-signoff). The sign-off command leaves nothing open only with SIGNOFF PASS; with open items on
# signoff/pending it exits 0, and the own checks below still fail this target on a miss.
four-state:
	$(MAKE) bench-four-state TEST=reset_both
	$(MAKE) bench-four-state TEST=reset_core

signoff: gds views picture
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml -j $(THREADS) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) check-floorplan layout-checks check-cases four-state equiv equiv-case enables enables-case enables-equiv-case power power-case
	$(MAKE) bench-bad
	$(MAKE) grade-signoff grade-power-case grade-lef-check-case
	$(MAKE) pb1024-signoff bench-pb1024-bad

# The kit's extra DRC rules on the 120 MHz block's GDS, alone. From three threads up the sign-off command runs them as six
# decks on tiles, in about 70 minutes at three (run r25); at two it runs the kit's deck whole on one core,
# which had not ended after 143 minutes on the derivative (run r26)
drc-extra:
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml -D drc_rules=extra --only drc -j $(THREADS) --out $(BUILD)/signoff/$(TOP).extra_drc

.PHONY: four-state signoff drc-extra

# Continuous integration
# Every step runs even after another has failed, so that one run shows all faults, and any failure fails ci.
# The derivative's steps run beside the others in a second job and the grade's in a third, so that ci stays
# within its time; each job's output is shown when it ends.
CI_STEPS := model-tests bench-bad function place check-floorplan check-floorplan-utilisation-case check-fanout-placed early equiv equiv-fold-case equiv-case \
  enables-case
CI_PB1024_STEPS := pb1024-function bench-pb1024 bench-pb1024-bad pb1024-enables-case pb1024-place pb1024-early
CI_GRADE_STEPS := grade-function grade-place grade-early grade-lef-check-case

model-tests:
	python3 -m pytest model/tests -q

function:
	$(SIGNOFF_TOOL) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

define ci_steps
	@failed=""; \
	for step in $(1); do \
	  echo "== ci: $$step"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 1 $$step || failed="$$failed $$step"; \
	  echo "== ci: $$step ended after $$(($$(date +%s) - start)) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step of $@ passed"
endef

ci-main:
	$(call ci_steps,$(CI_STEPS))

ci-pb1024:
	$(call ci_steps,$(CI_PB1024_STEPS))

ci-grade:
	$(call ci_steps,$(CI_GRADE_STEPS))

ci:
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target ci-main ci-pb1024 ci-grade || { echo "ci: failed"; exit 1; }
	@echo "ci: every step passed"

.PHONY: model-tests function ci ci-main ci-pb1024 ci-grade

# Cells and area of the center search by unit and by function
# Each unit is synthesized on its own; the breakdown gives every gate to the registers whose input cone holds
# it, as scripts/unit_breakdown.py describes.
UNITS := $(BUILD)/units
BREAKDOWN_UNITS := dm_center dm_search

$(UNITS)/%.v: $(RTL_LIST) $(RTL_FILES) tools/synth_unit.tcl
	@echo "== unit synthesis $*"
	@mkdir -p $(UNITS)
	@$(UNIT_SYNTH_RUN) $* $(RTL_LIST) $(UNITS) > $(UNITS)/$*.log 2>&1 || { tail -20 $(UNITS)/$*.log; echo "unit synthesis $*: failed"; exit 1; }
	@cat $(UNITS)/$*.counts.txt

$(UNITS)/%.breakdown.csv: $(UNITS)/%.v scripts/unit_breakdown.py scripts/netlist.py
	python3 scripts/unit_breakdown.py $* $(UNITS)/$*.v $(UNITS)/$*.cells.txt --csv $@

.PRECIOUS: $(UNITS)/%.v

unit-breakdown: $(foreach unit,$(BREAKDOWN_UNITS),$(UNITS)/$(unit).breakdown.csv)

.PHONY: unit-breakdown
