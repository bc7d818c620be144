# Model check of the pair buffer's ordering rules
# The two Murphi models are checked with rumur (Debian package rumur), whose generated C verifier is
# compiled and run here. make model fails on a failed property, on a checker that cannot be built or run,
# and on a run longer than MODEL_LIMIT seconds. make model-broken runs each model on a bad input from
# tests/cases and fails unless the model reports the expected fault. make model-reach shows that the
# cases listed in the models' probes are reached. None of these targets is part of make ci.
#
# The 1024-pair derivative keeps the 12-bit seq, so its circle holds four leads instead of eight. make
# model-pb1024 runs both models with their constants at those proportions and the derivative's rules,
# make model-pb1024-broken runs its bad inputs, the derivative's first plan among them, and make
# model-pb1024-reach its probes. Each variant is a copy of the models in a folder of its own, with the
# values of MODEL_VALUES_<variant>.

MODEL_DIR = $(BUILD)/formal
MODEL_SOURCE = formal
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_SHARED := DEFINITIONS PROCEDURES RULES

# probes of each model, and the bad inputs with the fault that each must show
MODEL_PROBES_pair_beats := 1 2 3 4 5 6 7 8 9 10
MODEL_PROBES_pair_pipeline := 1 2 3
MODEL_BROKEN := pair_beats:model_expiry_half_circle pair_pipeline:model_own_half_crossed
MODEL_FAULT_model_expiry_half_circle := a completion uses a
MODEL_FAULT_model_own_half_crossed := a completion uses a

# constants of the models at the 1024-pair proportions
# pb1024 has the derivative's rules at their own proportions, lead 4 and W = 1.5 L, and pb1024-lead3 the
# same rules at lead 3, where W rounds down to 4. pb1024-first is the derivative's first plan, with every
# window at 2 L and no region BEYOND, which must fail.
MODEL_VARIANT_DIR = $(BUILD)/formal_pb1024
MODEL_VALUES_pb1024 := LEAD=4 SEQS=16 HALF_CIRCLE=8 WINDOW=6 START_WINDOW=6 SPAN=3 GHOST_WINDOW=8 BEYOND_RESTART=1
MODEL_VALUES_pb1024-lead3 := SEQS=12 HALF_CIRCLE=6 WINDOW=4 START_WINDOW=4 BEYOND_RESTART=1
MODEL_VALUES_pb1024-first := SEQS=12 HALF_CIRCLE=6
MODEL_BROKEN_pb1024 := pair_beats:model_expiry_half_circle pair_pipeline:model_own_half_crossed

.PHONY: model model-shared model-broken model-reach model-pair_beats model-pair_pipeline

model: model-shared model-pair_beats model-pair_pipeline

# Build the verifier of $(1).m into $(MODEL_DIR)/$(2)
define model_build
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(2).c $(1).m > $(MODEL_DIR)/$(2).build.log 2>&1 \
	  || { cat $(MODEL_DIR)/$(2).build.log; echo "model: rumur failed on $(1).m"; exit 1; }
	@$(MODEL_CC) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread >> $(MODEL_DIR)/$(2).build.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/$(2).build.log; echo "model: the verifier of $(1).m does not compile"; exit 1; }
endef

# Run the verifier $(1); leaves its exit code in $(MODEL_DIR)/$(1).rc
define model_run
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; echo $$? > $(MODEL_DIR)/$(1).rc; \
	echo "$$(( $$(date +%s) - start ))" > $(MODEL_DIR)/$(1).seconds
endef

# the text between the shared markers is the same in both models
model-shared:
	@mkdir -p $(MODEL_DIR)
	@for block in $(MODEL_SHARED); do \
	  for m in pair_beats pair_pipeline; do \
	    sed -n "/^-- BEGIN SHARED $$block$$/,/^-- END SHARED $$block$$/p" $(MODEL_SOURCE)/$$m.m > $(MODEL_DIR)/$$m.$$block; \
	    test -s $(MODEL_DIR)/$$m.$$block || { echo "model: $(MODEL_SOURCE)/$$m.m has no shared block $$block"; exit 1; }; \
	  done; \
	  cmp -s $(MODEL_DIR)/pair_beats.$$block $(MODEL_DIR)/pair_pipeline.$$block \
	    || { echo "model: the shared block $$block differs between the two models"; exit 1; }; \
	done
	@echo "model: shared blocks $(MODEL_SHARED) are the same in both models"

model-pair_beats model-pair_pipeline: model-%: model-shared
	$(call model_build,$(MODEL_SOURCE)/$*,$*)
	$(call model_run,$*)
	@rc=$$(cat $(MODEL_DIR)/$*.rc); \
	if [ $$rc -eq 124 ]; then echo "model: $* ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  sed -n '/error trace for/,$$p' $(MODEL_DIR)/$*.log | head -200; echo "model: $* failed (exit $$rc), see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model: $* passed, /"

# each bad input must make its model fail with the expected fault, within the time limit
model-broken: model-shared
	@for entry in $(MODEL_BROKEN); do \
	  m=$${entry%%:*}; case=$${entry##*:}; \
	  sed -f tests/cases/$$case.sed $(MODEL_SOURCE)/$$m.m > $(MODEL_DIR)/$$case.m; \
	  if cmp -s $(MODEL_SOURCE)/$$m.m $(MODEL_DIR)/$$case.m; then echo "model: tests/cases/$$case.sed changes nothing"; exit 1; fi; \
	  $(MAKE) --no-print-directory model-expect-fault CASE=$$case || exit 1; \
	done
	@echo "model: every bad input failed as expected"

model-expect-fault:
	$(call model_build,$(MODEL_DIR)/$(CASE),$(CASE))
	$(call model_run,$(CASE))
	@rc=$$(cat $(MODEL_DIR)/$(CASE).rc); \
	if [ $$rc -eq 124 ]; then echo "model: $(CASE) ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "model: $(CASE) passed, but it must fail"; exit 1; fi; \
	grep -F -q 'Assertion failed' $(MODEL_DIR)/$(CASE).log && grep -F -q '$(MODEL_FAULT_$(CASE))' $(MODEL_DIR)/$(CASE).log \
	  || { tail -30 $(MODEL_DIR)/$(CASE).log; echo "model: $(CASE) failed, but not with the expected fault"; exit 1; }; \
	echo "model: $(CASE) failed as expected, trace of $$(grep -c ' fired\.$$' $(MODEL_DIR)/$(CASE).log) steps:$$(grep -F 'Assertion failed' $(MODEL_DIR)/$(CASE).log | head -1 | sed 's/.*Assertion failed:[^:]*:[^:]*://')"

# each probe must fail, which shows that its case is reached
model-reach: model-shared
	@for probe in $(foreach m,pair_beats pair_pipeline,$(addprefix $(m).probe,$(MODEL_PROBES_$(m)))); do \
	  sed "s/^  PROBE: 0;/  PROBE: $${probe##*.probe};/" $(MODEL_SOURCE)/$${probe%%.*}.m > $(MODEL_DIR)/$$probe.m; \
	  $(MAKE) --no-print-directory model-expect-fault CASE=$$probe MODEL_FAULT_$$probe="probe $${probe##*.probe}" || exit 1; \
	done
	@echo "model: every probe is reached"

.PHONY: model-expect-fault

# copy both models into the folder of VARIANT with the constants of MODEL_VALUES_$(VARIANT)
model-variant-source:
	@test -n "$(MODEL_VALUES_$(VARIANT))" || { echo "model: no constants for the variant '$(VARIANT)'"; exit 1; }
	@mkdir -p $(MODEL_VARIANT_DIR)/$(VARIANT)
	@for m in pair_beats pair_pipeline; do \
	  cp formal/$$m.m $(MODEL_VARIANT_DIR)/$(VARIANT)/$$m.m; \
	  for value in $(MODEL_VALUES_$(VARIANT)); do \
	    name=$${value%%=*}; number=$${value##*=}; \
	    test "$$(grep -c "^  $$name: [0-9]*;" formal/$$m.m)" = 1 || { echo "model: formal/$$m.m has no single constant $$name"; exit 1; }; \
	    sed -i "s/^  $$name: [0-9]*;/  $$name: $$number;/" $(MODEL_VARIANT_DIR)/$(VARIANT)/$$m.m; \
	  done; \
	done
	@echo "model: $(VARIANT) sets $(MODEL_VALUES_$(VARIANT))"

# run a target of this file on the copies of a variant
model_variant = $(MAKE) --no-print-directory model-variant-source VARIANT=$(1) \
  && $(MAKE) --no-print-directory MODEL_DIR=$(MODEL_VARIANT_DIR)/$(1) MODEL_SOURCE=$(MODEL_VARIANT_DIR)/$(1)

# both models on the derivative's rules, at lead 4 and at lead 3
model-pb1024:
	@$(call model_variant,pb1024) model
	@$(call model_variant,pb1024-lead3) model

# The first plan must fail in model A with a completion that reads another pair's half, and the bad
# inputs of tests/cases must fail on the derivative's rules.
model-pb1024-broken:
	@$(call model_variant,pb1024-first) model-shared
	@$(MAKE) --no-print-directory MODEL_DIR=$(MODEL_VARIANT_DIR)/pb1024-first model-expect-fault CASE=pair_beats \
	  MODEL_FAULT_pair_beats="a completion uses a"
	@$(call model_variant,pb1024) model-broken MODEL_BROKEN="$(MODEL_BROKEN_pb1024)"

# probe 11 shows a restart from region BEYOND, which only the derivative has
model-pb1024-reach:
	@$(call model_variant,pb1024) model-reach MODEL_PROBES_pair_beats="$(MODEL_PROBES_pair_beats) 11"
	@$(call model_variant,pb1024-lead3) model-reach MODEL_PROBES_pair_beats="$(MODEL_PROBES_pair_beats) 11"

.PHONY: model-variant-source model-pb1024 model-pb1024-broken model-pb1024-reach
