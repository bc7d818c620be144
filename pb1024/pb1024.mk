# The 1024-pair derivative t2_comb_demap_pb1024
#
# make GRADE=pb1024 runs the flow's rules in build/pb1024 with the derivative's settings (Makefile, section
# Build variant). This file holds the derivative's sources for make and its own targets.

# The derivative's RTL
# The RTL is copied to the build folder, the derivative's patch is applied to the copy, and the
# derivative's SRAM wrapper takes the place of the 512x32 one. The top is renamed with the module.
PB1024 := build/pb1024
PB1024_RTL := $(PB1024)/rtl
PB1024_FILES := $(PB1024)/files.f
PB1024_PATCH := pb1024/pair_depth_1024.patch
PB1024_WRAPPER := pb1024/rtl/sram_2p_1024x32.sv

.PHONY: pb1024-rtl
pb1024-rtl: $(PB1024_FILES)

$(PB1024_FILES): rtl/files.f $(wildcard rtl/*.sv rtl/*.svh) $(PB1024_PATCH) $(PB1024_WRAPPER)
	@echo "== pb1024 rtl"
	@rm -rf $(PB1024_RTL)
	@mkdir -p $(PB1024_RTL)
	@cp rtl/*.sv rtl/*.svh $(PB1024_RTL)/
	@patch --quiet --no-backup-if-mismatch -d $(PB1024) -p1 < $(PB1024_PATCH)
	@mv $(PB1024_RTL)/t2_comb_demap.sv $(PB1024_RTL)/t2_comb_demap_pb1024.sv
	@rm $(PB1024_RTL)/sram_2p_512x32.sv
	@cp $(PB1024_WRAPPER) $(PB1024_RTL)/
	@sed -e 's|^rtl/sram_2p_512x32.sv$$|rtl/sram_2p_1024x32.sv|' -e 's|^rtl/t2_comb_demap.sv$$|rtl/t2_comb_demap_pb1024.sv|' \
	  -e 's|rtl/|$(PB1024_RTL)/|' -e 's|^+incdir+rtl$$|+incdir+$(PB1024_RTL)|' rtl/files.f > $@.next
	@grep -qx '$(PB1024_RTL)/sram_2p_1024x32.sv' $@.next && grep -qx '$(PB1024_RTL)/t2_comb_demap_pb1024.sv' $@.next \
	  || { echo "pb1024-rtl: rtl/files.f does not name the SRAM wrapper and the top as expected"; exit 1; }
	@for file in $$(grep -v '^[+-]' $@.next | sed -e 's/#.*//' -e 's|//.*||'); do test -f $$file || { echo "pb1024-rtl: $$file missing"; exit 1; }; done
	@mv $@.next $@
	@echo "pb1024-rtl: $(PB1024_RTL) holds the RTL with $(PB1024_PATCH) and $(PB1024_WRAPPER)"

# Sign-off run of the layout that the derivative's committed views come from
PB1024_VIEW_RUN := r25

# Layout, sign-off and own checks of the derivative
# Each target runs the flow's rules with GRADE=pb1024, so that every stage, view and check reads the
# derivative's folder, settings, top and SRAM.
.PHONY: pb1024-layout pb1024-signoff pb1024-checks pb1024-equiv pb1024-four-state pb1024-enables pb1024-enables-case
.PHONY: pb1024-power pb1024-function pb1024-bench pb1024-place pb1024-early pb1024-units
PB1024_MAKE = $(MAKE) --no-print-directory GRADE=pb1024
PB1024_SIGNOFF := $(PB1024)/signoff/t2_comb_demap_pb1024
PB1024_CHECKS := $(PB1024)/checks
PB1024_SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist

pb1024-layout:
	$(PB1024_MAKE) pb1024-rtl gds views picture

# The sign-off command on the derivative's configuration, then the own checks
pb1024-signoff: pb1024-layout
	$(SIGNOFF_TOOL) run signoff/t2_comb_demap_pb1024.toml -j $(THREADS) --out $(PB1024_SIGNOFF)
	$(MAKE) --no-print-directory pb1024-checks

# The own checks of the 120 MHz block, on the derivative's layout: register fanout, port flops, floorplan and scan
# chains, utilisation, TopMetal2 spacing, clock insertion, skew and slew, scan flush through every chain,
# timing models against the routed block, spare cells, four-state runs, the equivalence proof and its bad
# case, the SRAM enables and their bad case, the power estimate, and the bad cases of the layout checks
pb1024-checks:
	$(PB1024_MAKE) check-floorplan layout-checks check-cases pb1024-four-state pb1024-equiv equiv-case pb1024-enables pb1024-enables-case pb1024-power

# Equivalence of the derivative's final netlist with its RTL
# The reference job proves the patched RTL equal to the synthesized netlist, and the layout job proves that
# netlist equal to the final netlist, register copies folded.
ifeq ($(GRADE),pb1024)
pb1024-equiv: private EQUIV_LAYOUT_NETLIST := $(PB1024)/pnr/6_final.v
pb1024-equiv: $(PB1024)/pnr/6_final.odb $(PB1024)/synth/t2_comb_demap_pb1024.v equiv-x-case
	$(run_equiv)
else
pb1024-equiv:
	$(PB1024_MAKE) pb1024-equiv
endif

# Four-state runs of the derivative's RTL after reset
PB1024_FOUR_STATE_RUN = $(subst -f tb/files.f,-f tb/files_pb1024.f,$(FOUR_STATE_RUN))
pb1024-four-state: pb1024-rtl
	@case "$(PB1024_FOUR_STATE_RUN)" in *"-f tb/files_pb1024.f"*) ;; *) echo "pb1024-four-state: the four-state command reads no tb/files.f"; exit 1 ;; esac
	$(PB1024_FOUR_STATE_RUN) +test=reset_both
	$(PB1024_FOUR_STATE_RUN) +test=reset_core

# The SRAM enables of the final netlist: A_WEN with A_MEN and B_REN with B_MEN on one net, at every SRAM
pb1024-enables:
	@mkdir -p $(PB1024_CHECKS)
	FLOW_SRAM=$(PB1024_SRAM) python3 scripts/check_sram_enables.py $(PB1024)/pnr/6_final.v | tee $(PB1024_CHECKS)/enables.txt

# The check must refuse a netlist whose P1 has A_WEN tied to 1
pb1024-enables-case:
	@echo "== check_sram_enables on tests/cases/sram_enables_tied.v, expected to fail"
	@mkdir -p $(PB1024_CHECKS)
	@if FLOW_SRAM=$(PB1024_SRAM) python3 scripts/check_sram_enables.py tests/cases/sram_enables_tied.v > $(PB1024_CHECKS)/enables_case.txt 2>&1; then \
	  cat $(PB1024_CHECKS)/enables_case.txt; echo "pb1024-enables-case: the check passed a tied A_WEN"; exit 1; fi
	@grep -F 'FAIL pb_store.sram_p1.macro: A_MEN' $(PB1024_CHECKS)/enables_case.txt
	@echo "pb1024-enables-case: refused as expected"

# Power on the workload: the sign-off command's figures by group, and the project's estimate with the SRAM
# correction of make power, beside the 120 MHz block's; no limit is set
PB1024_POWER = python3 scripts/sram_idle_power.py --srams $(foreach s,e0 e1 e2 p0 p1,pb_store.sram_$(s).macro)
pb1024-power:
	@mkdir -p $(PB1024_CHECKS)
	$(PB1024_POWER) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(PB1024_SRAM)_typ_1p20V_25C.lib \
	  --activity $(PB1024_SIGNOFF)/activity/activity.tcl --measured $(PB1024_SIGNOFF)/report.json | tee $(PB1024_CHECKS)/power.txt
	$(PB1024_POWER) --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	  --activity build/signoff/t2_comb_demap/activity/activity.tcl \
	  --measured build/signoff/t2_comb_demap/report.json | tee $(PB1024_CHECKS)/power_120.txt

# Continuous integration of the derivative (make ci): the sign-off command's lock and design checks on its
# configuration, a short bench run at 1024 pairs, its placement and the sign-off command's early checks on it
pb1024-function: pb1024-rtl
	$(SIGNOFF_TOOL) run signoff/t2_comb_demap_pb1024.toml --only lock,design --out $(PB1024)/ci/function

pb1024-place:
	$(PB1024_MAKE) pb1024-rtl place

pb1024-early:
	$(PB1024_MAKE) early

# Cells of the units of the pair buffer and the memory test, synthesized alone, against the 120 MHz block's
pb1024-units:
	$(PB1024_MAKE) $(foreach unit,pb_ingress pb_match pb_store mbist_ctrl,$(PB1024)/units/$(unit).v)
	$(MAKE) --no-print-directory $(foreach unit,pb_ingress pb_match pb_store mbist_ctrl,build/units/$(unit).v)

# The kit's extra DRC rules on the derivative's GDS, alone. From three threads up the sign-off command runs them as six
# decks on tiles, in about 70 minutes at three (run r25); at two it runs the kit's deck whole on one core,
# which had not ended after 143 minutes on the derivative (run r26)
.PHONY: pb1024-drc-extra
pb1024-drc-extra:
	$(SIGNOFF_TOOL) run signoff/t2_comb_demap_pb1024.toml -D drc_rules=extra --only drc -j $(THREADS) --out $(PB1024)/signoff/t2_comb_demap_pb1024.extra_drc
