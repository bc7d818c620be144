# Equivalence of the placed netlist with the RTL

# Tool and work folders
# The checker refuses a path through a symbolic link and inputs in its working folder, so each job runs in
# the real path of its folder and reads its inputs from in/ below it.
EQUIV_TOOL := eqcheck
EQUIV = $(BUILD)/equiv
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version)

# Slow corner of the cells and of the SRAM
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBERTY = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(EQUIV_KIT)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib

# Reference from the RTL
# One flat module, with the SRAMs and clock gates as kit cells, and without the scan outputs that the RTL ties
# to 0 and the layout drives from the chains.
EQUIV_REFERENCE_RUN = $(SYNTH_TOOL) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) --remove-port scan_out -f $(RTL_LIST)

# Unknown values of the reference
# The reference job takes an x of the RTL as any value, so the reference may hold only the x values that
# tools/equiv_reference.x lists. Undriven nets, z and the full_case and parallel_case pragmas give x too.
EQUIV_X_ALLOWED = tools/equiv_reference.x
# The list names release 1.5's top; a derivative's findings name its own.
EQUIV_X_CHECK = grep -E '^(x|z|undriven|full_case|parallel_case) ' $(1) | diff <(grep -v '^\#' $(EQUIV_X_ALLOWED) | sed 's/ in t2_comb_demap$$/ in $(TOP)/') -

# Layout netlist of the layout job
# The placed netlist holds every register that the layout keeps; the ECO's proof gives its final netlist.
EQUIV_LAYOUT_NETLIST = $(PNR)/placed.v

# Synthesis again with its inner stages, which guide the proof
EQUIV_STAGES_RUN = SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth_stages.tcl $(RTL_LIST)

# Job files from their templates
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,
EQUIV_LIBERTY_LIST = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(strip $(EQUIV_LIBERTY)))
EQUIV_JOB = sed -e 's|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@TOP@|$(TOP)|'

# Run one job and show its verdict
# Only exit 0 passes. Exit 2 means no answer, which can hide a real difference.
define equiv_job
	@start=$$(date +%s); cd "$$(realpath $(EQUIV)/$(1))" && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'search is at work' run.log | tail -15; echo "equiv: the $(1) job failed, see $(EQUIV)/$(1)"; exit 1; }; \
	  echo "equiv: $(1) job passed in $$(($$(date +%s) - start)) s"
	@grep -o 'Verdict: .*' $(EQUIV)/$(1)/run.log | cut -c1-480 || true
endef

# RTL against the synthesized netlist, then the synthesized netlist against the placed one
define run_equiv
	@echo "== equiv ($(EQUIV_VERSION))"
	@rm -rf $(EQUIV)
	@mkdir -p $(EQUIV)/reference/in $(EQUIV)/layout/in
	@$(EQUIV_STAGES_RUN) $(EQUIV)/synth $(EQUIV)/reference/in/stages > $(EQUIV)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV)/synth.log; echo "equiv: synthesis with stages failed, see $(EQUIV)/synth.log"; exit 1; }
	@cmp -s $(EQUIV)/synth/$(TOP).v $(SYNTH)/$(TOP).v \
	  || { echo "equiv: synthesis with stages gave another netlist than $(SYNTH)/$(TOP).v"; exit 1; }
	@$(EQUIV_REFERENCE_RUN) -o $(EQUIV)/reference/in/reference.v --findings $(EQUIV)/reference/in/reference.findings \
	  > $(EQUIV)/reference.log 2>&1 || { tail -20 $(EQUIV)/reference.log; echo "equiv: the reference failed"; exit 1; }
	@$(call EQUIV_X_CHECK,$(EQUIV)/reference/in/reference.findings) > $(EQUIV)/reference_x.diff \
	  || { cat $(EQUIV)/reference_x.diff; echo "equiv: the reference holds other x values than $(EQUIV_X_ALLOWED)"; exit 1; }
	@python3 scripts/remove_ports.py $(SYNTH)/$(TOP).v $(EQUIV)/reference/in/synth.v scan_out
	@cp $(EQUIV)/reference/in/synth.v $(EQUIV)/layout/in/synth.v
	@python3 scripts/remove_ports.py $(EQUIV_LAYOUT_NETLIST) $(EQUIV)/placed_with_copies.v scan_out
	@python3 scripts/fold_register_copies.py $(EQUIV)/placed_with_copies.v $(EQUIV)/layout/in/placed.v > $(EQUIV)/fold.log \
	  || { cat $(EQUIV)/fold.log; echo "equiv: the register copies could not be folded"; exit 1; }
	@tail -1 $(EQUIV)/fold.log
	@$(EQUIV_JOB) tools/equiv_reference.yaml > $(EQUIV)/reference/job.yaml
	@$(EQUIV_JOB) tools/equiv_layout.yaml > $(EQUIV)/layout/job.yaml
	$(call equiv_job,reference)
	$(call equiv_job,layout)
endef

# The check of x values must refuse a reference with one x more
define run_equiv_x_case
	@echo "== x values of tests/cases/equiv_reference_extra_x.findings, expected to be refused"
	@mkdir -p $(BUILD)/equiv_case
	@if $(call EQUIV_X_CHECK,tests/cases/equiv_reference_extra_x.findings) > $(BUILD)/equiv_case/extra_x.diff; then \
	  echo "equiv: the check of x values passed a reference with an undriven net"; exit 1; fi
	@grep "^>" $(BUILD)/equiv_case/extra_x.diff
	@echo "the check of x values refused it as expected"
endef

# The reference job must find a broken gate
# A copy of the reference job runs on the synthesized netlist with one gate changed by a sed script, and
# only exit 1 (not equivalent) counts. It reads the inputs of the last make equiv.
EQUIV_CASE = $(EQUIV)/reference_case
EQUIV_CASE_EDIT = tests/cases/equiv_sum_bit_tied.break

define run_equiv_case
	@echo "== equiv on the netlist of $(EQUIV_CASE_EDIT), expected to differ"
	@test -s $(EQUIV)/reference/job.yaml || { echo "equiv-case: run make equiv first"; exit 1; }
	@rm -rf $(EQUIV_CASE)
	@mkdir -p $(EQUIV_CASE)/in
	@cp -r $(EQUIV)/reference/in/reference.v $(EQUIV)/reference/in/reference.v.boxes $(EQUIV)/reference/in/stages $(EQUIV_CASE)/in/
	@cp $(EQUIV)/reference/job.yaml $(EQUIV_CASE)/job.yaml
	@python3 scripts/break_gate.py $(EQUIV_CASE_EDIT) $(EQUIV)/reference/in/synth.v $(EQUIV_CASE)/in/synth.v
	@if cmp -s $(EQUIV)/reference/in/synth.v $(EQUIV_CASE)/in/synth.v; then \
	  echo "equiv-case: $(EQUIV_CASE_EDIT) changed nothing in the netlist"; exit 1; fi
	@start=$$(date +%s); cd "$$(realpath $(EQUIV_CASE))" && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }; \
	  code=$$(cat exit_code); grep -o 'Verdict: .*' run.log | cut -c1-240; \
	  if [ "$$code" != 1 ]; then echo "equiv-case: the job ended with exit $$code, not 1, see $(EQUIV_CASE)"; exit 1; fi; \
	  grep 'diagnosis: suspect' run.log | head -2 | sed 's/.*diagnosis: /  /' | cut -c1-160; \
	  echo "equiv-case: the broken netlist was found not equivalent in $$(($$(date +%s) - start)) s, as expected"
endef
