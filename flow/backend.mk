# Stages after placement, hand-off views and the layout's own checks

include tools/backend.mk

VIEWS := $(BUILD)/views
CHECKS := $(BUILD)/checks
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KLAYOUT_PYTHON := $(PYTHON_EXE)
STA_RUN := sta -no_init -exit
CORNERS := slow typ fast
MODES := func shift

.PHONY: cts grt route eco gds gds-digest views views-commit picture layout-checks check-cases cell-growth check-views check-views-case
.PHONY: check-fanout check-fanout-placed check-port-flops check-utilisation check-tm2-spacing check-clocks scan-flush
.PHONY: check-fanout-case check-port-flops-case check-utilisation-case check-tm2-spacing-case
.PHONY: check-clocks-case scan-flush-case scan-flush-bist-case check-spares check-spares-case

# Clock tree
cts: $(PNR)/4_cts.odb

$(STAMPS)/cts.sum: flow/cts.tcl flow/trees.tcl $(FLOW_KIT) flow/scenes.tcl $(FUNC_SDC) constraints/shift.sdc $(PNR)/placed.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/4_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts)

# Global and detailed routing
grt: $(PNR)/5_1_grt.odb
route: $(PNR)/5_route.odb

$(STAMPS)/global_route.sum: flow/global_route.tcl $(FLOW_KIT) flow/scenes.tcl flow/ports.tcl $(PNR)/4_cts.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/5_1_grt.odb: $(STAMPS)/global_route.sum
	$(call run_stage,global_route)

$(STAMPS)/route.sum: flow/route.tcl $(FLOW_KIT) flow/scenes.tcl $(PNR)/5_1_grt.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/5_route.odb: $(STAMPS)/route.sum
	$(call run_stage,route)

# Scripted changes on the routed design
eco: $(PNR)/6_final.odb

$(STAMPS)/eco.sum: flow/eco.tcl $(FLOW_KIT) flow/scenes.tcl flow/ports.tcl $(wildcard eco/fixes.tcl) $(PNR)/5_route.odb FORCE
	$(call write_stamp,$(PNR_VERSION))
$(PNR)/6_final.odb: $(STAMPS)/eco.sum
	$(call run_stage,eco)

# GDS from the final DEF
gds: $(PNR)/6_final.gds

$(STAMPS)/gds.sum: scripts/merge_gds.py $(PNR)/6_final.odb FORCE
	$(call write_stamp,$(shell $(KLAYOUT_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'))
$(PNR)/6_final.gds: $(STAMPS)/gds.sum
	@echo "== gds"
	@$(KLAYOUT_PYTHON) scripts/merge_gds.py $(PNR)/6_final.def $@ --top $(TOP)

# Digest of the GDS without its write times, to compare the layouts of two builds
gds-digest: $(PNR)/6_final.gds
	python3 scripts/gds_digest.py $(PNR)/6_final.gds

# Hand-off views, one session a corner
# The LEF abstract and the timing models of the 120 MHz block are committed under views/, those of the 135 MHz
# grade under views/grade-135/ and those of the 1024-pair derivative under views/pb1024/, where the sign-off
# command holds them to the ones built here; VIEW_RUN names the sign-off run of the layout that they come
# from. views/release-1.4/ and views/release-1.8/ hold the views of earlier releases' layouts.
ifeq ($(GRADE),135)
VIEW_RUN := $(GRADE_VIEW_RUN)
VIEW_TARGET := make GRADE=135 views
VIEWS_COMMITTED := views/grade-135
else ifeq ($(GRADE),pb1024)
VIEW_RUN := $(PB1024_VIEW_RUN)
VIEW_TARGET := make GRADE=pb1024 views
VIEWS_COMMITTED := views/pb1024
else
VIEW_RUN := r25
VIEW_TARGET := make views
VIEWS_COMMITTED := views
endif
COMMITTED_VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib
views: $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)

$(STAMPS)/views.sum: flow/views.tcl flow/grade.tcl $(FUNC_SDC) constraints/shift.sdc $(PNR)/6_final.odb FORCE
	$(call write_stamp,$(PNR_VERSION) $(VIEW_RUN))
$(VIEWS)/$(TOP)_%.spef: $(STAMPS)/views.sum
	@echo "== views $*"
	@mkdir -p $(VIEWS)
	@VIEW_CORNER=$* VIEW_RUN=$(VIEW_RUN) VIEW_TARGET="$(VIEW_TARGET)" $(PNR_RUN) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || { tail -30 $(VIEWS)/views_$*.log; echo "views: failed, see $(VIEWS)/views_$*.log"; exit 1; }
	@grep -E "^views:" $(VIEWS)/views_$*.log

# Copy the built views that are committed
views-commit: views
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS_COMMITTED)/

# Each timing model against the routed block's own timing at its corner
check-views: views
	@mkdir -p $(CHECKS)/views
	python3 scripts/compare_views.py --corner slow --views $(VIEWS) --work $(CHECKS)/views | tee $(CHECKS)/views/slow.txt
	python3 scripts/compare_views.py --corner fast --views $(VIEWS) --work $(CHECKS)/views | tee $(CHECKS)/views/fast.txt

# The comparison must refuse a fast model handed over for the slow corner
check-views-case: views
	$(call expect_failure,views_case,python3 scripts/compare_views.py --corner fast --routed-corner slow --views $(VIEWS) --work $(CHECKS)/views_case)

# Layout picture
picture: $(PNR)/final.png

$(STAMPS)/final_picture.sum: flow/picture.tcl flow/grade.tcl $(PNR)/6_final.odb FORCE
	$(call write_stamp,final)
$(PNR)/final.png: $(STAMPS)/final_picture.sum
	@echo "== picture"
	@PICTURE_DEF=$(PNR)/6_final.def PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(PNR)/final_picture.log 2>&1 || { tail -20 $(PNR)/final_picture.log; exit 1; }
	@test -s $@

# Cell growth from synthesis to a stage, by kind
# Give CELL_GROWTH_LAST=5_1_grt for a run that stops at global routing, or CELL_GROWTH_PNR another run's
# folder of databases.
CELL_GROWTH_STAGES := floorplan scan_swap pdn place_global register_copies scan_stitch spares placed 4_cts 5_1_grt 5_route 6_final
CELL_GROWTH_LAST := 6_final
CELL_GROWTH_PNR := $(PNR)
CELL_GROWTH := $(BUILD)/cell_growth
cell-growth: $(CELL_GROWTH_PNR)/$(CELL_GROWTH_LAST).odb
	@mkdir -p $(CELL_GROWTH)
	@for stage in $(CELL_GROWTH_STAGES); do \
	  echo "== cell list $$stage"; \
	  CELL_LIST_DB=$(CELL_GROWTH_PNR)/$$stage.odb CELL_LIST_OUT=$(CELL_GROWTH)/$$stage.tsv $(PNR_RUN) scripts/cell_list.tcl \
	    > $(CELL_GROWTH)/$$stage.log 2>&1 || { tail -5 $(CELL_GROWTH)/$$stage.log; echo "cell-growth: no list of $$stage"; exit 1; }; \
	  if [ $$stage = $(CELL_GROWTH_LAST) ]; then break; fi; \
	done
	python3 scripts/cell_growth.py $(CELL_GROWTH) --last $(CELL_GROWTH_LAST) --out $(CELL_GROWTH)/cell_growth.txt

# Own checks on the final layout
layout-checks: check-fanout check-port-flops check-utilisation check-tm2-spacing check-clocks scan-flush check-views check-spares

check-fanout: $(PNR)/6_final.odb
	python3 scripts/check_fanout.py $(PNR)/6_final.v

# The placed netlist holds the scan chains, so a register over the limit shows here, ahead of routing.
check-fanout-placed: $(PNR)/placed.odb
	python3 scripts/check_fanout.py $(PNR)/placed.v

check-port-flops: $(PNR)/6_final.odb
	python3 scripts/check_port_flops.py $(PNR)/6_final.def $(PNR)/6_final.v

# The ceiling is the utilisation up to which the signal layers still route
UTILISATION_CEILING := 70
check-utilisation: $(PNR)/6_final.odb
	python3 scripts/check_utilisation.py $(PNR)/6_final.def --max $(UTILISATION_CEILING)

# Every logic cell must have a spare cluster within this distance, in um
SPARE_REACH := 150
check-spares: $(PNR)/6_final.odb
	python3 scripts/check_spares.py $(PNR)/6_final.def --limit $(SPARE_REACH)

check-tm2-spacing: $(PNR)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PNR)/6_final.gds

check-clocks: views
	@status=0; for mode in $(MODES); do for corner in $(CORNERS); do \
	  CLOCK_VIEWS=$(VIEWS) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(STA_RUN) scripts/clock_report.tcl | grep -v -e '^OpenSTA' -e '^License' -e '^This' -e '^under' -e '^$$' || status=1; \
	done; done; exit $$status

# Scan flush: the stitched netlist gives each chain's length, the final netlist is shifted
SCAN_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_sram/verilog/$(SRAM_MASTER).v

$(CHECKS)/scan_chains.args: scripts/scan_chains.py scripts/netlist.py $(PNR)/placed.odb
	@mkdir -p $(CHECKS)
	python3 scripts/scan_chains.py $(PNR)/placed.v --plusargs $@

scan-flush: $(CHECKS)/scan_chains.args $(PNR)/6_final.odb
	$(SCAN_SIM_RUN) $(SCAN_MODELS) $(PNR)/6_final.v tb/scan_flush_tb.sv -f $(CHECKS)/scan_chains.args

# Each check must fail on its own bad input
check-cases: check-fanout-case check-port-flops-case check-utilisation-case check-tm2-spacing-case check-clocks-case scan-flush-case check-views-case \
  check-spares-case scan-flush-bist-case

define expect_failure
	@echo "== $(1), expected to fail"
	@mkdir -p $(CHECKS)
	@if $(2) > $(CHECKS)/$(1).log 2>&1; then cat $(CHECKS)/$(1).log; echo "$(1): passed a bad input"; exit 1; fi
	@grep -E 'FAIL' $(CHECKS)/$(1).log
	@echo "$(1): failed as expected"
endef

check-fanout-case:
	$(call expect_failure,fanout_case,python3 scripts/check_fanout.py tests/cases/fanout_over_limit.v)

check-port-flops-case:
	$(call expect_failure,port_flops_case,python3 scripts/check_port_flops.py tests/cases/port_flops_far.def tests/cases/port_flops_far.v --ports 'cin_*' 'cmb_*')

check-utilisation-case:
	$(call expect_failure,utilisation_case,python3 scripts/check_utilisation.py tests/cases/utilisation_over.def --max $(UTILISATION_CEILING))

check-spares-case:
	$(call expect_failure,spares_case,python3 scripts/check_spares.py tests/cases/spares_cluster_missing.def --limit $(SPARE_REACH))

check-tm2-spacing-case:
	$(call expect_failure,tm2_spacing_case,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_spacing_close.def)

check-clocks-case: views
	$(call expect_failure,clocks_case,CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=tests/cases/clock_slew_tight.sdc $(STA_RUN) scripts/clock_report.tcl)

scan-flush-case: $(CHECKS)/scan_chains.args $(PNR)/6_final.odb
	@python3 scripts/cut_scan_chain.py $(PNR)/6_final.v $(CHECKS)/scan_cut.v
	$(call expect_failure,scan_flush_case,$(SCAN_SIM_RUN) $(SCAN_MODELS) $(CHECKS)/scan_cut.v tb/scan_flush_tb.sv -f $(CHECKS)/scan_chains.args)

# The scan shift simulation must see a BIST enable that bypasses the scan and test gate
scan-flush-bist-case: $(CHECKS)/scan_chains.args $(PNR)/6_final.odb
	@python3 scripts/bypass_bist_gate.py $(PNR)/6_final.v $(CHECKS)/scan_bist_bypass.v
	$(call expect_failure,scan_flush_bist_case,$(SCAN_SIM_RUN) $(SCAN_MODELS) $(CHECKS)/scan_bist_bypass.v tb/scan_flush_tb.sv -f $(CHECKS)/scan_chains.args)
	@grep -E 'BIST enables watched in [0-9]+ cycles of shift, [1-9][0-9]* with an enable not 0' $(CHECKS)/scan_flush_bist_case.log

# Measurements by hand on a layout
# Each script's head names its inputs, given as environment variables on make's command line.
.PHONY: cts-trial clock-power clock-tree-cells
cts-trial:
	$(CTS_TRIAL_RUN)

clock-power:
	$(CLOCK_POWER_RUN)

clock-tree-cells:
	FLOW_GRADE=$(GRADE) $(CLOCK_TREE_CELLS_RUN)
